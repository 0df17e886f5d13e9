R1 and R2: first partition synthesis and the node pick
======================================================

The first synthesis of ``adj_channel`` at 104 pending entries (R1, commit
dcb25f6, ``make synth`` of the partition) gave 97,094 cells and a worst slack
of -1738 ps. All of the 20 worst endpoints were in the waiter node pool::

   Endpoint u_pending_cam.u_node_pool.node[1]$_DFFE_PP_/D, slack -1738.1653
   Startpoint u_pending_cam.u_node_pool.free_map[0]$_SDFF_PP1_/CLK

The lowest-free-node pick was written as a loop that carried a "seen" bit
from node 0 to node 255, and synthesis kept it as a chain of about 60 AND
gates. The CAM's free-entry and issue picks had the same form over 104
entries. The synthesis tool also relaxes the whole clock when one path misses
by far, so the rest of the design was mapped for area.

The picks were rewritten with a prefix OR built in log2(N) steps (commit
b728b2b). R2 gave a worst synthesis slack of -476 ps, now on nets with a
fan-out of 104 that synthesis leaves unbuffered (the broadcast of the lookup
slot and the retry timer's time base). Placement buffers those nets, and the
placed partition (R3) reached -12.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - cells
     - 97,094
     - 97,933
   * - worst synthesis slack
     - -1738 ps
     - -476 ps

Not checked: the synthesis slack of paths below the 20 reported.
