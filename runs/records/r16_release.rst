Run R16: the release run of 1.1
===============================

R16 is ``make signoff`` on a clean checkout of commit a975497, which is
release 1.1: the RTL of release 1.0 with the hold trim, its flavour swaps and
the budget stage at the top (trials R11, R12a and R15). It ran on a new
machine with none of the earlier results, with an empty home folder, in 3 h
29 min. The flow of both levels, the views, the project's checks and the
hand-off reports took 27 minutes, the partition's sign-off run 42 minutes
and the top's 139 minutes, most of it in the constraint audit. A local run of
``.ci/run`` on another clean clone of the same commit shared the machine for
its first hour and ended ``19 passed, 0 failed`` after 58 minutes, and from
the second hour the trial R17 ran in a third checkout. The largest process
held 24.9 GB.

Every figure of the flow's reports and of the target scripts came out as in
trial R15, which was built in steps: top SS setup +18.4 ps, hold +17.6 ps SS
and +9.0 ps FF, flat SS setup +2.7 ps, every partition budget met with
+1.0 ps. The gate passed 26 of 26 items at each level, both routed netlists
are EQUIVALENT to their RTL, and the scan-shift and reset simulations pass.

Verdicts
--------

::

  SIGNOFF PASS adj_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rhodora_adj (not signed off): 23 passed; open: clocks, sdc, constrained, exceptions, goals;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable in the release checkout, because no locked
limits stood beside it. Run alone in the working copy, on the same limits
files, it passed 2 of 2 items at each level. R10 counted it among the passed
checks, so R16's counts are one lower for that reason alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``adj_channel``
     - ``rhodora_adj``
   * - setup / hold over both modes and all corners
     - +27.3 / +8.3 ps
     - +21.7 / +3.7 ps (R10: +14.0 / +3.7 ps)
   * - static drop, VDD / VSS
     - 0.50% / 0.51%
     - 1.30% / 1.46%
   * - power at TT
     - 36.3 mW
     - 314.2 mW
   * - response interval, seed 1
     - 3.027 (the partition has no goal on it)
     - 3.027 against 3.0, open
   * - drc, lvs, routing, gatesim, mutants, ir
     - pass
     - pass

Constraint audit
----------------

Both audit sessions of the top were stopped at the 120-minute time-out
(patience = 2). They had reached further than in R10: the functional session
had searched from 1,432 of the 1,491 port bits of its first pass (R10: 835),
and the shift session from 294 (R10: 244), at some 5 and 24 s a bit. A
verdict would take some 4 hours in functional mode and some 20 hours in
shift mode, so the four ``tool:`` rows stay. The stand-ins named in them
pass in R16: the early runs of the sign-off command in CI, the gate on the
routed top, and ``make port_registers`` (15.3 ps worst against 35.5 ps).

What R16 leaves open at the top is the response interval, which main has
since met with 128 pending entries (trial R17, not released), and the four
audit checks.
