Tests for the surviving mutants
===============================

The top's testbench, which also tests the partition in place, let 6 of the
partition's 30 drawn mutants survive in R6 (80% against 85%), and 3 of 30 and
4 of 20 control mutants of the top. The new checks follow rules of the
interface and the specification that the far end did not judge before.

.. list-table::
   :header-rows: 1

   * - Survivor (number in the draw)
     - Test that kills it
   * - partition 5, gearbox count high bit of transmit lane 3
     - far end: the four markers of the transmit lanes end in the same word
   * - partition 7, retry-timer scan of reissue bit 3
     - run ``entries``: every entry of channel 0 times out once
   * - partition 16, lock loss without an invalid header
     - ``link_resets``: bursts of 15 invalid sync headers, lane errors must stay 0
   * - partition 25, next-slot bit 0 of entry 14
     - ``entries``: two keys alternate on every entry from both slot parities
   * - partition 28, generation bit 1 of entry 21
     - far end: every issue advances the generation of its entry by one
   * - partition 93, head-valid of entry 95
     - ``entries``, as for 25
   * - partition 99 and 108, retry-timer freeze
     - ``link_resets``: the reissue after a 4,000-cycle lane reset leaves at
       least 1,000 cycles after the link is back (2,062 without a mutant)
   * - partition 19, transmit reset never seen by the core
     - ``link_resets``: a marker must follow the transmit reset

Each check was seen to fail on its mutant in a rebuilt mutant bench before
the sign-off runs below, and to pass without one.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition, all
     - Partition, control
     - Top, all
     - Top, control
   * - R6 sign-off
     - 24 of 30
     - 15 of 20
     - 27 of 30
     - 16 of 20
   * - this work
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 27 of 30 (90%)
     - 16 of 20 (80%)

The partition's figures come from ``signoff run signoff/adj_channel.toml
--only mutants`` at commit 9ea4a24, which left 19, 24, 91 and 92. The check
that kills 19 came after it. The top's come from the same check at commit
ed47572, with the same seven survivors as in R6. The README lists the
survivors that remain and why no test at the ports sees them.

The tests of the top's survivor 106 (lane-register copy) and of the
partition's 92 were tried and did not catch them: a write and read of every
lane register with every lane in reset passed under 106, and the 64 accesses
took 656 cycles, and a far end that is strict from the first marker after a
transmit reset passed under 92. Neither check is kept.

Coverage at the last commit (``--only lock,design,bench,coverage``) is
99.879% of lines and 99.573% of branches. The link_resets run at commit
ed47572 had replaced a 300-cycle lane reset, which alone reached the deskew's
realignment on a wrong marker, and the lines fell to 99.757%, so that reset
is back. Not rerun at the last commit: the mutant check of either level.

Scan select of entry 87
-----------------------

The top's control mutant that holds bit 87 of the retry timer's ``scan_select``
at 0 keeps the scan from reading entry 87, so that entry never times out. The
mutant check placed it in ``u_channel1``. The first part of run ``entries``
dropped the first response of every fetch on channel 0 only, and its 112 keys
went in back to back, so every entry of channel 0 did time out. Channel 1 ran
with a timeout of 8,000 cycles and a slow link, and none of its entries timed
out. With the mutant in every channel the old test fails too, but only on the
40,000-cycle watchdog.

The first part now covers all four channels. ``TIMEOUT`` is written to 8,000
before 112 keys per channel are queued with every first response dropped, so no
entry can be freed before the last key of its channel has issued. A reissue
before that point fails the test. ``TIMEOUT`` then goes back to 1,024, and each
channel must reissue 112 fetches within 3,000 cycles of the write. In the clean
runs they all arrive 1,215 cycles after it.

These runs were made by hand in the simulator on this commit. For the mutant,
the bench was built against a scratch copy of the RTL with ``scan_select[87]``
forced to 0 after the decode, in every instance or in ``u_channel1`` alone.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Run
     - Result
     - Cycles
   * - before
     - as committed
     - ``entries``, seeds 1, 2, 3
     - PASS
     - 12,137, 12,143, 12,141
   * - before
     - mutant in ``u_channel1``
     - ``entries``, seed 1
     - PASS
     - 12,137
   * - before
     - mutant in every channel
     - ``entries``, seed 1
     - FAIL, watchdog
     - 43,449
   * - after
     - as committed
     - ``entries``, seeds 1, 2, 3
     - PASS
     - 12,723, 12,719, 12,731
   * - after
     - as committed
     - ``workload``, seed 1
     - PASS
     - 20,057 (20,057 before)
   * - after
     - mutant in ``u_channel1``
     - ``entries``, seed 1
     - FAIL
     - 5,293
   * - after
     - mutant in every channel
     - ``entries``, seed 1
     - FAIL
     - 5,293

The mutant runs end on the new check::

  BENCH FAIL channel 1: 111 of 112 entries timed out (cycle 5293)

The run with the mutant in every channel prints the same line for channels 0
to 3. Verilator, which the sign-off command uses, gave the same results for the
new bench at seed 1 (PASS in 12,719 cycles as committed, FAIL at cycle 5,293
with the mutant in ``u_channel1``). The check that every entry is in flight
was seen to fail once, in a scratch copy of the bench that writes a
``TIMEOUT`` of 64 instead of 8,000 (``channel 0 reissued before all its
entries were in flight``, cycle 2,265). The ``entries`` run grows by 4.8% in
cycles.

The function checks of a local run of ``.ci/run`` on commit 4a24dfb then ran
the sign-off command's mutant check and coverage with the new bench. The
mutant (number 90 of that draw, in ``u_channel1``) is caught by run
``entries`` at seed 1. The top catches 27 of 30 mutants (90%, bar 85%) and 16
of 20 in control logic (80%, bar 70%); the four control survivors are those
listed in the README. Coverage is unchanged from the release run R10: 99.754%
of lines and 99.419% of branches.

Retry timer's scan stage at 128 entries
---------------------------------------

With ``PENDING_ENTRIES`` at 128 (trial R17) the mutant check draws another
set. Its first run on the RTL of commit 5ac44c6 caught 26 of 30 (86.7%) and
16 of 20 in control logic. The new survivor is
``resp_entry == index`` stuck at 0 in ``touched(scan)`` of the retry timer in
``u_channel2``: a response that frees an entry in the cycle that the scan
stage reads it no longer drops that stage, so the timer can act on the freed
entry two cycles later. With no reissue left, the fetch then fails a second
time, and ``FAILED_FETCHES`` ends one above ``STALE_RESPONSES``. This needs a
response that arrives after the entry's timeout has run out but before the
timer's visit that finds it due. Run ``errors`` meets that race twice at seed
1, both times in channel 0.

The bench run ``timeout_edge`` makes the race on purpose. Every channel gets
``MAX_REISSUES`` 0 and a ``TIMEOUT`` of 256 cycles, which runs out some 30
cycles before each response returns, and the far end keeps a steady round
trip. Four times ``PENDING_ENTRIES`` fresh keys go round the four channels,
one a cycle, so each response slips three cycles against the timer's visits
from one entry to the next. Each channel must then read no timer reissue,
``FAILED_FETCHES`` equal to ``STALE_RESPONSES``, and some fetches failed and
some completed. The run takes about 5,000 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - as committed
     - ``timeout_edge``, seeds 1 to 8
     - PASS
   * - mutant in ``u_channel2``
     - ``timeout_edge``, seed 1
     - FAIL, assertion in ``u_channel2.u_pending_cam``
   * - mutant in ``u_channel2``, assertions off
     - ``timeout_edge``, seed 1
     - FAIL, ``channel 2: 84 failed fetches against 80 stale responses``
   * - mutant in every channel
     - ``timeout_edge``, seed 1
     - FAIL, assertion in ``u_channel1``

These runs were made with Verilator on scratch copies of the RTL in which
only the scan stage's ``touched`` term changes. The other nine bench runs
pass on the mutant in ``u_channel2``, as the sign-off command found. The run
also passes with 112 entries. At seeds 1 to 3 it never meets the race in
channel 0, so the same mutant in ``u_channel0`` may survive it; why channel 0
differs was not looked into.

With ``timeout_edge`` in the bench lists of both levels, the sign-off
command's function checks on the top (``--only
design,bench,mutants,coverage,goals``) pass 34 of 34 bench items, catch 27 of
30 mutants (90%) and 16 of 20 in control logic (80%), and read 99.877% of
lines and 99.564% of branches. The survivors are those of the README.

Channel 0's transmit reset and a stale entry of the retry timer
----------------------------------------------------------------

Two survivors of the partition's draw stayed through several sign-off runs,
both with the mutants in ``u_channel0``. The second stage of
``u_sync_tx_reset`` stuck at 1 (survivor 20 in R9, R10, R16, R17, R19 and R21)
hides a transmit reset from the core side of the partition, but every
transmit reset in traffic was on channel 1. The retry timer's
``scan_select[119]`` stuck at 0 in the reissue count's read (survivor 0 in
R17, R19 and R21) lets entry 119 of channel 0 skip its reissue limit, which
no run reached on that entry.

.. list-table::
   :header-rows: 1

   * - Survivor (number in the draw)
     - Test that kills it
   * - partition 20, second transmit-reset synchronizer stage stuck at 1
     - ``transmit_reset_traffic``: channel 0's transmit side reset in
       mid-traffic, and no request may reach the far end in the 300 cycles
       after the first marker (the mutant sends 14)
   * - partition 0, ``scan_select[119]`` stuck at 0
     - ``entries``: every entry of channel 0 fails after two timer reissues,
       so the run must see exactly 384 requests (the mutant gives 386)

The partition's mutant check on the testbench of commit d87d31a (``--only
lock,design,bench,mutants,coverage``, 47 minutes with ``-j 4``) catches both:
29 of 30 (one more proved equivalent) and 18 of 20 in control logic, with the
survivors listed in the README. Its report names ``entries`` and
``transmit_reset_traffic`` (seed 1) as the runs that catch them.
