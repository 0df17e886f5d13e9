Rhodora-ADJ specification
=========================

Rhodora-ADJ is the adjacency prefetch resolver of one forwarding slice. The
slice parser sends an early 64-bit lookup key for each packet. The block hashes
the key to one of four external memory channels, fetches the key's 128-bit
adjacency over that channel's serial link, and holds it in staging SRAM. The
main pipeline later confirms or cancels each packet, and confirmed packets
leave with their adjacency in packet order. Keys that are already being
fetched join the fetch in flight instead of issuing again.

The block is built in ASAP7 for a 1.41 GHz core clock (709 ps). It has two
levels. The channel partition ``adj_channel`` is hardened once and placed four
times (``u_channel0`` to ``u_channel3``, west to east). The top
``rhodora_adj`` holds the packet-order logic and the 16 SRAMs. The ports,
registers, link formats and the outcome of colliding requests are given in the
Rhodora-ADJ interface document, which is part of this specification.

Normal operation
----------------

Lookup and admission
~~~~~~~~~~~~~~~~~~~~

``lookup_ingress`` takes a word when ``lookup_ready`` is 1 and gives it the
next 16-bit sequence number. The low ten bits are its slot in the order
buffer, so 1,024 words can be in flight. A key is hashed to channel ``C``,
takes one of the channel's 512 staging credits, and is sent to partition ``C``
as ``{key, slot}``. A configuration word takes a sequence number and a slot too,
so that a register read returns in packet order. It needs no decision.

Pending-fetch CAM
~~~~~~~~~~~~~~~~~

The partition's ``pending_cam`` compares the key with every valid entry and
allocates an entry on a miss in the same core cycle, so that equal keys in
back-to-back cycles merge. The key is written into the precomputed free entry
in every cycle. Only the valid bits, the run fields, the free-entry pointer and
the credits depend on the compare.

Each entry records its packets as runs of consecutive slots. The open run
``{first slot, length}`` lives in the entry, so a key that repeats in
consecutive slots only lengthens it. A hit whose slot does not extend the open
run closes it. The closed run is written as a join record into a waiter node
taken from the channel's pool of 256 nodes, and the entry keeps the newest
closed run as its head node. The top writes join records into the channel's
waiter SRAM.

A miss issues a request tagged with the entry number and the entry's
generation. Each entry has a 9-bit generation counter that survives the
entry's release, advances at every issue (the first issue after allocation
included), and is cleared only by a core reset.

Responses and fills
~~~~~~~~~~~~~~~~~~~

A response frame is deskewed, checked and corrected in the partition. A
response whose tag matches the entry's latest issue frees the entry and leaves
the partition as a fill ``{open run, head node, data}``. A key that hits the
entry in the cycle its response frees it joins that response, and the fill
carries the entry's runs after the join.

The top writes the fill data at once into a free staging slot of the channel.
The channel's join records and fill descriptors pass through one ordered queue,
so a walk starts only after every earlier join record has been written. The
walk writes one order-buffer entry per cycle: the packets of the open run
except its newest, then the closed runs from the head node (one waiter SRAM
read per run, returning each node to the partition), and the newest packet
last. The newest packet's entry is marked as the slot's last reader when any
packet of the fetch was still live at the walk, or as dropped when every packet
had been cancelled. A dropped fetch frees its staging slot at the end of its
walk.

Retirement
~~~~~~~~~~

The order buffer retires its head in sequence order. A packet retires when it
has a decision and its entry has been written. A confirmed packet reads
staging and leaves as ``{data, seq}``. A cancelled packet leaves nothing. The
last reader of a slot frees it, whether confirmed or cancelled, unless the
fetch was dropped.

Credits
~~~~~~~

Each channel has 512 staging credits. A key takes one at admission. A hit
returns it, because the packet uses its fetch's slot. The freeing of a slot by
its last reader, by a drop or by a failed fetch's walk returns the credit of the
packet that issued the fetch. So the number of fetches in flight on a channel
never exceeds its 512 slots, and a fill always finds a free slot.

The ordered queue of a channel has ``PENDING_ENTRIES + 8`` places. The partition
takes a place when it issues a fetch for a newly allocated entry (for the
fill that will follow) and when it closes a run. The top returns a place when
it removes an item from the queue. A fill is therefore never held back.

Errors and recovery
~~~~~~~~~~~~~~~~~~~

A frame with a bad CRC or header is dropped and counted, and its fetch is
recovered by the retry timer. A word with an uncorrectable SEC-DED error
under a good CRC is reissued at once. A fetch that reaches ``MAX_REISSUES``
reissues without data completes as failed.

The retry timer counts in units of the largest power of two not above
``TIMEOUT``/16, and at least 4 cycles. It stamps an entry at its allocation and
at every issue, and visits one entry a cycle. An entry is due once
``ceil(TIMEOUT/unit) + 1`` units have passed, which is at least ``TIMEOUT`` and
at most ``TIMEOUT`` + 2 units - 1 cycles after its stamp. The visit adds up to
``PENDING_ENTRIES`` cycles, and a response to the entry in the cycle of its
visit adds one more round. With the unit at most ``TIMEOUT``/16, the timer
marks an entry for reissue at most ``TIMEOUT + TIMEOUT/8 + 2 x
PENDING_ENTRIES`` cycles after its stamp, link holds not counted. At the
default ``TIMEOUT`` of 1,024 the unit is 64 cycles, an entry is due 1,025 to
1,088 cycles after its stamp, and with 40 entries it is marked at most 1,168
cycles after it.

A failed fetch is sent to the top as
a fill without data. It uses no staging slot. Its confirmed packets retire
without a result and are counted in ``FAILED_RESULTS``, so a memory fault
never stops the order buffer.

A response whose tag differs from the live entry's latest issue is dropped and
counted in ``STALE_RESPONSES``. Because the generation advances at every
issue and survives the entry's release, a late response to an earlier fetch
never matches a later fetch that uses the same entry, until the same entry
has been issued 512 more times. With ``TIMEOUT`` at its smallest supported
value of 64 cycles, that takes at least 23 us, and at the default of 1,024
cycles 370 us, far beyond any response in flight.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - SDC period
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.41 GHz
     - 709 ps
     - 20 / 8 ps
   * - lane clocks ``rx_clk0`` to ``rx_clk3``
     - 879 MHz, +/-200 ppm
     - 1137.5 ps
     - 25 / 8 ps
   * - ``tx_clk``
     - 879 MHz
     - 1137.5 ps
     - 25 / 8 ps
   * - ``scan_clk``
     - 200 MHz
     - 5000 ps
     - 20 / 8 ps

The nominal lane period is 1137.8 ps, and 1137.5 ps covers +200 ppm. All
clocks are asynchronous to each other. Each clock root inside a level passes a
clock mux that selects ``scan_clk`` when ``test_mode`` is 1. The partition
muxes its own core, lane and transmit clocks, and the top muxes the core clock
of its own registers and SRAMs. The top passes the raw ``core_clk`` and
``scan_clk`` to each partition. Synthesis builds each mux as an OA222 cell that
takes each clock on two inputs. At the top, the layout drives both
``core_clk`` inputs from one leaf of the tree, the later of the two that the
tree builder gave them, because timing reads the mux output's early edge from
one input and its late edge from the other, and every register behind the mux
paid for the spread between the leaves (trial R18). The partition's muxes
keep the two leaves that the tree builder gave them, because a change there
moves the partition's clock insertion, to which the top's tree is balanced.

In mode ``func``, ``test_mode`` and ``scan_en`` are 0 and the functional
clocks run. In mode ``shift`` both are 1 and only ``scan_clk`` runs. Setup and
hold are timed at SS (0.63 V, 100 C), hold also at FF, and power at TT.

Every clock domain has its own reset, asserted asynchronously and released
through a reset synchronizer in its domain. Every other register has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What happens
   * - core
     - All core state at both levels is cleared, with every lane and transmit
       domain and every register copy. Packets and fetches in flight are lost.
       Each channel then issues nothing and drops every received frame for
       ``DRAIN_TIME`` cycles, longer than the longest response time, and
       ``lookup_ready`` stays 0 until every channel has drained. Because the
       lanes are reset too, they lock and deskew again. Fetches admitted while
       the lanes realign are held by the link hold
   * - one lane
     - The lane loses lock and its elastic buffer is emptied on both sides.
       The channel takes no frames until its four lanes are locked and
       deskewed again. Fetches in flight wait under the link hold and are
       reissued by their timers once the link is back
   * - transmit
     - The four transmit FIFOs are emptied on both sides, and the channel
       issues nothing until the transmit side runs again. Lost requests are
       reissued by their timers

A lane or transmit reset reaches running core logic through a reset
synchronizer followed by two synchronizer flops, so both of its edges are
synchronous to ``core_clk``. A lane's own domain is reset by the AND of its
lane reset and the core reset, through the lane's reset synchronizer, and the
transmit domain likewise. This carries a core reset into the lane register, so
the lane register and its core-side copy agree after every reset.

After a core or transmit reset the transmit side sends idles for 512 block
times, then a marker on every lane and one block time of idles, and only then
requests. It counts as running (``tx_running``) once that idle has left, about
1,700 core cycles after the release (Transmit start after a reset).

While a link direction realigns, fetches would otherwise use up their
reissues before any response can arrive, because lane alignment waits for a
marker, up to one marker interval (9.6 us) on the receive side. A link hold
(transmit not running, or lanes not deskewed, after the drain) therefore stops
new issues and freezes every retry timer and reissue count. The freeze lasts
at most ``REALIGN_LIMIT`` cycles in a row (32,768 cycles, 23.2 us, by default,
above two marker intervals of 27,114 cycles). After that the timers run and
fetches can fail as usual, so a lane held in reset cannot stop the order
buffer. Issues stay stopped and ``LINK_STATUS`` bit 7 stays 1 until the link
is back.

No port accepts a transfer while the logic behind it is in reset. The
partition's ``req_ready`` is 0 while its core logic is in reset or draining,
and the top's ``lookup_ready`` follows. A register access to a lane never waits
for a lane in reset, because the core answers from the copy.

Link
----

Each direction uses four lanes of 66-bit blocks (two sync bits and a 64-bit
payload) over the PHY's 32-bit words, so each lane direction has a 32-to-66
gearbox. One block time of the four lanes carries 256 payload bits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - lane bit rate
     - 28.125 Gb/s
     - 879 MHz x 32 bits
   * - block time
     - 2.347 ns, 3.31 core cycles
     - 66 bits / 28.125 Gb/s
   * - marker interval
     - 9.61 us, 13,557 core cycles
     - 4,096 block times
   * - request capacity
     - 852 M requests/s
     - two 128-bit requests a block time
   * - response capacity
     - 568 M responses/s, one per 2.48 core cycles
     - four 192-bit frames in three block times
   * - response rate needed
     - 470 M responses/s
     - one response every three core cycles

The receive lane captures ``rx_data`` on the falling edge of its clock, because
data is valid from 400 ps after one rising edge to 50 ps after the next. A
falling-edge register holds for any lane insertion delay from 0 to about
600 ps, where a rising-edge register would need its clock within about 42 ps
of the pin. The word is then retimed to the rising edge.

The lanes skew against each other by up to 12 PHY words (about 13.7 ns), and
their clocks differ by up to 400 ppm. The far end inserts skip blocks on each
lane after an alignment marker, and the receive lane deletes them, so the four
lanes deliver equal numbers of blocks. ``rx_deskew`` reads each lane's
elastic buffer until its head is a marker, holds it until the four lanes show
markers with the right lane numbers, and then reads them in step.

Sizes and margins
-----------------

Pending entries
~~~~~~~~~~~~~~~

An entry is held from the lookup that allocates it to the response that frees
it. The table gives the mean time of each step over the fetches of channel 0
(694 before and 705 after) that completed in the two-channel window of the
workload (seed 1). It was measured with probes in a scratch copy of the
testbench of commit dec23ea, which is not kept in the repository. The column
"before" is the RTL of commit 3a7a286 in the same testbench, and "after" the
new transmit path with 112 entries. The far end's times are taken at its pins
and are exact to about one PHY word (1.6 cycles).

.. list-table::
   :header-rows: 1

   * - Step
     - Before (core cycles)
     - After (core cycles)
   * - lookup miss to the issue register (picker)
     - 2.12
     - 2.00
   * - issue register to the framer
     - 1.06
     - 1.00
   * - framer input register and CRC to the transmit FIFO write
     - 4.25
     - 2.00
   * - FIFO write to the request's last word at the far end (pointer
       synchronizer, wait for a block time, gearbox, 66 bits on the wire)
     - 16.37
     - 8.59
   * - far end, from the request to the first block of its response at the
       receive pins (180 ns, 254 cycles, and the far end's own queueing)
     - 264.16
     - 266.46
   * - receive pins to the deskew output (capture, retime, gearbox,
       descrambler, elastic buffer, pointer synchronizer, deskew, lane skew)
     - 14.76
     - 15.20
   * - frame assembly, to the last of its three stream words
     - 3.70
     - 3.77
   * - CRC and SEC-DED to the response at the CAM, which frees the entry
     - 2.00
     - 2.00
   * - total hold
     - 308.44
     - 301.01

A freed entry counts for ``req_ready`` from the second cycle after its
response. Before the change, the framer wrote a block into the transmit FIFOs
in every block time, idles included, and kept five blocks in them to cover the
pointer round trip. A request therefore queued behind two or three idle blocks.
The framer now writes only requests, each alone into the FIFOs of one lane
pair, lanes 0-1 and 2-3 in turn. The transmit side takes from both pairs in
every block time, fills an empty pair with a scrambled idle and sends the
markers itself, so the scramblers and the block-time count run on ``tx_clk``. A
request no longer waits for a partner or for idle blocks, and the FIFOs hold
four blocks instead of eight. The function is unchanged, except that requests
can reach the far end out of issue order (interface, Link). The receive path,
the far end's round trip and the CAM loop are as before.

One response every three cycles with a hold time of 300 cycles needs 100 busy
entries per channel. The in-order lookup port leaves entries idle in the
two-channel workload, because a key for a full channel holds back the keys for
the other one. In a scratch copy of the testbench with a window of 4,000
cycles, the new transmit path at 104 entries left 11.2 entries of channel 0
idle on average (92.8 busy) and gave 3.07 to 3.24 cycles per response for the
worst channel at seeds 1 to 3. That asked for 100 + 11 = 111 entries, and
``PENDING_ENTRIES`` was set to 112. At 112 entries channel 0 holds 105.2 busy
entries on average in the sign-off workload (seed 1). The count is now 128
(Pending entries at 128, below).

The sign-off workload warms up for 700 cycles and measures each channel pair
over 3,100 cycles (two and ten hold times). The figure is the worst channel's.

.. list-table::
   :header-rows: 1

   * - Seed
     - Worst channel with its pair, before (3a7a286, 104 entries)
     - Worst channel with its pair, after (112 entries)
     - Same channel alone, after
   * - 1
     - 3.263
     - 2.876
     - 2.612
   * - 2
     - 3.193
     - 2.936
     - 2.641
   * - 3
     - 3.460
     - 2.841
     - 2.647

With the RTL of that table the worst figure, 2.936 at seed 2, is 2.1% inside
the requirement of 3.0. With the transmit start of the next section, two of
ten seeds miss it (3.027 at seed 1 and 3.036 at seed 8) and eight meet it
(run record of the response interval over ten seeds), so the requirement is
not met with a margin at 112 entries.

A partition built with 40 entries misses the requirements' rate of about one
response per six cycles (6.35 for 40 entries over the 254-cycle round trip).
Alone, with distinct keys and a far end that answers 180 ns after each
request, it gives one response per 7.750 cycles in the sign-off workload's
window and 7.303 over whole turns of its entries, at seeds 1 to 3
(``make bench_channel40`` on the RTL of commit 6e3440c). Every entry is busy
there. Each is held 294 cycles from allocation to fill and taken again one
cycle later: about 15 cycles from allocation to the request's last word at the
far end, 254 cycles of round trip and about 7 of the far end's own frame
queue, and 17 to 19 cycles from the response at the receive pins to the fill.
The 41 cycles beyond the round trip are the transmit and receive paths of the
link, so the interval at 40 entries is 295/40 cycles. The fills of a full
channel come in groups of 40, one group a turn, so the window's figure moves
only in steps of a group.

This is a change of the RTL after the RTL freeze (commit a9ad509), made
because the response interval failed its sign-off goal. Synthesis of the
partition gives 93,625 cells and 15,221.3 um2 at 112 entries, against 97,246
cells and 15,379.8 um2 at commit 3a7a286, so its area falls by 1.0%. The CAM
side took about 49,600 cells at 96 entries and 22,000 at 40 (synthesis of the
unit for area), so no entry count in the range brings the partition near the
size estimate of 65,000 cells. The partition stays below the 110,000 cells
that sign-off fits on one level.
The top gains eight places in each of its four ordered queues, which have
``PENDING_ENTRIES + 8`` places. Its synthesis on the placed partition's views
gives 83,197 cells, against 82,482 at commit 3a7a286.

Queues of 8 and 32 keys per channel in ``lookup_ingress``, which let keys pass
a key that waits for another channel, gave 3.121 and 3.023 cycles per response
at 104 entries with the earlier transmit path (12,000-cycle window, seed 1),
and the 32-key queues would add about 9,500 flops to the top. The port stays
in order.

Transmit start after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A far end that was locked to the transmit lanes loses lock at a reset, because
the lanes carry words of 0 during the reset and the block boundary moves at the
release. It must hunt and then see 64 valid sync headers before it can find a
marker (interface, Link formats). The transmit side therefore sends 512 idle
block times before its first marker. The block-time count restarts at 3,584,
so the marker falls where the count wraps to 0 and the marker interval runs
from there.

.. list-table::
   :header-rows: 1

   * - Step at the far end
     - Block times
   * - losing the old lock (16 invalid headers in one window of 64, at most
       two windows)
     - up to 128
   * - hunt over up to 65 wrong boundaries, about two blocks each because a
       scrambled header at a wrong boundary is valid half the time
     - about 130
   * - valid sync headers for lock
     - 64
   * - total, against 512
     - about 322

The started flag (``tx_started_q``) rises after the idle that follows the
marker and reaches ``tx_framer`` through two synchronizer flops. The framer
raises ``tx_running`` only after it has seen the flag low once since the
reset. A short reset can end in the core before the flag has fallen there,
and the old value must not end the link hold.

The link hold after a transmit reset thus lasts for the reset and about 514
block times (1,701 core cycles), which is inside ``REALIGN_LIMIT`` (32,768
cycles) and keeps every retry timer frozen until the far end has aligned.
After a core reset the hold starts when ``DRAIN_TIME`` ends, and the transmit
start overlaps the drain.

This is a change of the RTL after the RTL freeze, made because of finding 1 of
the Rhodora-ADJ transmit path review. Before it, the first marker went out in
block time 0 and ``tx_running`` rose a few cycles after the release, so a far
end that locks as the interface says aligned only at the next marker, 13,575
core cycles later, while the link hold had already ended. Fetches in flight
and those issued in the following 7,500 cycles or so used up their reissues
and failed.

Synthesis of the partition gives the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 93,625
     - 92,856
   * - registers
     - 25,453
     - 25,456
   * - area
     - 15,221.3 um2
     - 15,182.3 um2

The steady state of the link is unchanged, but the power-on link-up moves by
about 670 cycles, and with it the random traffic of the sign-off workload.
The worst channel with its pair, in the workload test of the sign-off
testbench, is given below.

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - After
   * - 1
     - 2.876
     - 3.027
   * - 2
     - 2.936
     - 2.889
   * - 3
     - 2.841
     - 2.955
   * - 4
     - 2.944
     - 2.969
   * - 5
     - 2.892
     - 2.938

At seed 1 the figure is above the requirement of 3.0. The mean over the five
seeds moves from 2.898 to 2.956. The margin of ``PENDING_ENTRIES`` is
therefore smaller than the three seeds of the table above suggest.

Pending entries at 128
~~~~~~~~~~~~~~~~~~~~~~

This is a second change of the RTL after the RTL freeze, made because the
response-interval goal failed at 112 entries (3.027 at seed 1 and 3.036 at
seed 8). At 3.036 cycles per response the worst channel holds 301 / 3.036 =
99.1 entries busy on average, so 12.9 of its 112 stay idle behind the in-order
lookup port. An interval of 2.85 cycles, 5% inside the requirement, then needs
301 / 2.85 + 12.9 = 118.5 entries, and the spread between seeds (0.15 cycles at
112 entries) asks for more. ``PENDING_ENTRIES`` is therefore 128, the top of
the range and the full 7-bit entry field of the tag, so that every tag names an
entry and a stray response can only miss by its generation.

The table gives the worst channel with its pair and the same channel alone in
the workload test of the sign-off testbench, at 112 entries (the RTL of
release 1.0, run record of the response interval over ten seeds), at 120
entries for comparison, and at 128.

.. list-table::
   :header-rows: 1

   * - Seed
     - 112, with its pair
     - 120, with its pair
     - 128, with its pair
     - 128, alone
   * - 1
     - 3.027
     - 2.826
     - 2.668
     - 2.486
   * - 2
     - 2.889
     - 2.818
     - 2.598
     - 2.486
   * - 3
     - 2.955
     - 2.860
     - 2.603
     - 2.486
   * - 4
     - 2.969
     - 2.760
     - 2.620
     - 2.486
   * - 5
     - 2.938
     - 2.731
     - 2.746
     - 2.486
   * - 6
     - 2.900
     - 2.753
     - 2.724
     - 2.488
   * - 7
     - 2.903
     - 2.724
     - 2.659
     - 2.486
   * - 8
     - 3.036
     - 2.751
     - 2.638
     - 2.488
   * - 9
     - 2.936
     - 2.731
     - 2.616
     - 2.486
   * - 10
     - 2.952
     - 2.729
     - 2.677
     - 2.486

At 128 entries the worst figure is 2.746 at seed 5, 8.5% inside the
requirement, and a channel alone gives 2.486 to 2.488. At 120 entries the worst
is 2.860 at seed 3 (4.7% inside), which leaves less than the spread between
seeds.

Synthesis of the partition gives 101,073 cells and 16,428.1 um2 at 128 entries,
against 92,738 cells and 15,192.7 um2 at 112, so the partition stays below the
110,000 cells that sign-off fits on one level. On the outline fixed at RTL
freeze its utilization rises from 67.7% (release run R10) to 74.2% (trial R17,
``make targets``), above the 68% from which the outline was derived. Trial R17
routed it with no router violation, and the flow's final report reads SS setup
+20.5 ps and hold +30.6 ps at SS and +15.3 ps at FF. Each of the top's four
ordered queues gains 16 places, which takes its ``core_clk`` scan flops from
31,824 to 34,449, more than 16 chains of 2,000. The top therefore has 18 chains
of its own (Test, below).

Receive latency
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - falling-edge capture, retime, gearbox, descrambler, elastic buffer
       write (about five lane cycles)
     - 8
   * - write pointer synchronizer
     - 3
   * - deskew read
     - 1
   * - frame assembly
     - 1
   * - CRC and SEC-DED, in parallel
     - 2
   * - fill register
     - 1
   * - partition boundary register at the top
     - 1
   * - staging pin register beside the macros
     - 1
   * - staging write
     - 1
   * - total, against 24
     - 19

Queue, credits and nodes
~~~~~~~~~~~~~~~~~~~~~~~~

The ordered queue of a channel has ``PENDING_ENTRIES + 8`` places. Every
issued fetch of a new entry holds one place until its fill leaves the queue,
so a fill never finds the queue full, and the eight further places let joins
flow while every entry is in flight. The 256 waiter nodes bound the closed runs
waiting for their fills. A walk takes one cycle per packet and one waiter SRAM
read per closed run. Runs of equal keys and traffic spread over the channels
keep one result per cycle. Two keys that alternate on one channel close a run
per packet, and that channel then carries at most one packet every two
cycles.

Drain and timeout defaults
~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest time from an issue to its response at the receive pins is the
transmit latency plus the round trip, about 190 ns (268 cycles). The default
``DRAIN_TIME`` of 1,024 cycles (726 ns) is above it with margin for the
far end's own queueing. The default ``TIMEOUT`` of 1,024 cycles is about
3.5 times the hold time of an entry.

Synchronizers
~~~~~~~~~~~~~

Every synchronizer has two flops in the receiving domain. The Gray pointers of
the elastic buffers and transmit FIFOs cross with every bit at most 500 ps from
its launch register to the first synchronizer flop, with a bit-to-bit spread
of at most 100 ps, so a pointer is never seen more than one step wrong.

In shift mode every register runs on scan_clk, so a path that crosses between
domains in functional mode is timed as one clock there, and the difference
between the trees becomes its hold. The scan_clk branches are balanced at SS,
but the core tree has more wire than the lane and transmit trees, so at FF the
core registers are clocked some 60 ps after the others (66 ps between a core
synchronizer and a transmit FIFO pointer in the shift-mode session of run R8).
Each crossing that
misses hold in shift mode therefore takes delay stages between its launch flop
and the first cell on the path, the same number for every bit of one
synchronizer, until SS and FF keep 15 ps on the placement estimate
(``flow/crossing_hold.tcl``). Functional mode checks no hold on these paths
and bounds them at 500 ps, which the stages stay within: in run R9 the
partition took 408 stages, the worst Gray bit reached 342.9 ps at SS and the
worst spread 98.3 ps (``gray_buses_ss`` of run R9), against 160.1 and 49.4 ps in
R8. The spread is the figure closest to its limit.

Floorplan
---------

The outline is a rectangle of about 2.2:1. The four partitions stand in a row
on the south edge, 12 um inside it, with 12 um channels between them. The band
below them holds the buffers of the lane ports (design review, row 19). The north
band holds the top logic and SRAMs. Each channel's two staging SRAMs and its
waiter SRAM sit directly above its partition, where its fills arrive. The
order-buffer banks and the result logic sit at the middle of the north edge,
under the north ports. A channel's lane ports lie on the south edge directly
below its partition's pins. Macros stay upright (R0 or MY) with their pins
facing the logic.

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power alone. Each partition's grid ends in M6 straps, which are its supply
pins. The top joins them through M7 and feeds its own M8 and M9 mesh, with
straps of 1.6 um every 10.8 um for each net, from a bump array on M9. The bumps
form a checkerboard of 9 rows of 21, with rows 35 um apart and bumps 32.4 um
apart along a row, alternating between VDD and VSS and centred on the die.
The 2.5% static drop is shared as 1.5% at the top and 1.0% inside a
partition, because the drops of the two levels add.

Utilization is the area of the standard cells, tap cells, SRAMs and partitions
placed in a level, over its core area. Fill and decap cells do not count. The
partitions start at 68% and the top at 62%.

The outline was first sized from synthesis and is recomputed from the routed
partition and the top's placed area (run R5, commit 9c4b9e6), then frozen at
RTL freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Area placed
     - Utilization
     - Core
     - Outline
   * - ``adj_channel``
     - 18,786 um2 of cells and taps, routed
     - 68%
     - 27,626 um2, 166.2 x 166.2 um
     - 168.4 x 168.4 um
   * - ``rhodora_adj``
     - 18,928 um2 of cells, 16,131 um2 of SRAMs and taps, four partitions of
       28,350 um2
     - 62%
     - 239,440 um2, 717.1 x 333.9 um
     - 719.3 x 336.0 um (2.14:1)

The top's core width is set by the row of partitions (two insets of 4.32 um,
four partitions of 168.4 um and three channels of 11.66 um), and its height by
the area. R5 itself was built on the outline sized at the tree
(166.8 x 166.9 um and 713.2 x 322.9 um), where the partition reached 69.3% and
the top 65.9%. Runs R7 and R8 are built on the fixed outline, where the
partition reaches 67.0% and the top 63.7% (R8, ``make targets``).

Clock tree targets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
   * - ``core_clk``, pin to every flop and macro, partitions included
     - at most 640 ps
     - at most 120 ps across the hierarchy, 60 ps in a partition
   * - lane and transmit clocks, from the partition pin
     - at most 380 ps
     - at most 60 ps

Partition port budgets
----------------------

The boundary between the top and each partition is registered on both
sides. Each core-side port of the partition has an external delay, its budget
for the top's side of the path, counted from the partition's mean
``core_clk`` arrival (``core_side_budgets`` in the partition's constraints).
Up to run R8 every port had 60% of the cycle (426 ps). The budgets are now
the top's side as measured across the hierarchy on the routed layouts of trial
R9a at SS (``make partition_budgets``: for an input, the latest arrival at the
partition's first cell less the instance's mean ``core_clk`` arrival; for an
output, that mean plus the period less the setup uncertainty less the
required time at the partition's last cell; the worst bit of the four
instances, with the whole wire between the levels counted as the top's), plus
25 ps, rounded up to 5 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
   * - inputs ``free_place``, ``free_valid``, ``free_node``
     - 175, 190, 215
   * - inputs ``cfg_valid``, ``cfg_write``, ``req_valid``, ``req_slot``, ``cfg_addr``, ``cfg_wdata``, ``req_key``
     - 330, 340, 350, 350, 350, 370, 375
   * - outputs ``join_valid``, ``fill_head_valid``, ``join_length``, ``join_next_valid``, ``fill_valid``, ``join_first``, ``fill_first``, ``join_node``, ``fill_head``, ``join_next``
     - 320, 330, 335, 335, 340, 350, 350, 355, 355, 370
   * - outputs ``fill_failed``, ``fill_length``, ``fill_data``, ``join_hit``, ``cfg_done``, ``cfg_rdata``, ``req_ready``
     - 390, 390, 425, 450, 485, 540, 545

The inputs had 78 to 276 ps more under 60% than the top uses, and the outputs
``req_ready``, ``cfg_done`` and ``cfg_rdata`` up to 110 ps less. ``cfg_rdata``
keeps 5 ps over its measured 535.4 ps, because with 25 ps its registers,
clocked some 25 ps after the partition's reference, missed by 18.5 ps.

The top's own timing cannot see these sides. It meets each whole path against
the partition's timing view, in which a registered port leaves the top most
of the cycle, and in run R10 its side exceeded seven of the budgets, by up to
71.5 ps (``free_valid``), while flat timing met every path across the
boundary. The top is therefore held to the budgets after routing
(``flow/budget_swap.tcl``). Its side of each bit is counted as the target
counts it, from the instance's clock pin plus the partition's mean insertion
(334.9 ps at SS on the partition with 128 entries of trial R17, and 319.0 ps
on the partition of R10; ``make partition_budgets`` reports it, and it must
be measured again when the partition or the top's tree changes: it reads
340.6 to 341.5 ps in release run R19, where the top's clock mux takes one
leaf). Where a side comes within
10 ps of its budget, the cells on that bit's worst path take the SLVT or LVT
flavour, and then the next drive strength, while hold keeps its margin in
both modes. On trial R15 every budget is met, with 1.0 ps to spare at
``req_ready``, on trial R17 with 9.8 ps, and in release run R19 with 0.1 ps,
again at ``req_ready``.

Flat timing counts the top's input budgets from the mean clock arrival over
every register of the block. With 128 entries the partitions' registers put
that mean some 25 ps after the top's own, which the top's view uses. The
top's setup repairs therefore count the input budgets of the lookup, confirm
and ``result_ready`` ports 25 ps later. In release run R19 flat SS setup is
still -4.3 ps at 6 endpoints (trial R17: -9.3 ps at 15), where hold buffers
stay that shift-mode hold at FF needs, because the functional inputs are timed
from 0 ps after the scan clock's mean arrival. Deriving the budgets
again from the top's sides instead (trial R13) rebuilt the partition and with
it the top, whose closure then moved by some 20 ps elsewhere.

Test
----

Scan chains stay within one clock domain and hold at most 2,000 flops each.
Synchronizer and reset-synchronizer flops stay out of the chains. The
partition has 16 chains (0 to 10 on ``core_clk``, 11 to 14 on the lane clocks,
15 on ``tx_clk``). The top has 18 chains of its own and passes each
partition's chains to its own ports. Clock gates are ASAP7 ICG cells behind a
wrapper, with their test enable driven by ``scan_en``.
