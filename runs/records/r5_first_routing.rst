R5: clock trees, routing and GDS at both levels
================================================

R5 is ``make route views`` and ``make gate equivalence scan_shift reset_sim
targets`` on the flow of commit 9c4b9e6, four threads for every stage and
eight for detailed routing. A whole level runs from synthesis to GDS in about
six minutes for the partition and ten for the top. The sign-off runs of
both levels are in the record of the sign-off runs below.

Partition boundary
------------------

The first tree on the partition left its core clock 44.5 ps short at 148
endpoints, nearly all from the ports ``free_valid``, ``free_node`` and
``free_place`` into the node pool's free map and the credit counts. Those
ports arrive with 60% of the cycle spent at the top, and the credit logic took
the rest. Commit a9ad509 registers the three ports at the pins, so a returned
node or place counts a cycle later. The bench still passes all items, and the
figures did not move.

.. list-table::
   :header-rows: 1

   * - Partition, SS after the tree and its repair
     - before
     - after
   * - setup WNS / TNS
     - -44.5 / -2,677 ps
     - +0.2 / 0 ps
   * - failing endpoints
     - 148
     - 0

Global routing
--------------

Every route of both levels first ended with one to four gcells one track over
capacity, each time in another place, although average use was 35% in the
partition and 10% at the top. Three causes were found and fixed.

- The router reported the markers of its first route again after the last
  one (a warning of the router says so). The stage now clears them before the
  last route, and the top's last route then showed no overflow in the
  router's own final table, where the report had listed two gcells.
- At the top, the tree builder had put a root buffer with a double-spaced
  rule on each lane and transmit clock, which only runs a few microns from its
  port to the partition pin among the lane's data pins. The clock stage now
  removes those buffers and the rule.
- Placement filled the rows just above the partitions' core-side pins and
  beside the SRAM pin edges. Soft blockages (6 um above each partition, 4 um
  along each SRAM's pin edge) now keep global placement out of them.

The partition keeps 15% of each layer's tracks for detailed routing, and the
top 5%, both with the reason in their settings. Both levels then routed
globally with no gcell over capacity and in detail with no router violation.

Shift-mode hold
---------------

In shift mode ``scan_clk`` reaches every domain through its clock mux, so
paths that cross domains in functional mode are timed as one clock, and the
first sign-off run of the partition found them 73 ps short of hold at 21
endpoints. A repair in a session of the shift constraints alone was tried at
both levels and given up. Estimated from placement, the partition read
-266 ps at 616 endpoints, the repair took 9,311 buffers, and functional setup
fell to -892 ps. On a trial of the top with the partition's placed views, it
took 1,384 buffers for the functional input ports and cost 357 ps of
functional setup. The stage now only reports shift
timing, and the misses stand in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - adj_channel
     - rhodora_adj
   * - standard cells, fill and taps left out
     - 111,263 (18,684 um2)
     - 150,995 (22,909 um2)
   * - outline, utilization
     - 166.8 x 166.9 um, 69.3%
     - 713.2 x 322.9 um, 65.9%
   * - SS setup WNS / TNS (flow's final report)
     - -0.5 / -0.8 ps (2 endpoints)
     - +3.5 / 0 ps
   * - SS / FF hold WNS
     - +18.7 / +2.4 ps
     - +24.6 / +9.3 ps
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - routed netlist against the RTL
     - equivalent (131 s)
     - equivalent (26 s)
   * - scan shift through every chain
     - 16 chains pass
     - 80 chains pass
   * - four-state reset simulation
     - 6 of 6 resets, no unknown output
     - 21 of 21 resets, no unknown output
   * - gate on the routed layout
     - 25 passed, SS setup open
     - 26 passed

The top took 16,408 hold buffers at the tree, because the SRAM clock pins,
joined to the nearest leaf of the register tree, arrive up to 104 ps after
the earliest flops, and every SRAM input then needs its 50 ps of hold. This
is the largest cost left in the top's area.

Target scripts (flat session of the top with the four routed partitions and
their own parasitics):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - R5
   * - ``core_clk`` insertion, pin to every flop and macro
     - 640 ps
     - 586.0 ps (latest at a staging SRAM)
   * - ``core_clk`` skew across the hierarchy / in a partition
     - 120 / 60 ps
     - 103.9 / 29.0 ps
   * - lane and transmit insertion / skew
     - 380 / 60 ps
     - 261.7 / 15.9 ps
   * - Gray-bus bit delay / spread, SS
     - 500 / 100 ps
     - 167.7 / 56.8 ps (64 buses)
   * - Gray-bus bit delay, FF
     - 500 ps
     - 78.2 ps
   * - SLVT share
     - 25%
     - 13.6% top, 11.3% partition
   * - receive latency
     - 24 core cycles
     - 23.20 (channel 3)
   * - flat setup at SS
     - 0
     - -22.4 ps (core reset into a partition's reset synchronizer), core_clk -9.7 ps at 67 endpoints
   * - flat hold at FF
     - 0
     - +15.1 ps

Not run or not met: the shift-mode hold repair (above); the flat setup at SS
(listed as ``flat_setup_ss`` in ``signoff/pending``). The outline recomputed
from these areas (specification, Floorplan) has not been built yet.

Sign-off runs
-------------

Both levels ran ``signoff run signoff/<level>.toml --record`` on the R5
layouts; ``runs/excerpts/`` holds both logs without the mutant notes. The top
passed 20 checks, among them DRC, LVS, routing, power, gate-level simulation
and equivalence, and failed ir (3.75% on VDD), slack (-10.9 ps setup at SS on
three paths from ``confirm_data``, and shift-mode hold), electrical (1,145
pass-through ports without a buffer) and levels. Its constraint audit ran past
60 minutes and was stopped, so sdc, exceptions, clocks and constrained have no
verdict from it; the configuration now sets ``patience = 3``. The
partition's run was ended by the machine's out-of-memory killer after its ir
check, while the top's run and a CI check shared the machine. Up to there it
passed DRC, LVS, routing, power, ir, gate-level simulation and equivalence,
and met functional timing at every corner, and it failed shift-mode hold,
the slew of ``scan_en`` into the pending table's clock gates, and the mutant
bar. Its audit checks were started again alone (``--only
clocks,sdc,constrained,exceptions``); the functional audit finished, but the
shift audit had covered half its endpoints after 35 minutes and the run was
stopped, so those four checks have a verdict on the partition only from the
earlier full run on the layout before the slew margin, where all four passed.
