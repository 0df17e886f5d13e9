Rhodora-ADJ transmit path review
================================

The transmit path of ``adj_channel`` was rebuilt after the RTL freeze, in
commits 15a98f8 and aae9e02, and the specification followed in commits
9b3d698, ad5bbd4 and c577995. The framer now writes each request alone into
the transmit FIFOs of one lane pair, lanes 0-1 and 2-3 in turn. The transmit
side counts its own block times on ``tx_clk``, sends the alignment markers,
scrambles every lane and fills an empty pair with an idle block. The FIFOs
hold four blocks instead of eight, the framer's block register is gone, and
``PENDING_ENTRIES`` is 112 instead of 104. Requests can reach the far end out
of issue order.

The change was reviewed against the Rhodora-ADJ requirements, the Rhodora-ADJ
specification and the Rhodora-ADJ interface. The reviewers had no part in the
change and relied on no claim of the testbench or of other documents.

Method
------

The diff from commit 3a7a286 was read, with the RTL that the changed blocks
drive or depend on: ``adj_channel``, ``tx_framer``, ``tx_lane_fifo``,
``gearbox_66_to_32``, ``scrambler``, ``pending_cam``, ``retry_timer``,
``channel_regs``, ``block_lock``, ``rx_lane``, ``rx_deskew`` and ``rx_frame``
in the partition, and ``lookup_ingress`` and ``waiter_walk`` at the top.
Line numbers below refer to commit afbf86e.

Three checks were run outside the repository, and their files are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - Set-up
     - Runs
   * - Transmit path simulation
     - The transmit reset synchronizers, block-time counter and FIFO read
       logic were taken line for line from ``adj_channel.sv`` around
       ``tx_framer`` and four ``tx_lane_fifo``. The issue input was driven
       like the CAM's issue register, with a fresh tag per request. The
       block's own ``rx_lane`` and ``rx_deskew`` served as the far end's
       receiver, clocked from ``tx_clk``. A second monitor read every block
       as it entered the transmit gearboxes, descrambled it with the
       interface's polynomial, and checked sync bits, markers, idles, lane
       pairs, header, pad byte and CRC of each request, and that no request
       taken before a reset left after it.
     - 36 us per run: random load (an issue in one cycle of three), then
       saturated load, a transmit reset and a core reset, each in
       mid-traffic. Thirteen runs with a transmit reset of 57 ns, and two
       runs at each of 0.2, 0.9, 1.5, 2.5 and 4 ns. The reset case was repeated
       on the RTL of 3a7a286 at three seeds
   * - Testbench with a strict far end
     - A copy of the testbench whose far end locks to the transmit lanes as
       the interface says, passing blocks on only after the 64th valid sync
       header. The testbench's own far end replays the bits that came
       before its lock, and so sees the marker that the block sends right
       after a reset.
     - Test ``link_resets``, seed 1, with both far ends
   * - Synthesis of ``tx_lane_fifo`` alone
     - SS corner, the FIFO's crossing bounds from the partition's
       constraints
     - The FIFO of afbf86e and that of 3a7a286

Not run: the sustained workload, the other bench tests, synthesis, layout and
timing of the partition or the top, and any simulation of a lane reset or of
the top's order and credit logic. Those cases below were judged by reading.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 24 44 16

   * - Case
     - Documents require
     - RTL and runs
     - Verdict
   * - Key that merges into an in-flight fetch
     - Equal keys in consecutive cycles join one fetch (interface,
       Outcomes where requests meet)
     - The compare covers the entry allocated in the cycle before
       (``pending_cam.sv:161-162``, ``175-185``). The change leaves the CAM
       and the issue tag as they were (``pending_cam.sv:282``), and the
       framer sends the tag unchanged (``tx_framer.sv:107``). Read only
     - ok
   * - Packet order of results
     - Results leave in packet order (requirements, Function)
     - Fills now arrive in another order when two requests swap on the
       link. Fills are written by slot and the order buffer retires by
       sequence number, so the swap only changes which walk runs first,
       whose order is free (interface, Outcomes where requests meet). In the
       transmit path simulation a request was never more than one place
       from its issue order
     - ok
   * - Staging credits and queue places
     - 512 credits a channel, and a fill always finds a slot and a queue
       place (specification, Credits)
     - Credits are taken per key and returned per hit or freed slot
       (``lookup_ingress.sv:222-246``), and none depends on fill order.
       ``QUEUE_PLACES`` is 120 (``adj_pkg.sv:21``). The top keeps 120 places
       with a 7-bit index (``waiter_walk.sv:53-54``), and the partition's
       9-bit count holds 120 (``pending_cam.sv:69``, ``590``). Read only
     - ok
   * - Transmit reset, FIFO contents
     - The four FIFOs are emptied on both sides (specification, Clocks,
       modes and resets)
     - The core side is cleared with ``tx_in_reset``
       (``tx_lane_fifo.sv:57``, ``tx_framer.sv:46``), and the transmit side
       reads nothing for three cycles after its release
       (``tx_lane_fifo.sv:121-129``). For every pulse length, no request
       taken before the reset left after it. The first block time after the
       release was a marker on all lanes and the second an idle. A request
       in the gearbox at the reset is cut on both lanes of its pair at the
       same bit, and the words are 0 until the release
       (``gearbox_66_to_32.sv:28``)
     - ok
   * - Transmit and core reset, recovery of fetches
     - Lost requests are reissued by their timers, and the link hold covers
       a link direction while it realigns (specification, Clocks, modes and
       resets)
     - The far end cannot align until the marker 4,096 block times after
       the release, but the link hold ends a few cycles after it
     - finding 1
   * - Lane reset
     - The channel takes no frames until the lanes are deskewed again, and
       fetches wait under the link hold (specification, Clocks, modes and
       resets)
     - The receive path and the hold (``channel_regs.sv:139``) are as
       before the change. Read only
     - ok
   * - First access after a reset
     - No port accepts a transfer while the logic behind it is in reset
     - A transmit reset changes no core-side port of the partition. The framer
       accepts its first issue two cycles after ``tx_in_reset`` falls
       (``tx_framer.sv:50``, ``57``), and the request waits in the FIFO
       behind the marker and the idle
     - ok
   * - Full channel
     - A key for a channel with no free entry waits, with later words
       behind it (interface, Lookup interface)
     - ``req_ready`` falls when no entry, node or place is left
       (``pending_cam.sv:600-603``). The key stays in the top's request
       register (``lookup_ingress.sv:196-206``), the two places behind it
       fill, and ``lookup_ready`` falls (``lookup_ingress.sv:168``). A
       response tag with an entry of 112 to 127 selects no entry and is
       counted as stale (``pending_cam.sv:306-307``, ``569``). Read only
     - ok
   * - Retry, late response and generation with reordering
     - A late response to an earlier issue is dropped and counted in
       ``STALE_RESPONSES`` (interface, Outcomes where requests meet)
     - The generation advances at every issue and only the latest one is
       taken (``pending_cam.sv:270``, ``307``, ``427-432``). A reissue comes
       at least ``TIMEOUT`` (64 cycles or more) after the issue before it.
       The longest time from the framer's take to the gearbox was 16 cycles
       at saturated load, and swaps are between neighbours only, so a
       reissue cannot overtake the request it replaces. Were it to, the
       generation would still drop the stale response
     - ok
   * - Markers, idles and scrambling
     - A marker on every lane in one block time every 4,096 block times,
       unscrambled and without advancing the scrambler. A request fills one
       lane pair of one block time (interface, Link formats)
     - Markers came at block 0 and every 4,096 block times, on all four
       lanes together with their lane numbers. Every idle, those after each
       marker included, descrambled to 0x1E. No request was split across a
       pair or a block time. At random load both pairs carried a request in
       about half of the block times that carried any. The block's own
       receive lanes decoded the output with good CRC
     - ok
   * - FIFO at the pointer round trip
     - Two requests a block time (specification, Link)
     - At saturated load the link carried 2.000 requests a block time, so
       four blocks cover the round trip. The overflow assertion
       (``tx_lane_fifo.sv:178``) held in every run
     - ok
   * - Crossing into the transmit clock
     - Every Gray bit within 500 ps of its first synchronizer flop
       (requirements, Targets). The partition's constraints bound the FIFO
       words alike
     - The pointers are three bits wide now, and ``gray_buses.tcl`` finds
       them by name. The FIFO word now passes the scrambler and the marker
       mux before the gearbox. Synthesis of the FIFO alone at SS, before
       layout, gives 447 ps against 470 ps required (23 ps slack), where the
       FIFO of 3a7a286 gave 462 ps (27 ps slack). The shorter read mux makes
       up for the scrambler
     - ok, margin unchanged
   * - Widths and unused logic
     - Every cell serves the function (requirements, Deliverable)
     - The pair and lane indexing (``adj_channel.sv:396-404``) and the
       request fields (``tx_framer.sv:107-114``) match the interface. Each
       FIFO still stores the two sync bits of its blocks, which are always
       those of a data block (32 flops per partition)
     - ok

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 46

   * - No.
     - Finding
     - Severity
     - Test that shows it
   * - 1
     - After a transmit or core reset, a far end that locks as the
       interface says cannot align to the transmit lanes until 13,575 core
       cycles after the release. The link hold ends a few cycles after the
       release, so fetches use up their reissues and fail. Not introduced
       by the change, because 3a7a286 behaves the same
     - bug
     - Far end whose receive lanes pass blocks only after lock. Sustained
       traffic on channel 1 with default ``TIMEOUT`` and ``MAX_REISSUES``,
       then ``ch1_tx_rst_n`` low for 100 cycles. Expected: no failed fetch,
       and a result for every confirmed packet. Found in ``link_resets``
       with such a far end: failed fetches on channel 1 and a confirmed
       packet without its result before the far end aligned again
   * - 2
     - The integration notes still describe the old transmit sequence after
       a reset, and nowhere tell the far end that requests can arrive out of
       issue order or alone on lanes 2 and 3. ``LINK_STATUS`` bit 5 now rises
       before the first marker has left
     - documentation
     - After ``ch0_tx_rst_n`` is released, compare ``ch0_tx_data0`` to
       ``ch0_tx_data3`` with the integration notes: the first block is a
       marker on every lane and the second a scrambled idle
   * - 3
     - The change alters what the far end receives, after the RTL freeze.
       The far end must now take requests in any order and on either lane
       pair, which the requirements do not ask of it
     - risk
     - Far end that answers strictly in arrival order and records the issue
       order from the tags. Random load on one channel. Expected: every
       fetch completes, with swaps counted (about 15% of requests at one
       issue in three cycles, in the transmit path simulation)
   * - 4
     - The response-interval goal rests on three seeds, with the worst at
       2.936 against 3.0 (2.1%) and a spread of 3.3% between seeds
     - risk
     - The sustained workload at seeds 1 to 10 or more, with the worst
       channel's figure for each

Finding 1
~~~~~~~~~

The transmit gearbox restarts at bit 0 on the release of the transmit reset
(``gearbox_66_to_32.sv:15``, ``28``). Block time 0 is the marker
(``adj_channel.sv:370-382``), block time 1 an idle, and requests follow from
block time 2. During the reset the lanes carry words of 0, and after it the
block boundary has moved, so a far end loses block lock within a window of 64
blocks (``block_lock.sv:16``). It regains lock only after 64 valid sync
headers (``block_lock.sv:32``), the first of which is the marker itself, and
a receiver built as the interface describes passes blocks on only once locked
(``rx_lane.sv:141``). The marker of block time 0 is therefore never seen, and
the far end aligns at block time 4,096.

On the core side, ``tx_in_reset`` falls three to four cycles after the
release (``adj_channel.sv:232-247``), ``tx_running`` rises a cycle later
(``tx_framer.sv:126-132``), and the link hold ends the cycle after that
(``channel_regs.sv:139``), because the receive lanes stayed deskewed.
Fetches then issue into a link that the far end cannot read. At the default
``TIMEOUT`` of 1,024 cycles a reissue comes a little over 1,024 cycles after
the issue before it (the timer counts in units of 64 cycles and scans one
entry a cycle), and after four reissues a fetch fails, about 5,100 to 6,000
cycles after its first issue. Every fetch in flight at the reset, and every
fetch issued in roughly the first 7,500 cycles after the release, fails. Their
confirmed packets retire without a result and count in ``FAILED_RESULTS``.
After a core reset the transmit side behaves the same, and the link hold
ends when the block's own receive lanes deskew, which depends on the far
end's marker phase and not on the far end's alignment.

.. list-table::
   :header-rows: 1

   * - Run
     - Far end aligned after the release
     - Outcome
   * - Transmit path simulation, afbf86e, every timed run
     - 13,575 to 13,577 cycles (transmit and core reset)
     - ``tx_running`` 2.9 to 3.5 ns after the release
   * - Transmit path simulation, 3a7a286, 3 seeds
     - 13,582 cycles
     - the same behaviour before the change
   * - ``link_resets``, testbench's far end
     - not timed
     - ``BENCH PASS``
   * - ``link_resets``, strict far end
     - 13,576 cycles at power-on, and not yet realigned when the run
       stopped
     - release at cycle 16,261, failed fetches on channel 1 from cycle
       25,247, ``BENCH FAIL confirmed seq 582 (key 0111888b78ec55dc) lost
       its result (cycle 25270)``

The strict run fails even though ``link_resets`` sets channel 1 to a
``TIMEOUT`` of 500 and 15 reissues before the transmit reset. At the defaults
the fetches fail sooner. The testbench's own far end finds the marker of
block time 0 only because it replays the bits that came before its lock.

A fix could delay the first marker after a reset until a receiver can have
locked, with at least 64 idle block times and room for the hunt before it,
and keep ``tx_running`` at 0 until that marker and its idle have left, so
that the link hold covers the far end's alignment. Otherwise the interface
must say how a far end finds the first marker.

Finding 2
~~~~~~~~~

The reset table of the integration notes says that after a core or transmit
reset the transmit lanes carry unscrambled idle blocks and then an alignment
marker. Since the change the first block time after the release is a marker
on every lane and the second a scrambled idle, as the interface states. The
integration notes also do not mention the new request order and lane-pair
placement, which the interface now gives under Link formats. ``LINK_STATUS``
bit 5 (transmit running) used to rise once the marker and the idle had been
written into the FIFOs. It now rises one cycle after the core sees the
transmit reset end (``tx_framer.sv:126-132``), before the transmit side has
sent its first marker, and the interface should say so.

Finding 3
~~~~~~~~~

Before the change, a lone request always went on lanes 0 and 1, and requests
left in issue order. Now a request can go alone on lanes 2 and 3, and two
requests swap when the later one is on lanes 0 and 1 of the same block time
or its pair's pointer crosses first. In the transmit path simulation about
15% of requests arrived behind a later one at one issue in three cycles, and
about half at saturated load, never by more than one place. The interface
now asks the far end to answer by tag alone. The far end is outside the
block, so this needs the far end's agreement as well as a test.

Finding 4
~~~~~~~~~

``PENDING_ENTRIES`` of 112 comes from 11 idle entries measured at 104
entries and a hold time of 301 cycles (specification, Pending entries). The
idle count at 112 entries was not measured, and the worst channel's interval
at seeds 1 to 3 is 2.841 to 2.936. The figures were not rerun here.
