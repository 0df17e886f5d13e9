Run R10: the release run of 1.0
===============================

R10 is ``make signoff`` on a clean checkout of commit 08b4a7b, which is
release 1.0: the flow of both levels to GDS with their views, the gate, the
floorplan check, the scan-shift and reset simulations, the target scripts,
the hand-off reports and constraints, the equivalence of both routed
netlists, and then the sign-off command on the partition and on the top,
each with ``--record``. It ran on a machine that had none of the earlier
results, in 230 minutes, of which the flow and views took 17, the project's checks 8,
the partition's sign-off 56 and the top's 148. A local run of ``.ci/run`` on
another clean clone of the same commit shared the machine for its first hour
and ended ``19 passed, 0 failed`` after 61 minutes.

Commit 08b4a7b differs from the layout of R9 only in the route gate's fault
run, so R10 rebuilt R9: every figure of the flow's reports and of the target
scripts came out as in R9 (partition SS setup +17.2 ps, top +7.8 ps, flat SS
setup -5.3 ps at 5 endpoints, ``core_clk`` insertion 538.0 ps), and the
sign-off command's recorded figures left ``runs/signoff.csv`` unchanged.

Verdicts
--------

::

  SIGNOFF PASS adj_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rhodora_adj (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions, goals;
    not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``adj_channel``
     - ``rhodora_adj``
   * - setup / hold over both modes and all corners
     - +27.3 / +8.3 ps
     - +14.0 / +3.7 ps (hold at SS in shift mode)
   * - static drop, VDD / VSS
     - 0.50% / 0.51%
     - 1.30% / 1.46%
   * - power, functional workload at TT
     - 36.32 mW
     - 314.2 mW
   * - bench items
     - 18 of 18
     - 33 of 33

The top's open items are all rows of ``signoff/pending``. The response
interval stays at 3.027 core cycles at seed 1. The four checks of the
constraint audit ran in one single-threaded session for each mode at SS, and
both sessions were stopped at the 120-minute time-out. From their partial
output (``timing/MODE/SS/audit.tsv``) the functional session had searched
835 and the shift session 244 of the 1,491 port bits in the first of its two
passes, some 8 and 28 s a bit. The audit of R8, alone on the machine with
four times the time-out, had been stopped after 2 h 39 min. The ``tool:``
rows now carry these figures.

Checks of the project
---------------------

Every check of the project passed on R10: the gate at both levels (26 of 26),
the floorplan check, scan shift through 16 and 80 chains, the reset
simulation of 6 and 21 resets, the equivalence of both routed netlists
(EQUIVALENT), the hand-off constraints in both modes at both levels, and
every target outside ``signoff/pending``. The two listed target misses read
as in R9: ``flat_timing_ss`` -5.3 ps and ``partition_budgets`` 7 of 27
groups, by up to 71.5 ps.

After the release, the ``port_registers`` targets (commit 5b92d7d) were run
on the R10 layouts: the registers on the top's port paths lie within 15.3 ps
of the mean clock arrival in both modes at SS, TT and FF (limit 35.5 ps), and
the worst register clock-pin slew at TT is 44.4 ps (limit 60 ps).

Not done
--------

- No verdict of the top's constraint audit, as above.
- Of the sign-off command only the slack check has been run on the trial
  after the release (R11).
