Run R14: a release attempt that ran out of memory
=================================================

R14 is ``make signoff`` on a clean checkout of commit 44d8e75 (the hold trim
with its flavour swaps, the stronger ``entries`` run of the testbench, and
``flat_timing_ss`` off the pending list), on a machine that still held the
earlier results elsewhere. It did not finish.

The flow of both levels, their views, the project's own checks and the
hand-off reports all passed, in 36 minutes beside the trial runs. The gate read 26 passed, 0
failed at each level, both routed netlists were EQUIVALENT to their RTL, and
every target and report figure equalled that of trial R12a, which was built
in steps on the layouts of R11:

::

  FIGURE flat_worst_slack_ss 2.7 ps
  FIGURE flat_worst_slack_ff 12.9 ps
  FIGURE partition_budget_margin -71.5 ps
  FIGURE core_clk_insertion_ss 538.0 ps
  FIGURE gray_worst_delay_ss 342.9 ps
  FIGURE port_register_offset_func_ss 15.3 ps
  FIGURE slvt_share_worst 14.4 %

The partition's sign-off run then passed each check it finished (among
them slack, drc, lvs, routing, gatesim, power, mutants and ir) until, 31
minutes in, the machine's memory ran out and the kernel ended it. Trial runs
of the flow, the target scripts, the sign-off command's slack check and a
local run of ``.ci/run`` were sharing the machine at the time. The top's
sign-off run never started, so R14 gives no verdict at either level and is
not a release. The partition's layout is that of R10, whose sign-off run
passed.

A release run needs the machine to itself once the sign-off runs begin: the
partition's run held 9 GB when it was ended, and the top's has taken up to
41 GB (R6) of the machine's 47 GB.
