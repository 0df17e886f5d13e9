Runs R7 and R8: fixed outline, balanced trees, new transmit path
================================================================

Both runs build both levels on the outline fixed at RTL freeze
(168.4 x 168.4 um and 719.3 x 336.0 um) with the transmit path of commit
15a98f8 and 112 pending entries. R7 is the flow of commit 4a1a859 on the RTL of
commit aae9e02. R8 is the flow of commit eaa1b55 with the M8/M9 straps of
commit 1b32aaa, on the RTL of commit c00eca7, which adds the idle block times
before the first marker after a transmit reset. R8 is the layout that the
sign-off runs below read.

Clock trees
-----------

The SRAM clock pins now stay in the tree, which balances them with the
registers. In R6 they were joined to the nearest register leaf after the tree
was built, 116 um away for the latest one. The scan clock is built as a root
buffer beside its pin, repeaters every 120 um and one branch per clock mux (at
the top, per partition pin too). In shift mode each early branch takes delay
stages, counted from the measured mean arrival of its registers, so that the
lane and transmit trees no longer arrive some 160 ps before the core tree. The
top's scan_clk pin stands beside core_clk.

::

  adj_channel, scan_clk branches in shift mode, mean clock arrival of each branch's sinks, SS (ps)
  branch                  sinks     before      after   stages
  scan_clk_branch_0        1362      269.5      412.9        5
  scan_clk_branch_1         719      273.2      422.1        4
  scan_clk_branch_2       19289      374.9      418.2        1
  scan_clk_branch_3        1362      284.6      398.5        4
  scan_clk_branch_4        1362      315.6      397.8        3
  scan_clk_branch_5        1362      306.8      409.7        3
  stage delay 32.9
  insertion 415.4

R7 showed the top's confirm port missing setup by 82 ps in the flow and
74.6 ps in sign-off (``--only slack,ir,electrical``), with two confirm_data
ports left without a buffer. The routed repair had put hold buffers between
confirm_valid and its port buffer, in front of all 80 registers behind it, and
registers behind clock gates of another flavour moved some 36 ps against the
ungated confirm registers between SS and FF. In R8 the nets between a port and
its buffer are left out of the repairs, and every clock gate takes the tree's
fast flavour. The top's final SS setup went from -82.0 ps (R7) to +6.0 ps.

Power grid
----------

The top's M8 and M9 straps went from 1.6 um every 10.8 um (R6) to 2 um every
5.4 um in R7, where the router left 384 spacing violations between VDD and
VSS straps on M8: straps wider than 1 um need 1 um between them. R8 takes
1.7 um straps every 5.4 um, twice the metal of R6 on both layers, with every
R6 VDD strap at its place, and the bump array centred on the taller die.

Partition congestion
--------------------

With 112 entries one gcell stayed one track over capacity in every R8 build
at 0.67 placement density, always beside a column of the grid's stacked vias
from M5 to the rails, in the middle of the pending table. Keeping 10%, 12%
or 15% of the tracks back, or 250 congestion rounds, left it over. At 0.64
density with the table's valid and marked bits padded by two sites the route
has no gcell over capacity.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R8
   * - partition cells / top cells
     - 111,263 / 151,001
     - 106,552 / 148,630
   * - top cells by class: function, clock tree, hold, port, repair, scan clock
     - 81,097, 1,822, 42,544, 1,385, 24,153, none
     - 78,330, 2,008, 35,956, 1,390, 30,901, 45
   * - core_clk insertion SS / FF (make targets)
     - 634.9 / 434.3 ps
     - 551.2 / 364.3 ps
   * - core_clk skew across the hierarchy SS / FF
     - 124.3 / 99.8 ps
     - 78.5 / 48.8 ps
   * - lane and transmit insertion SS
     - 261.7 ps
     - 337.3 ps
   * - flow's final report, partition SS setup / FF hold
     - -0.5 / +2.4 ps
     - -5.7 (2 endpoints) / +2.3 ps
   * - flow's final report, top SS setup / FF hold
     - +2.0 / +9.7 ps
     - +6.0 / +5.7 ps
   * - flat timing SS, core_clk / reset into the partitions
     - -16.1 / -27.1 ps
     - -15.7 / +147.4 ps
   * - flat timing FF hold
     - +15.1 ps
     - +12.0 ps
   * - Gray buses, worst bit SS / FF, widest spread SS
     - 167.7 / 78.2 / 56.8 ps
     - 160.1 / 74.9 / 49.4 ps
   * - receive latency
     - 23.20 cycles
     - 23.23 cycles
   * - utilization partition / top
     - 69.3% / 65.8%
     - 67.0% / 63.7%
   * - SLVT share, whole design
     - 10.6%
     - 10.5%
   * - partition sign-off: shift hold, scan_en slew, static drop VDD / VSS
     - -88 ps SS, 359 ps, 0.58% / 0.39%
     - -14 ps TT and -27 ps FF (SS met), passes, 0.43% / 0.52%

Scan shift (16 and 80 chains) and the four-state reset simulation (6 and 21
resets) pass on the R8 netlists. The gate on the routed layout passes at both
levels, with the partition's SS setup open as listed.

Not run on R8: the equivalence proofs and the top's constraint audit. The
partition's sign-off run and the top's are in the table of sign-off runs.
