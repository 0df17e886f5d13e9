Trial R18 and release run R19: the top's clock mux and release 1.2
=================================================================

Cause
-----

Synthesis builds each clock mux as an OA222 cell, and the top's takes
``core_clk`` on two inputs (B2 and C2). The tree builder drove them from two
leaves, ``clkbuf_leaf_2_core_clk`` and ``clkbuf_leaf_3_core_clk``. Timing then
took the mux output's early edge through the earlier leaf and its late edge
through the later one, although the output of the OA222 rises only once both
inputs have. At SS the two edges lay 43 ps apart at the mux output in trial
R17 (198.1 ps early, 241.3 ps late), and every register of the top sat behind
that spread. On the input ports the spread counts in full, because an input
budget counts from the reference register's late clock and the capture
register reads its early clock:

::

  R17, top view, SS
    504.7  reference register u_waiter_walk1.gen_place[32].item_q[11]/CLK (late)
    421.4  capture register u_confirm_port.check_offset[9]/CLK (early)
    +11.4  slack confirm_data[4] -> check_offset[9]

Fix
---

After the tree is built, the clock tree stage of the top joins the inputs of a
cell that one clock port reaches through tree buffers alone on the leaf that
arrives last, and takes out the leaves left without loads (commit 6004414,
``join_clock_mux_inputs`` in the top's settings)::

  clock mux _099399_: 2 inputs on core_clk joined on clknet_leaf_3_core_clk
  1 clock mux inputs joined, 1 tree buffers taken out

The partition's six muxes keep their two leaves each, because a change there
moves the partition's insertion, to which the top's tree is balanced, and the
partition of 1.2 is the one of trial R17.

Trial R18 rebuilt the top from its floorplan on the R17 partition, whose
layout was rebuilt bit for bit. The release run R19 then built everything
again from a clean checkout of 6004414 and gave the same top layout (equal
checksums of ``final.def``) and the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R18 and R19
   * - top final SS setup, hold SS / FF (ps)
     - +11.4, +28.8 / +8.8
     - +21.2, +34.3 / +16.0
   * - top final, standard cells
     - 161,210
     - 151,465
   * - flat SS setup / FF hold
     - -9.3 ps at 15 endpoints / +12.1 ps
     - -4.3 ps at 6 endpoints / +14.2 ps
   * - partition budgets, worst margin
     - +9.8 ps
     - +0.1 ps (``req_ready``, 544.9 ps against 545 ps)
   * - hold trim: buffers taken out, swapped to SLVT
     - 75, 51 of 222
     - 56, 24 of 178
   * - ``core_clk`` insertion SS / FF, skew across the hierarchy
     - 559.0 / 371.4 ps, 74.1 ps
     - 555.0 / 368.5 ps, 74.9 ps
   * - SLVT share, top
     - 9.3%
     - 9.6%
   * - utilization, top
     - 64.5%
     - 64.2%

The other targets read as in R17: lane clock insertion 301.9 ps SS, Gray-bus
worst bit 318.0 ps SS and 146.8 ps FF, port registers within 12.7 ps of the
mean, receive latency 23.11 cycles, partition utilization 74.2%. The budget
of ``req_ready`` lost 9.7 ps, and the budget stage reached 542.9 ps in its
own view against its target of 535 ps. The partition's mean insertion, which
``make partition_budgets`` reports, reads 340.6 to 341.5 ps over the four
instances (R17: 333.4 to 335.5 ps) on the same partition layout, because the
top's new tree brings the clock to the partition pins with another slew. The
budget stage still counts from 334.9 ps, so its view of the boundary paths is
some 6 ps off that of the target script. Trial R20 rebuilt the top with the
setting at 341.0 ps and nothing else changed (not committed): the budget
stage then read ``req_ready`` at 567.1 ps before and 549.0 ps after its five
changes, and the final layout gave the same figures as R19, the budget margin
+0.1 ps and flat SS setup -4.3 ps among them.

Flat SS setup
-------------

Six endpoints still miss in flat timing, on paths from ``result_ready``,
``confirm_valid`` and ``confirm_data``::

  -4.3 u_result_output.out_fill[0]$_SDFFE_PP0P_
  -3.9 u_result_output.space_used[0]$_SDFF_PP0_
  -2.8 u_confirm_port.data_q[1]$_DFFE_PP_
  -2.6 u_confirm_port.check_offset[31]$_DFFE_PP_
  -1.3 u_result_output.space_used[1]$_SDFF_PP0_

The worst path carries two RVT hold buffers (``hold62776``, ``hold75598``,
59 ps at SS). Their hold need is in shift mode, where the functional inputs
are timed from 0 ps after the scan clock's mean arrival and the scan flops'
functional input keeps an unconditional hold check in the library. In shift
mode the scan clock reaches the top's mux through twelve delay stages, and
its early and late edges lie 26 ps apart there and 34 ps apart at the mux
output, so the hold slack through the buffers is 16.4 ps at FF and
the hold trim may neither remove them nor swap them to SLVT. The miss stays
in ``signoff/pending`` (``flat_timing_ss``).

Release run R19
---------------

R19 is ``make signoff`` on a clean checkout of 6004414 with an empty home
folder. The flow of both levels, the views, the project's own checks and the
hand-off reports took 20 minutes. The gate passed 26 of 26
items at each level, both routed netlists are EQUIVALENT to their RTL, the
scan shift passed through all 82 chains and the reset simulations passed 6 of
6 and 21 of 21 resets.

The partition's sign-off run took 55 minutes and ended
``SIGNOFF PASS adj_channel: 26 passed`` (``runs/excerpts/adj_channel_signoff_r19.txt``),
with setup +23.5 ps and hold +11.1 ps over both modes and all corners, a
static drop of at most 0.53%, 37.6 mW at TT, and the response interval at
2.668 cycles. The constraint audit's four checks were the last to end, at
3,299 s.

The top's sign-off run took 159 minutes and ended SIGNOFF OPEN
(``runs/excerpts/rhodora_adj_signoff_r19.txt``)::

  SIGNOFF OPEN rhodora_adj (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (1.1)
     - R19 (1.2)
   * - setup / hold over both modes and all corners
     - +21.7 / +3.7 ps
     - +25.5 / +7.1 ps (hold at FF in shift mode)
   * - static drop, VDD / VSS
     - 1.30% / 1.46%
     - 1.34% / 1.46%
   * - power at TT
     - 314.2 mW
     - 322.1 mW
   * - response interval, seed 1
     - 3.027, open
     - 2.668, goals pass (4 of 4)
   * - bench, mutants, coverage, gatesim, equiv, drc, lvs, routing, ir
     - pass
     - pass

Only the constraint audit's four checks are open, each a ``tool:`` row of
``signoff/pending``. Both audit sessions were stopped at the 120-minute
time-out (patience = 2). The functional session had searched from 1,110 of
the 1,495 port bits of its first pass and the shift session from 79, counted
as the ``before-port`` rows of the audit's table. R16, counted the same way,
reached 1,446 and 294. R19's audit shared the machine with a local run of
``.ci/run`` on commit fd6721c and with the function checks of the new bench
runs, and R16's had the machine nearly to itself in its last hour. The whole
release run took 3 h 55 min, and its largest process held 24.1 GB.

The lock check was not applicable in the release checkout, and passed 2 of 2
items at each level when run alone in the working copy. The stand-ins
named in the ``tool:`` rows pass in R19: the early sign-off runs on the
placed top in CI (``.ci/run`` on fd6721c, 19 passed, 0 failed, 59 minutes),
the gate on the routed top (26 of 26), and ``make port_registers`` (12.7 ps
worst against 35.5 ps, clock-pin slew 45.3 ps against 60 ps).
