R3: first placement of both levels
==================================

``make place floorplan_check`` at commit b0e107e placed both levels at full
size with scan flops swapped and chains stitched by location. The partition
holds 97,933 synthesized cells, 50% above the 65,000 of the size estimate,
because the four receive lanes, deskew, frame check and transmit path take
about 44,000 cells and the CAM at 104 entries about 50,000. The entry count
cannot go lower, because the sustained workload measured 3.14 core cycles per
response at 96 entries against a limit of 3.0, and 104 is the next step that
holds the rate with margin. Both levels stay under the 110,000 cells that
sign-off fits on this machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - adj_channel
     - rhodora_adj
   * - outline
     - 162.0 x 162.0 um
     - 694.7 x 317.0 um (2.19:1)
   * - placed utilization
     - 70.2%
     - 63.2%
   * - core WNS / TNS
     - -12.9 / -18.8 ps
     - -126.7 / -13,877 ps
   * - failing core endpoints
     - 2
     - 521
   * - lane and transmit WNS
     - +86.5 / +146.9 ps
     - +84.2 / +370.1 ps
   * - scan chains
     - 11 x 1814 core, 4 x 1348 lane, 456 transmit
     - 16 own, 64 passed through

The partition's worst path runs from the ``free_place`` port to the CAM's
place count (-12.9 ps), within the 5% target. At the top, partition outputs
travel from the south-edge partitions to the result logic at the middle of the
north edge without a register (``u_channel0/fill_failed`` to
``u_result_output.pop_seq``, -126.7 ps), the four waiter walks arbitrate for
the order-buffer banks across the die (-70 ps), and the asynchronous reset
misses its 500 ps bound to the far partitions (-134 ps). The next change
registers every partition output next to its partition, which the receive
latency budget already counts, and pipelines the walk arbitration.

Pictures: ``runs/pictures/adj_channel_placed.png`` and
``runs/pictures/rhodora_adj_placed.png``. Timing excerpts:
``runs/excerpts/``.

Not run: clock tree, routing, hold, the fast corner.
