Transmit path and pending entries for the response interval
===========================================================

The sustained workload gave 3.263, 3.193 and 3.460 core cycles per response
for the worst channel at seeds 1 to 3 (RTL of commit 3a7a286), against the
required 3.0. Probes in a scratch copy of the testbench put the hold time of
an entry at 308.4 cycles, of which 23.8 were spent before the request reached
the far end. The framer kept five blocks of idles and requests in each
transmit FIFO, so a request waited behind two or three idle blocks. The
in-order lookup port left 4.1 entries of channel 0 idle on average in the
two-channel run (seed 1).

The framer now writes requests only, each into one lane pair, and the
transmit side adds idles, markers and scrambling on ``tx_clk``. The transmit
side of the hold time fell to 13.6 cycles and the whole hold time to 301.0.
``PENDING_ENTRIES`` went from 104 to 112, from 300 cycles over 3.0 cycles
(100 entries) and the 11 entries that the port left idle with the new
transmit path at 104 entries (scratch testbench, 4,000-cycle window). The
specification (Sizes and margins, Pending entries) gives the step-by-step
accounting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (3a7a286)
     - After (112 entries)
   * - hold time, channel 0, seed 1
     - 308.4 cycles
     - 301.0 cycles
   * - worst channel, seeds 1, 2, 3
     - 3.263, 3.193, 3.460
     - 2.876, 2.936, 2.841
   * - synthesized partition
     - 97,246 cells, 15,379.8 um2
     - 93,625 cells, 15,221.3 um2
   * - synthesized top, on the placed partition's views
     - 82,482 cells, 101,130.4 um2
     - 83,197 cells, 100,708.7 um2
   * - partition global route
     - 0 overflow
     - 4 gcells over capacity

The sign-off workload figures come from the testbench of commit dec23ea
(``+test=workload +period_ns=0.709``). A first choice of 116 entries gave
2.715 to 2.862 but was not kept, because the derivation above asks for 111.

Unchecked and failed
--------------------

The partition's global routing now fails. Its overflow after the last pass
was 6 gcells at 116 entries, 4 at 112 and 1 at 104 with the new transmit
path, all in a few gcells beside the CAM's per-entry valid, marked and pick
registers near the middle of the partition. The same flow at commit 3a7a286
also came down to one gcell in its passes, and then cleared it. The overflow
of the first routes does not follow the entry count (1,173 tracks before,
1,520 at 104, 1,265 at 112 and 2,063 at 116), so the CAM region had no
routing margin before this change. The partition was not routed, so the
top was synthesized on the placed partition's views alone. Timing of the new transmit
path on ``tx_clk`` (FIFO read, scrambler, gearbox) was seen only in synthesis.
