R6: port buffers and bump array at the top
==========================================

R6 is ``make route views``, ``make gate equivalence targets`` on the flow of
the commit that adds this record, four threads for every stage and eight for
detailed routing. It changes the top only. The partition's scripts and
settings did not change, and the partition rebuilt from them is the same as
in R5 (``final.def``, ``final.spef``, every database and the three Liberty
views have the same SHA-256). Its GDS differs from R5's only in the date
fields of the library and structure headers, so the partition's sign-off run
below holds for both.

Port buffers
------------

The top's sign-off run of R5 failed electrical on 1,145 ports that run from
the south edge straight into partition pins. The placement stage now buffers
every port (647 input and 738 output buffers). With the partitions 4 um above
the south edge as before, global routing ended with 10,258 gcells over
capacity, all in the first gcell rows along the south edge, where the lane
nets ran sideways to their buffers (capacity 32, use 38). With the partitions
12 um above the edge, the last global route had no gcell over capacity, and
detailed routing left no violation.

Power grid and bumps
--------------------

The top's sign-off run of R5 read 3.75% of static drop on VDD and 2.86% on
VSS against 1.5%, at the north middle, 52 um above the last VDD bump row. In
R6 the M8 and M9 straps stand 10.8 um apart for each net in place of 21.6,
and the bumps form a checkerboard of 9 rows of 21 (35 um by 32.4 um, 189
bumps in place of 128), centred on the die. The arrangement was chosen by the
flow's own drop analysis on the routed top at TT with an activity of 0.2
(57 mW, against 167 mW in sign-off, so only the ratios count):

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - VDD
     - VSS
   * - R5 grid, R5 bumps (rows 80 um apart for each net)
     - 1.16%
     - 0.85%
   * - R5 grid, checkerboard of 8 rows of 17
     - 0.74%
     - 0.75%
   * - R5 grid, feeds every 10 um on every M9 strap (a bound)
     - 0.34%
     - 0.41%
   * - R6 grid, checkerboard of 8 rows of 16
     - 0.56%
     - 0.49%
   * - R6 grid, checkerboard of 9 rows of 21 (R6)
     - 0.39%
     - 0.36%

Scaled by the ratio of sign-off to this analysis in R5, R6 would read about
1.3% on VDD and 1.2% on VSS. The sign-off run of R6 read 1.84% and 1.77%
(below): its power is 323.2 mW against R5's 167.3 mW, because each partition
now counts with the 39.09 mW of its own sign-off run, which R5's top run did
not have, so the scaling from R5 does not hold.

Confirm port
------------

The three setup misses of R5 at SS (-10.9 ps, from ``confirm_data`` into
``u_confirm_port.data_q``) were read again on R6's final reports. The port
budgets count from the mean clock arrival, whose reference register sits
behind a clock gate. At SS the confirm registers are clocked 76 ps before
it, and their inputs carry up to five hold buffers (148 ps at SS) that the
hold repair put there for FF. A setup margin of 20 ps at global routing was
tried and left the flow's final slack at +2.7 ps, so it was taken out again.
The fix needs the confirm registers clocked nearer the mean, and is open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - rhodora_adj
     - R5
     - R6
   * - outline
     - 713.2 x 322.9 um
     - 713.2 x 322.9 um
   * - standard cells
     - 150,995, 22,909 um2
     - 151,001, 22,754 um2
   * - SS setup / hold (flow's final report)
     - +3.5 / +24.6 ps
     - +2.0 / +28.7 ps
   * - FF setup / hold
     - +144.2 / +9.3 ps
     - +141.3 / +9.7 ps
   * - overflow, router violations
     - 0, 0
     - 0, 0
   * - equivalence with the RTL
     - equivalent, 26 s
     - equivalent, 26 s
   * - gate on the routed layout
     - 26 passed
     - 26 passed
   * - core_clk insertion / skew across the hierarchy
     - 586.0 / 103.9 ps
     - 634.9 / 124.3 ps (skew over 120)
   * - flat setup at SS, asynchronous / core_clk
     - -22.4 / -9.7 ps
     - -27.1 / -16.1 ps (112 endpoints)
   * - flat hold at FF
     - +15.1 ps
     - +15.1 ps
   * - SLVT share, top
     - 13.6%
     - 8.7%
   * - utilization, top
     - 65.9%
     - 65.8%

The top's tree reaches its registers and the partitions some 30 ps later in
R6 than in R5 (earliest top register 510.6 ps against 482.1 ps), and the
staging SRAM ``u_staging0_0`` hangs on a leaf whose driver is 116 um away
(634.9 ps). That breaks the skew target across the hierarchy by 4.3 ps and
worsens flat setup. Both are listed in ``signoff/pending`` (``core_clock``,
``flat_timing_ss``). The SRAMs need clock buffers of their own.

The Gray buses, lane clocks, receive latency and the partition's figures are
those of R5, since the partition is the same.

Sign-off runs
-------------

Both runs used the configuration and pending file of commit 23add3a, the
partition's first, since the top's levels check reads it. The partition's run
(``signoff run signoff/adj_channel.toml --record``, 48 minutes, all cores)
says SIGNOFF OPEN with the same items as before: shift-mode hold, the slew of
``scan_en`` into the pending table's clock gates, and the mutant bar.

The top's first run on all 15 cores was ended by the machine's out-of-memory
killer nine minutes in, while timing, equivalence and the gate-level
simulation's compiles ran side by side (47 GB). Run again with ``-j 8``, it
peaked at 40.6 GB and took 144 minutes (``runs/excerpts/rhodora_adj_signoff_r6.txt``):

- electrical passes: the buffer at every port cleared the 1,145 ports of R5;
- slack: functional setup and hold pass at SS, TT and FF (setup +6.3 ps);
  the pending row for R5's setup miss therefore failed as a row under which
  nothing fails, and is removed. Shift-mode hold misses by 43 ps at SS on 98
  endpoints, from ``confirm_valid``, ``confirm_data`` and ``result_ready``,
  against 14 ps on 42 in R5;
- ir fails: 1.84% on VDD, over ``u_channel2``, and 1.77% on VSS, at the
  waiter SRAM ``u_waiter2``, against 1.5%. The row is now in the pending file;
- sdc, exceptions, clocks and constrained: the constraint audit had not
  finished after 120 minutes in either mode, as the pending rows foresaw;
- mutants 27 of 30 (90%, control 16 of 20), coverage 99.8% of lines and
  99.4% of branches, drc on 476 of 2,376 windows, lvs, routing, gatesim,
  power and the rest pass; levels and goals are open as listed.

The verdict is SIGNOFF FAIL on ir and slack, the two items that the pending
file did not cover when the run started. The ir row has been added and the
setup row removed since. A run of those two checks alone
(``--only slack,ir``, ``runs/excerpts/rhodora_adj_signoff_r6_recheck.txt``)
then read both as open with the same figures, so every item of the full run
that does not pass now stands under a row of the pending file.
