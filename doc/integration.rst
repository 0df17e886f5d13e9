Rhodora-ADJ integration
=======================

Rhodora-ADJ (``rhodora_adj``) is the adjacency prefetch resolver of one
forwarding slice, and the chip places one copy of it in each of its four
slices. The block is a hard macro in ASAP7. It contains four placed copies of
the hardened channel partition ``adj_channel`` (``u_channel0`` to
``u_channel3``, west to east) in a row along its south edge, the 16 SRAMs
above them, and the packet-order logic. The lookup, confirm and result
interfaces face the slice pipeline on the north edge, and each partition's
four receive lanes and transmit lanes face its PHY on the south edge.

Figures come from the release run R10 of release 1.0, built from commit
08b4a7b, unless another run is named. R10 built both levels on the outline
fixed at RTL freeze. The release run R16 of release 1.1 (commit a975497)
built the same partition and the same top up to routing, and its figures
equal those of R10 except where the top's stages after routing changed them,
which are named. Release 1.2 (commit 6004414, release run R19) has 128
pending entries, 18 scan chains of its own at the top and the top's clock mux
on one leaf, with figures from trial R17 or R19 where named. A figure from the constraints or the specification holds for the
release as it stands. The top level is not signed off (Open items).

Outline
-------

The fixed outline comes from the placed area of R5 at the specification's
utilization, as the Rhodora-ADJ specification derives it (Floorplan). The
limits of both levels hold it as a die-area goal.

.. list-table::
   :header-rows: 1

   * - Level
     - Fixed outline, for the release
     - Die-area goal
     - R10 outline
     - R10 utilization
   * - ``rhodora_adj``
     - 719.3 x 336.0 um (2.14:1)
     - 240,800 to 242,000 um2
     - 719.3 x 336.0 um (241,685 um2)
     - 63.7%
   * - ``adj_channel``
     - 168.4 x 168.4 um
     - 28,200 to 28,400 um2
     - 168.4 x 168.4 um (28,359 um2)
     - 67.7%

The partitions start on the 0.432 um column grid, so that their pins stay on
the top's tracks. The core starts 1.08 um inside the west and south edges at
both levels and holds whole rows and sites, so it ends 1.10 um (top) and
1.43 um (partition) inside the east edge and 1.20 um and 1.54 um inside the
north edge. The abstract has no SYMMETRY statement, and the block was built
and analysed in orientation R0 only.

The partitions stand at x = 4.32 + 179.712 C um, y = 12.15 um, in R0, with
11.31 um channels between them. The band below them holds the buffers of the
lane ports. Each channel's two staging SRAMs and its waiter SRAM stand above
its partition at y = 192.8 um, and the four order-buffer banks stand at the
middle of the north edge.

Pins
----

Every signal port connects to one buffer inside the block, except the lane
and transmit clocks, which run from the port straight to the partition pin
(12.2 um of wire, no buffer). The buffers of ``core_clk`` and ``scan_clk``
are the roots of their clock trees. Pin shapes are 0.024 x 0.084 um at the
die edge. The order along each edge is set in the layout settings of the top.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Pins, in order
     - Bits
     - R10 position
   * - north, M5, 0.384 um apart
     - ``lookup_valid``, ``lookup_cfg``, ``lookup_data[63:0]``,
       ``lookup_ready``, ``core_clk``, ``scan_clk``, ``core_rst_n``,
       ``result_valid``, ``result_data[127:0]``, ``result_seq[15:0]``,
       ``result_ready``, ``confirm_valid``, ``confirm_data[47:0]``
     - 265
     - x = 308.9 to 410.3 um (``core_clk`` at 334.7 um)
   * - west, M4, 0.96 um apart
     - ``scan_en``, ``test_mode``, ``scan_in[17:0]``
     - 20
     - y = 158.9 to 177.1 um in trial R17 (R10, with 18 pins: 159.9 to
       176.2 um)
   * - east, M4, 0.96 um apart
     - ``scan_out[17:0]``
     - 18
     - y = 159.9 to 176.2 um in trial R17 (R10, with 16 pins: 160.8 to
       175.2 um)
   * - south, M5, 0.24 um apart, one group per channel C
     - ``scan_in`` and ``scan_out`` of chains 18 + 16C to 33 + 16C, then for
       each lane L ``ch<C>_rx_clk<L>``, ``ch<C>_rx_rst_n<L>``,
       ``ch<C>_rx_data<L>[31:0]``, then ``ch<C>_tx_clk``, ``ch<C>_tx_rst_n``
       and ``ch<C>_tx_data0`` to ``ch<C>_tx_data3``
     - 4 x 298
     - x = 52.9 + 179.7 C to 124.1 + 179.7 C um, directly below the
       partition's own pins

The block has 1,495 signal pins (1,491 in release 1.0, which has two chains
fewer). The supply pins are on M9 (Power).

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - ``rhodora_adj``
     - ``adj_channel``
   * - M1
     - cell rails
     - cell rails
   * - M2 to M6
     - signals, M5 and M6 straps of the cell grid, pins on M4 and M5
     - signals, M5 and M6 straps, pins on M5, supply pins on M6
   * - M7
     - signals, and straps of 0.544 um every 10.8 um onto the partitions'
       M6 supply pins
     - not used
   * - M8
     - power only, horizontal straps
     - not used
   * - M9
     - power only, vertical straps, supply pins and bumps
     - not used

The top's abstract obstructs M1 to M9 over its whole outline, so no layer is
left free over the block and chip wiring must go around it. The partition's
abstract obstructs M1 to M6 and leaves M7 and above to the top. The top's
signal wiring uses M2 to M7 (30,806 um on M7) and none on M8 or M9. The
PDK has no antenna rules, and the abstracts carry no antenna data.

Power
-----

The block has one supply pair, VDD and VSS. The top's M8 and M9 mesh has
straps of 1.7 um every 5.4 um for each net, with VDD and VSS straps 2.7 um
apart. Each partition's grid ends in M6 straps, which the top joins through
M7. The M9 straps are the supply pins of the abstract, 132 VDD and 132 VSS,
each running over the full height of the core (y = 1.07 to 334.81 um).

The static drop was analysed with ideal supplies at the bumps of the block's
own array, which the chip's package must provide:

.. list-table::
   :header-rows: 1

   * - Bump array
     - Value
   * - rows
     - 9, 35 um apart, the first at y = 28.0 um (centred on the die)
   * - bumps in a row
     - 21, 32.4 um apart, on M9, pads of 16 um
   * - nets
     - checkerboard, 95 VDD and 94 VSS. A row alternates VDD and VSS, and the
       next row starts with the other net. Bump i of a row stands on the VDD
       strap at x = 35.73 + 32.4 i um, or for a VSS bump on the VSS strap
       2.7 um to the right of it
   * - feed points in the analysis
     - five along each bump's strap over its pad, 475 on VDD and 470 on VSS

The power is that of the testbench's sustained workload in functional mode
(14,233 ns of activity, simulated without cell delays, so glitch power is
left out), at TT and 0.70 V. The top's sign-off counts each partition with
the power of the partition's own sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - total power, functional mode
     - 314.2 mW
     - R10 top sign-off
   * - supply current, functional mode
     - 448.8 mA (4.7 mA per VDD bump on average)
     - derived from the line above
   * - four partitions
     - 4 x 36.32 mW
     - R10 partition sign-off
   * - top standard cells
     - 41.9 mW (12.8 mW of it in the clock tree)
     - R10 top sign-off
   * - 16 SRAMs
     - 127.0 mW, from their Liberty and the specification's 5 mW per
       256x128 and 3 mW per other macro, as sign-off adds them
     - R10 top sign-off
   * - supply current, shift mode
     - not analysed
     - none
   * - static drop, top
     - 1.30% on VDD (9.09 mV, over ``u_channel0`` at 88.3, 97.4 um) and
       1.46% on VSS (10.2 mV, at ``u_waiter3`` at 634.2, 213.6 um), against
       1.5%
     - R10 top sign-off
   * - static drop, partition
     - 0.50% on VDD (3.49 mV) and 0.51% on VSS (3.59 mV), against 1.0%
     - R10 partition sign-off

The 2.5% of the specification is shared as 1.5% at the top and 1.0% in a
partition, because the drops of the two levels add. In R10 the worst sum is
1.97% on VSS. The chip's own drop to the bumps is not part of these figures.
All power and drop figures are estimates, because the SRAM power rests on
typical-only views and the specification's allowance.

Clocks
------

All clocks are asynchronous to each other. Each clock root passes a clock mux
that selects ``scan_clk`` when ``test_mode`` is 1. Insertion and skew are at
SS, late, on the routed layouts with extracted wires.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion held by the block
     - Skew
     - Source
   * - ``core_clk``
     - 709 ps
     - 464.0 to 538.0 ps from the block's pin to every flop and macro,
       partitions included (limit 640 ps). The latest is a register of
       ``u_channel1``. Partition registers 482.2 to 538.0 ps, SRAM clock pins
       468.4 to 504.6 ps
     - 74.0 ps across the hierarchy (limit 120 ps), 42.9 ps inside each
       partition (limit 60 ps)
     - R10 target scripts, flat
   * - ``ch<C>_rx_clk0``
     - 1137.5 ps
     - 316.5 ps from the partition pin (limit 380 ps)
     - 21.1 ps (limit 60 ps)
     - R10 target scripts, partition
   * - ``ch<C>_rx_clk1``
     - 1137.5 ps
     - 269.2 ps
     - 11.7 ps
     - R10 target scripts, partition
   * - ``ch<C>_rx_clk2``
     - 1137.5 ps
     - 298.9 ps
     - 15.8 ps
     - R10 target scripts, partition
   * - ``ch<C>_rx_clk3``
     - 1137.5 ps
     - 250.4 ps
     - 12.3 ps
     - R10 target scripts, partition
   * - ``ch<C>_tx_clk``
     - 1137.5 ps
     - 185.5 ps
     - 4.5 ps
     - R10 target scripts, partition
   * - ``scan_clk``
     - 5000 ps
     - not a target. The mean arrival at the top's registers, midway between
       early and late, is 669.8 ps at SS and 382.5 ps at FF, and every
       register on a port path lies within 15.3 ps of it
     - not measured
     - R10 layout, ``port_registers`` targets, shift mode

The lane and transmit periods are cut from 1137.8 ps to 1137.5 ps to cover
+200 ppm. The setup uncertainty is 20 ps on ``core_clk`` and ``scan_clk`` and
25 ps on the lane and transmit clocks. The hold uncertainty is 8 ps on every
clock. These figures and a derate of 5% (10% on SRAM cells) are in the
constraints and need not be added again.

The ``core_clk`` budgets of the ports count from the clock at the block's own
register nearest the mean arrival of its registers. In the hand-off
constraints of R10, resolved at SS, this is
``u_waiter_walk1.gen_place[44].item_q[27]``, clocked at 408.8 ps early and
490.3 ps late. The budgets therefore assume that the neighbours' registers on
the other end of each port are clocked at the same time, which holds when the
neighbours are built to the same 640 ps insertion, as the specification
requires. A neighbour whose registers are clocked earlier or later than that
mean moves the budget by the difference. The lane and transmit budgets count
from the clock at the block's pin, so they need nothing from the PHY's clock
tree.

Port budgets
------------

Input delays are the time after the reference clock edge at which the far end
delivers data to the pin. Output delays are the time that the far end needs
before the next edge. Every input is driven by a ``BUFx4_ASAP7_75t_R``, every
output is loaded with 10 fF, and the transmit data outputs with 5 fF in
functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Mode
     - Clock and reference
     - Max
     - Min
   * - ``lookup_valid``, ``lookup_cfg``, ``lookup_data``
     - in
     - func
     - ``core_clk``, mean register arrival
     - 285 ps
     - 0
   * - ``lookup_ready``
     - out
     - func
     - ``core_clk``, mean register arrival
     - 320 ps
     - 0
   * - ``confirm_valid``, ``confirm_data``
     - in
     - func
     - ``core_clk``, mean register arrival
     - 355 ps
     - 0
   * - ``result_valid``, ``result_data``, ``result_seq``
     - out
     - func
     - ``core_clk``, mean register arrival
     - 320 ps
     - 0
   * - ``result_ready``
     - in
     - func
     - ``core_clk``, mean register arrival
     - 355 ps
     - 0
   * - ``ch<C>_rx_data<L>``
     - in
     - func
     - ``ch<C>_rx_clk<L>`` at the pin
     - 400 ps
     - 50 ps
   * - ``ch<C>_tx_data<L>``
     - out
     - func
     - ``ch<C>_tx_clk`` at the pin
     - 400 ps
     - 0
   * - ``scan_in``, ``scan_out`` of chains on ``core_clk``
     - in, out
     - func
     - ``core_clk``, mean register arrival
     - 142 ps
     - 0
   * - ``scan_in``, ``scan_out`` of chains on lane and transmit clocks
     - in, out
     - func
     - the chain's clock at the pin
     - 228 ps
     - 0
   * - ``scan_in``, ``scan_en``, ``scan_out``, and every functional data port
     - in, out
     - shift
     - ``scan_clk``, mean register arrival
     - 1000 ps
     - 0
   * - ``core_rst_n``, ``ch<C>_rx_rst_n<L>``, ``ch<C>_tx_rst_n``
     - in
     - both
     - none. Bounded at 500 ps from the pin to the reset synchronizers, with
       no hold or removal check
     - 500 ps
     - none

Receive data is captured on the falling edge of the lane clock inside the
partition, which holds for any lane insertion from 0 to about 600 ps. The
chain ends are timed in functional mode only so that no port is left
unconstrained. ``test_mode``, ``scan_en`` and ``scan_clk`` are held at 0 in
functional mode.

The constraints of both levels find the reference register with
``at_mean_arrival``, from the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``), so a timer that reads them needs that file or the
same procedure. They propagate the clocks only when the Tcl variable
``clock_tree_built`` is 1, which must be set before they are read on the
routed views. Otherwise the clocks stay ideal and the budgets count from the
ideal edge.

Inside the block, the boundary between the top and each partition is
registered on both sides. Each core-side port of the partition has its own
budget for the top's side of the path, from 175 to 375 ps on the inputs and
320 to 545 ps on the outputs, counted from the partition's own mean
``core_clk`` arrival; the specification (Partition port budgets) lists them
with their derivation. Up to run R8 every port had 60% of the core cycle
(426 ps).

Resets
------

Every clock domain has its own reset, asserted low. A reset is asserted
asynchronously and released through a reset synchronizer in its domain, so
its clock must run for the release to take effect. Each reset must be held for
at least two cycles of every clock that it reaches. No port accepts a transfer
while the logic behind it is in reset. The behaviour below is specified in
the Rhodora-ADJ interface (Resets) and was tested by the testbench in the
sign-off runs of R10. The reset simulation of the R10 netlists applied the core reset
and then each of the other 20 resets alone. From the core reset on,
``lookup_ready``, ``result_valid`` and the transmit words were never unknown,
and ``result_data`` and ``result_seq`` were unknown only while
``result_valid`` was 0.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Domain
     - At the ports
   * - ``core_rst_n``
     - core logic of both levels, and every lane and transmit domain through
       their synchronizers
     - ``lookup_ready`` and ``result_valid`` are 0 while it is asserted and
       for ``DRAIN_TIME`` cycles after the release (1,024 by default, 726 ns).
       Words in flight are lost, and sequence numbers restart at 0. Every
       ``ch<C>_tx_data<L>`` is 0 from the first transmit clock edge of the
       reset and starts as after a transmit reset. Receive data is dropped
       until the lanes are locked and deskewed again
   * - ``ch<C>_rx_rst_n<L>``
     - lane L of channel C
     - ``ch<C>_rx_data<L>`` is ignored, and channel C takes no frames until
       its four lanes are locked and deskewed again. Keys are still taken
       until channel C has no free entry or credit. The lookup port is in
       order, so a key for channel C then holds ``lookup_ready`` at 0 for
       every channel. Results leave in packet order, so the results of other
       channels wait behind channel C's oldest packet. Fetches are held for
       at most ``REALIGN_LIMIT`` cycles (32,768 by default, 23.2 us) and then
       reissued or failed by their timers, so a lane held in reset cannot
       stop the block
   * - ``ch<C>_tx_rst_n``
     - transmit side of channel C
     - ``ch<C>_tx_data0`` to ``ch<C>_tx_data3`` are 0 from the first
       transmit clock edge of the reset. After the release they carry 512
       scrambled idle block times, an alignment marker on every lane and one
       more idle block time. Channel C issues nothing until then. Keys and
       results behave as for a lane reset

The far end must regain block lock within the 512 idle block times (1.2 us)
that follow the release, so that it aligns at the first marker.
``LINK_STATUS`` bit 5 rises once that marker and the idle after it have left,
and the link hold keeps the retry timers frozen until then. Requests go alone
on lanes 0 and 1 or on lanes 2 and 3, the pairs in turn, and can reach the far
end out of issue order. The far end must answer each request by its tag
(Rhodora-ADJ interface, Link formats). The R10 netlists contain this transmit
start, but its sequence was checked on the RTL only, since the reset
simulation of the netlists does not check the content of the transmit words.

Register accesses to a lane in reset are answered from a copy in the core and
never wait. A decision word sent while its packet is not in the window (for
example after a core reset) is counted in ``PROTOCOL_ERRORS`` and ignored.

Test
----

The block has two timed modes. In ``func``, ``test_mode`` and ``scan_en``
are 0 and ``scan_clk`` is held at 0. In ``shift``, both are 1, ``scan_clk``
runs at 200 MHz and clocks every register and SRAM through the clock muxes,
and the functional clock ports are taken as 0. ``scan_en`` is also the test
enable of every clock gate. No capture mode (``test_mode`` 1, ``scan_en`` 0)
is constrained, so capture was not timed in any run.

Chains stay within one functional clock domain, hold at most 2,000 flops, and
do not invert from ``scan_in`` to ``scan_out``. Synchronizer and
reset-synchronizer flops are in no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Functional clock
     - Flops each (trial R17)
   * - 0 to 16
     - ``scan_in`` west, ``scan_out`` east
     - ``core_clk``, top
     - 1,914
   * - 17
     - ``scan_in`` west, ``scan_out`` east
     - ``core_clk``, top
     - 1,911
   * - 18 + 16C to 27 + 16C
     - south, below ``u_channel<C>``
     - ``core_clk``, partition
     - 1,930
   * - 28 + 16C
     - south, below ``u_channel<C>``
     - ``core_clk``, partition
     - 1,929
   * - 29 + 16C to 32 + 16C
     - south, below ``u_channel<C>``
     - ``ch<C>_rx_clk0`` to ``ch<C>_rx_clk3``
     - 1,348
   * - 33 + 16C
     - south, below ``u_channel<C>``
     - ``ch<C>_tx_clk``
     - 693

The block has 82 chains and 143,705 scan flops (34,449 in the top and 27,314
in each partition) in trial R17, against 80 chains and 132,817 flops in
release 1.0, whose top has 16 chains of its own. The longest chain takes 1,930
shift cycles, 9.7 us at 200 MHz. The scan-shift simulation of the R10
netlists, four-state and without timing, passed through all 80 chains. The resets were left floating
in it, so shifting does not depend on them. Shift-mode hold passes in the
partition's sign-off run of R10 (+8.3 ps at FF) and in the top's (+3.7 ps at
SS).

Views
-----

``make views`` writes the hand-off views of both levels into ``build/views``
with a SHA-256 manifest. The views of R10 are listed below. The top's netlist
and SPEF hold ``adj_channel`` as a block, so gate-level timing or simulation
of the top also needs the partition's netlist, SPEF or Liberty.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners
   * - routed netlist
     - ``rhodora_adj.v``, ``adj_channel.v``
     - none
   * - parasitics
     - ``rhodora_adj.spef``, ``adj_channel.spef``
     - one extraction, one set of RC rules for the slow and fast corners
   * - layout
     - ``rhodora_adj.gds`` (with the partition merged in), ``adj_channel.gds``
     - none
   * - abstract
     - ``rhodora_adj.lef``, ``adj_channel.lef``
     - none
   * - timing
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - any. Sign-off times both modes at SS, TT and FF and analyses power
       at TT

The GDS refers to the 16 SRAM cells (``fakeram_256x128``,
``fakeram7_256x32`` and ``fakeram_256x64``) by name only and contains no
layout for them. The chip's merge must supply it. DRC and LVS took the SRAMs
as their LEF pins, and LVS traced metal to the cell pins without extracting
devices, because the PDK has no LVS deck.

With the partition's views the top of release 1.1 meets functional setup and
hold in the flow's final report, +18.4 ps setup and +17.6 ps hold at SS and
+9.0 ps hold at FF. The top's sign-off run of R16 gives +21.7 ps setup and
+3.7 ps hold over both modes and all three corners. Flat timing with the four
routed partitions gives +2.7 ps setup at SS and +14.8 ps hold at FF. The top
of release 1.2 gives +21.2 ps setup, +34.3 ps hold at SS and +16.0 ps at FF
in the flow's final report, and +25.5 ps setup and +7.1 ps hold in its
sign-off run of R19. Flat setup at SS is open in 1.2 (Open items).

Typical-only SRAM views
-----------------------

The SRAM macros have a typical Liberty view only. The constraints derate
their cell delays by 10% in place of 5% at every corner, and every figure that
rests on them is an estimate:

- setup and hold of every path into or out of the 16 SRAMs, at SS, TT and FF,
  and the arcs of the top's SS and FF Liberty views that pass through them
- the ``core_clk`` arrival at the SRAM clock pins (468.4 to 504.6 ps at SS),
  computed with the typical view's pin loads. It lies inside the range of the
  registers, so it sets neither the insertion nor the skew across the
  hierarchy
- the power and static drop of the top, with the SRAM power taken from the
  typical view plus the specification's allowance
- DRC and LVS around the SRAMs, which had no layout

Open items
----------

Each item stands in ``signoff/pending`` with its figure, and the block is not
signed off until every one is closed. The partition is signed off: its full
sign-off run of R19 with ``--record`` says SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - flat setup at SS, top with four routed partitions
     - -4.3 ps at 6 endpoints from ``result_ready``, ``confirm_valid`` and
       ``confirm_data``, whose budget counts from the mean clock arrival of
       the whole block, some 25 ps after the top's own with 128 entries.
       Hold buffers that shift-mode hold needs stay on these paths. Release
       1.1 met it (+2.7 ps)
     - R19 target scripts
   * - constraint audit of the top (sdc, exceptions, constrained, clocks)
     - no verdict. In the top's sign-off run of R19 both audit sessions were
       stopped at the 120-minute time-out, the functional one after 1,110
       and the shift one after 79 of the 1,495 port bits of the first of two
       passes (R16: 1,446 and 294 of 1,491). The early sign-off runs on the
       placed top pass sdc, exceptions and constrained, and the
       ``port_registers`` targets measure what the clocks check judges
       (12.7 ps worst against 35.5 ps)
     - R19 top sign-off
   * - sign-off of the top level
     - SIGNOFF OPEN: 24 checks pass, and only the audit's four are open
     - R19 top sign-off

The die-area goals were added to the limits after R6's sign-off runs. The die
areas of R10, R16 and R19, 241,685 um2 at the top and 28,359 um2 for the
partition, lie within them, and the sign-off runs of R10, R16 and R19 pass
them.
