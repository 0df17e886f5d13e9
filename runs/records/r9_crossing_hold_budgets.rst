Run R9: shift-mode hold on crossings, partition port budgets
============================================================

R9 is the flow of commit 9bcae4f with the constraints of commit c842c4d and
the sign-off configuration of the commit that adds this record, on the RTL of
commit c00eca7, at both levels on the fixed outline. Three trials led to it
(R9a to R9c below). Every figure names the run or the report that made it.

Shift-mode hold on paths between clock domains
----------------------------------------------

The partition's sign-off run of R8 missed shift-mode hold by 14 ps at TT on 23
endpoints and by 27 ps at FF on 40, all on paths that cross between clock
domains in functional mode, the Gray pointers into their synchronizers first.
The flow's shift-mode session of R8, read again at FF on the placement
estimate, gave -33.2 ps at 52 endpoints: synchronizers of the receive write
pointers, the transmit FIFOs' pointers, lock and acknowledge toggles, and
elastic-buffer words into the deskew head. The launch register of such a path
was clocked at 221.7 ps and its core-side capture at 287.7 ps: the scan_clk
branches are balanced at SS, where these paths meet hold, but the core tree
has more wire than the lane and transmit trees and their branch delay stages,
so at FF it lags.

These paths have no hold check in functional mode, where they are bounded at
500 ps. The shift-mode session (``flow/shift_hold.tcl``) now gives each one
that keeps less than 15 ps at SS or FF delay stages (BUFx2) between its launch
flop and the first cell on the path, so that no path that is timed as one
clock in functional mode is slowed; every bit of one synchronizer takes the
same count, which keeps a Gray bus's spread; rounds repeat until no crossing is
under 15 ps (``flow/crossing_hold.tcl``). The domains are read from the
scan_clk branch that clocks each register. The top has no crossing of its own
and does not run it.

::

  trial R9a (budgets of 60%):  round 1, 661 loads under 15 ps (worst -33.2 ps), 995 stages
                               round 2, 8 loads, 12 stages; round 3, none
  run R9:                      round 1, 252 loads under 15 ps (worst -37.0 ps), 408 stages
                               round 2, none

In the partition's own sign-off slack check of trial R9a (``--only slack``)
shift-mode hold passed at every corner, and its pending row failed as one
under which nothing fails. The cost shows in the Gray buses (``gray_buses_ss``
of run R9): the worst bit delay rose from 160.1 ps (R8) to 342.9 ps and the
worst spread from 49.4 to 98.3 ps, against 500 and 100 ps. The spread is now
the figure closest to its limit.

Partition port budgets
----------------------

The partition saw 60% of the cycle (426 ps) outside on every core-side port.
In R8 its SS setup in the flow's final report was -5.7 ps at two endpoints,
from req_valid into the pending table's req_ready register. The new target
``partition_budgets`` measures the top's side of every boundary path across
the hierarchy at SS, in the partition's own terms (specification, Partition
port budgets). On trial R9a it read 149.9 to 348.2 ps on the inputs and 292.7
to 535.4 ps on the outputs, where req_ready (515.6), cfg_done (456.9) and
cfg_rdata (535.4) lay above 426. Each budget became the measured side plus
25 ps, rounded up to 5 ps.

- Trial R9b, budgets with 25 ps: the partition missed SS setup by 18.5 ps on
  all 32 cfg_rdata bits, whose registers are clocked some 25 ps after the
  partition's reference; cfg_rdata now keeps 5 ps (540 ps). The same build
  left test_mode's port wire unbuffered at 450 ps of slew on the seven clock
  muxes, because the flow held every port net but the clocks after placing
  the port buffers, and buffer_ports gives no buffer to an input under case
  analysis; scan_en and test_mode are now left free.
- Trial R9c: the partition's timing views came out under the name of the last
  port of the budget table, because the constraints' loop variable overwrote
  the flow's own; the top of R9c therefore read the views of R9a. The loop's
  variables carry a prefix now.
- Run R9: partition SS setup +17.2 ps, hold +36.1 ps SS and +15.1 ps FF in the
  flow's final report; the top +7.8 ps, hold +14.4 ps SS and +9.0 ps FF. Both
  gates pass (26 of 26 at each level). The sign-off configuration of the
  partition holds its ports to the same budgets, since its default bar was the
  60% of before.

Flat timing at SS went from -15.7 ps at 78 endpoints (R8) to -5.3 ps at 5
(``flat_timing_ss`` of run R9), and every remaining miss starts at a top input
port (confirm_data, result_ready), whose budget counts from the mean clock
arrival of the whole hierarchy; the partitions' registers are clocked at 482
to 538 ps and the top's at 464 to 513 ps (``core_clock_ss``). Every path
across the partition boundary meets setup flat. The top's flow, however, is
not held to the measured sides: in run R9 its side exceeds seven budgets, by
up to 71.5 ps (free_valid, 261.5 ps against 190, where R9a read 160.4). That
miss of ``partition_budgets`` is listed in ``signoff/pending``.

Figures of run R9
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9
     - Source
   * - partition cells, utilization
     - 106,552, 67.0%
     - 108,256, 67.7%
     - flow's final report, ``utilization_adj_channel``
   * - top cells, utilization
     - 148,630, 63.7%
     - 147,963, 63.7%
     - flow's final report, ``utilization_rhodora_adj``
   * - core_clk insertion SS / FF
     - 551.2 / 364.3 ps
     - 538.0 / 359.5 ps
     - ``core_clock_ss``, ``core_clock_ff``
   * - lane and transmit insertion SS / FF
     - 337.3 / 217.7 ps
     - 316.5 / 220.9 ps
     - ``lane_clocks_ss``, ``lane_clocks_ff``
   * - flat timing SS setup / FF hold
     - -15.7 / +12.0 ps
     - -5.3 / +14.4 ps
     - ``flat_timing_ss``, ``flat_timing_ff``
   * - SLVT share, whole
     - 10.5%
     - 12.7% (partition 14.4%)
     - ``slvt_share``
   * - receive latency
     - 23.23 cycles
     - 23.23 cycles
     - ``receive_latency``
   * - equivalence with the RTL
     - EQUIVALENT, both
     - EQUIVALENT, partition (33 s); top below
     - ``make equivalence``

Sign-off runs of R9
-------------------

- ``adj_channel``, full run with ``--record -j 8``: SIGNOFF PASS, 27 passed
  (``runs/excerpts/adj_channel_signoff_r9.txt``). The run before it on the
  same layout failed on sdc alone, because the configuration still held the
  core-side ports to 60% of the cycle.
- ``rhodora_adj``, every check but sdc, constrained, exceptions and clocks,
  with ``--record -j 8`` (``runs/excerpts/rhodora_adj_signoff_r9.txt``):
  22 passed, setup +14.0 ps and hold +3.7 ps over all modes and corners;
  FAIL on slack and levels only through two pending rows under which nothing
  failed (shift-mode hold at the top, levels), since removed; goals open on
  the response interval.
- The top's audit checks alone on R8 (``--only``, patience 4, ``-j 4``) ran
  2 h 39 min without a verdict and were stopped.
