R4: registered partition boundary and placed timing at both levels
==================================================================

R3 left the top 126.7 ps short, because partition outputs crossed the die
into the result logic in the same cycle, the four waiter walks arbitrated
for the order-buffer banks across the die, and staging reads and fills met
in one cycle over long wires. Commit 38605ea registers every partition
output next to its partition, hands walk writes to the order buffer through
four-place queues with credits, decides a staging read's bank from
registered state, and gives the result word a stage of its own across the
die. The flow of commit b3bfa15 also buffers the asynchronous reset and
places the scan ports below their chain ends.

R4 is ``make place floorplan_check floorplan_check_negative abstracts`` and
``make equivalence LEVEL=adj_channel`` on a clean build folder at commit
b3bfa15 (5 min 41 s for the layout, 55 s for the proof, four threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - top core WNS / TNS
     - -126.7 / -13,877 ps
     - +14.6 / 0 ps
   * - top failing core endpoints
     - 521
     - 0 of 63,575
   * - top max-delay group (reset, crossings)
     - -133.7 ps
     - +45.7 ps
   * - top cells at synthesis
     - 73,710
     - 81,446
   * - partition core WNS / TNS
     - -12.9 / -18.8 ps
     - -13.9 / -15.6 ps
   * - partition placed netlist against its RTL
     - not run
     - equivalent (52 s)

The boundary costs 7,700 cells at the top, most of them registers, and adds
one cycle to the receive path (19 of the 24 budgeted cycles). The floorplan
check passes at both levels and fails, as it must, on a utilization of 0.5 and
a routing layer of M7 given to the partition.

Not run: the equivalence proof of the top, which did not finish with the
partitions as black boxes; clock tree, routing, hold and the fast corner.
