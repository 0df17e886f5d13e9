Trial R17: 128 pending entries
==============================

R17 builds both levels with ``PENDING_ENTRIES`` at 128 (commit 5ac44c6 and
the flow commits after it), because the response-interval goal failed at 112
entries (specification, Pending entries at 128). It ran in a separate
checkout beside the release run R16, with the flow at four threads and the
routing stages at eight. The sign-off command ran its function checks on
the top, then its ir and slack checks on the top and a full run on the
partition, without ``--record`` (Sign-off checks, below). The top's full
sign-off has not been run on this RTL.

Function checks
---------------

The sign-off command with ``--only lock,design,bench,mutants,coverage,goals``
on the top, and ``--only design,bench`` on the partition, in a checkout with
the RTL and testbench of 5ac44c6 (the bench run ``timeout_edge`` came after, see the mutant record):

::

  PASS  design       14 of 14 items passed
  PASS  bench        33 of 33 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  ERROR goals        2 of 3 items passed
        error die_area_um2: this run measured no figure die_area_um2; ...
  figures: bench_response_interval_cycles=2.668 bench_result_interval_cycles=1

The response-interval and result-interval goals pass. The outline goal has no
figure in a run without a layout, so that error says nothing of the design.
Lock was not applicable in that checkout, which had no locked limits beside
it. Coverage is 99.877% of lines and 99.564% of branches (R10: 99.754% and
99.419%), because the logic for entries beyond the table is now constant and
not counted. Mutants: 26 of 30 caught (86.7%), 16 of 20 in control logic
(80%). Besides the survivors that the README lists, one is new:
``resp_entry == index`` stuck at 0 in the retry timer's scan stage
(``touched(scan)``), which run ``timeout_edge`` now catches (mutant record). The partition's bench passed
as well.

Flow
----

Three faults stopped or spoiled the first builds, and each was fixed at its
cause:

* The top's four queues grew by 2,625 flops to 34,449 ``core_clk`` scan
  flops, more than 16 chains of 2,000, and the scan stitch stopped. The top
  now has 18 chains of its own (review row 24).
* The functional constraints gave each scan port's clock from a fixed count
  of 16 top chains, so the partitions' lane-clock chains were timed against
  the core clock (-1,143.5 ps at global route). The list of chain clocks now
  sets the count.
* The budget stage changed four cells by flavour alone and resized none, so
  it skipped the detailed route, while the incremental session had taken the
  wires off their eight nets. Extraction stopped on the open nets
  (RCX-0577). The stage now routes after every change (commit 40a9835).

The partition's mean ``core_clk`` insertion rose from 319.0 to 333.4 to
335.5 ps over the four instances, with 21,353 clock sinks in place of some
19,900. The budget stage, still set to 319.0 ps, left 4 of 27 budgets missed
by up to 8.9 ps. Set to 334.9 ps, every budget was met with +3.3 ps.

Flat timing at SS then read -12.2 ps at 85 endpoints from ``confirm_data``.
Flat timing counts the input budgets from the mean clock arrival over every
register of the block, which the partitions' registers now put some 25 ps
after the top's own mean (``u_confirm_port.data_q[11]``: +12.8 ps in the
top's view, -12.2 ps flat). The top's setup repairs now count these input
budgets 25 ps later (commit 13b181a). Flat SS setup then reads -9.3 ps at 15
endpoints. The worst path carries two RVT hold buffers
(``hold39601``, ``hold41106``, 63 ps), which the hold trim keeps because hold
at FF in the top's view leaves 7.0 ps through them, and it ends on an
SDFHx1 with a setup time of 24.6 ps::

  -9.3 u_confirm_port.check_offset[9]$_DFFE_PP_
  -7.0 u_confirm_port.check_group[15]$_DFFE_PP_
  -5.3 u_confirm_port.check_offset[3]$_DFFE_PP_
  -1.9 u_result_output.space_used[1]$_SDFF_PP0_
  -1.8 u_confirm_port.data_q[44]$_DFFE_PP_

The miss stands in ``signoff/pending`` (``flat_timing_ss``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 / R10 (112 entries)
     - R17 (128 entries)
   * - partition synthesis, cells
     - 92,738
     - 101,073
   * - partition final, cells / utilization
     - 108,256 / 67.7%
     - 120,660 / 74.2%
   * - partition final SS setup, hold SS / FF (ps)
     - +17.2, +36.1 / +15.1
     - +20.5, +30.6 / +15.3
   * - top final, cells
     - 147,920
     - 161,210
   * - top final SS setup, hold SS / FF (ps)
     - +18.4, +17.6 / +9.0
     - +11.4, +28.8 / +8.8
   * - partition budgets, worst margin
     - +1.0 ps
     - +9.8 ps
   * - flat SS setup / FF hold
     - +2.7 / +14.8 ps
     - -9.3 / +12.1 ps
   * - router violations, both levels
     - 0
     - 0
   * - response interval, worst of seeds 1 to 10
     - 3.036
     - 2.746
   * - scan chains, longest
     - 80, 1,989 flops
     - 82, 1,930 flops

The other targets of ``make targets`` on the final R17 layout pass:
``core_clk`` insertion 559.0 ps SS and 371.4 ps FF (R10: 538.0 and 359.5),
skew 74.1 ps across the hierarchy and 41.6 ps in a partition, lane clock
insertion 301.9 ps SS, Gray-bus worst bit 318.0 ps SS and 146.8 ps FF,
registers on the top's port paths within 12.0 ps of the mean, SLVT 15.4% in
the partition and 9.3% in the top, receive latency 23.11 cycles, and
utilization 74.2% in the partition and 64.5% in the top. The top's cell count
rose from 151,774 in the build before the 25 ps offset to 161,210 with it.
How the added cells divide into repair and hold buffers was not counted.

The gate passed 26 of 26 items at each level, the routed netlists of both
levels are EQUIVALENT to their RTL, the scan shift passed through all 82
chains in 2,030 shift cycles, and the reset simulation passed 6 of 6 and 21
of 21 resets.

Sign-off checks
---------------

On the top the sign-off command ran its ir and slack checks alone
(``runs/excerpts/rhodora_adj_signoff_r17_ir_slack.txt``). The static drop is
1.03% on VDD and 1.43% on VSS against 1.5% (R16: 1.30% and 1.46%), and slack
passes 42 of 42 items with setup +15.1 ps and hold +7.1 ps over both modes
and all corners (R16: +21.7 and +3.7 ps). The first slack run was ended by
the out-of-memory killer while the partition's full run shared the machine,
and that partition run with it. Both were run again, the top's slack check
beside the partition's run with the slack run marked to go first.

The partition's full sign-off run, without ``--record``
(``runs/excerpts/adj_channel_signoff_r17.txt``), passes all 26 checks of the
design, among them bench, mutants, gatesim, equiv, rtl, crossings, drc, lvs,
routing, ir (0.45% VDD, 0.53% VSS), slack (setup +23.5 ps, hold +11.1 ps),
clocks, sdc, constrained, exceptions and goals. Its record check fails, 12 of
18, because six figures differ from those that R16 recorded for 1.1:
synthesized cells 101,073 against 92,738, cell area 20,308 against
18,526 um2, power 37.6 against 36.3 mW, timed endpoints, wire length and the
response interval (2.668 against 3.027). Those are the changes that the
128 entries make, and a release run with ``--record`` writes them.

Not run on R17: the top's other layout checks (drc, lvs, routing, gatesim,
mutants at layout, power, electrical and the constraint audit) and the
hand-off reports.
