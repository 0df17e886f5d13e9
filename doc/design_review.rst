Rhodora-ADJ design review
=========================

The plan of Rhodora-ADJ was reviewed before design work by reviewers who had
no part in it and read only the requirements and the plan. Each finding below
comes with a case that fails under the plan as it stood, and the plan was
changed as its fix says. Rows 14 to 18 are cases settled while the
specification was written, with the failing case that each rule prevents.
The fixes stand in the Rhodora-ADJ specification and the Rhodora-ADJ
interface. A row stays open until the test or run named for it exists and
passes. Later changes to the architecture are reviewed the same way.

Model runs are those of ``make model``, described in the Rhodora-ADJ protocol
models. Bench tests are tests of the top-level testbench, selected with
``+test=NAME``. A bench test marked "passing" passed in the run of the
testbench at commit 74284f8 (seed 1) on the RTL of that commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - 1
     - A response frame ends in the middle of a block time and idle words
       fill the other lanes. If idles are deleted lane by lane, lanes 2 and 3
       run one word ahead, and every later frame fails its CRC until the next
       marker.
     - high
     - Lanes carry 66-bit blocks. Only skip blocks, which follow a marker,
       are deleted lane by lane. Idle blocks pass deskew and are dropped on
       the frame grid.
     - Bench test ``deskew``: isolated responses with odd frame counts and
       idle gaps at zero skew, skips with the lanes at +200 and -200 ppm.
       Passing.
   * - 2
     - A key misses and its packet is cancelled before the fill. The walk
       marks it last reader, drops the fetch and frees the slot, and the
       packet frees the slot again when it retires. A second fill then
       overwrites a confirmed packet's word.
     - high
     - The newest packet's entry is written last, as last reader or as
       dropped, never both. A dropped fetch frees its slot at the end of its
       walk, and a dropped entry frees nothing.
     - Model runs ``message-collide`` and ``pipeline``, passing.
       Counterexample 1 (``message-fault-1``). Bench test ``merge`` (cancel cases):
       a cancelled miss followed by confirmed fills on the same channel.
       Passing.
   * - 3
     - A key hits an entry in the cycle in which the entry's response frees
       it. The fill carries the entry's old runs, so the new packet's entry is
       never written and retirement stops.
     - high
     - The key joins that response, and the fill carries the entry's runs
       after the hit.
     - Model run ``pipeline``, passing. Counterexample 2
       (``pipeline-fault-1``). Bench test ``merge``: one key every cycle
       across its own responses. Passing.
   * - 4
     - A join record waits for the waiter SRAM while a walk runs, and the fill
       of the same entry overtakes it. The walk reads the head node before its
       record is written and follows a stale pointer.
     - high
     - A channel's join records and fills pass through one ordered queue, and
       a join record and a fill of the same cycle are queued join first.
     - Model run ``pipeline``, passing. Counterexample 3
       (``pipeline-fault-2``). Bench test ``merge``: keys joining an entry
       while its channel walks a long list. Passing.
   * - 5
     - A list of 240 packets is walked while other fetches of the channel
       complete every three cycles. Their fills find no place in the queue,
       and a fill cannot be held back, so one is lost and retirement stops.
     - medium
     - The partition takes a queue place for each fetch it issues for a new
       entry and for each closed run, and takes a key only while a place is
       free, so a fill always has its place.
     - Model run ``message-collide``, passing. Counterexample 4
       (``message-fault-6``). Bench test ``merge`` with the partition's
       queue-place assertions: a long list walked while other fills arrive.
       Passing.
   * - 6
     - A core reset clears the generations while responses are in flight.
       The first key after release takes entry 0 with the first generation,
       and an old response with the same tag is delivered as its data.
     - high
     - After a core reset each channel issues nothing and drops every frame
       for ``DRAIN_TIME`` cycles, longer than any response in flight, and
       ``lookup_ready`` stays 0 until then.
     - Model run ``message-reset``, passing. Counterexample 5
       (``message-fault-2``). Bench test ``core_reset``: old responses
       arriving during the drain, and an access in the first cycle after
       release. Passing.
   * - 7
     - A memory word with two flipped bits under a good CRC is reissued
       forever, or a lane never realigns. Its packets never get their
       entries, and the slice stops within 1,024 keys.
     - high
     - An uncorrectable word is reissued at once. After ``MAX_REISSUES`` the
       fetch fails, and its confirmed packets retire without a result and are
       counted in ``FAILED_RESULTS``.
     - Model run ``message-failing``, passing. Counterexample 6
       (``message-fault-3``). Bench tests ``errors`` and ``link_resets``, with
       traffic on the other channels still retiring. Passing.
   * - 8
     - A lane is held in reset because its PHY has not locked. A register
       read of that lane waits for a handshake that never comes, and
       retirement stops behind it.
     - medium
     - Lane registers have a copy in the core. While the lane is in reset the
       core answers from the copy and keeps writes there, and the lane loads
       the copy when its reset ends.
     - Bench test ``config``: write and read of ``LANE_CONTROL`` with its
       lane held in reset, and a read after release. Bench test
       ``link_resets``: an access in the first cycle after release. Passing.
   * - 9
     - The CAM loop takes about 854 ps in RVT at SS (key register, broadcast,
       compare, 64-bit reduction, miss tree for 96 entries, fan-out), 897 ps
       with OCV, against 689 ps.
     - high
     - The key is written into the precomputed free entry every cycle, and
       only the valid bits, run fields and free pointer wait for the compare.
       The compare and reduction may use SLVT, and the CAM is placed as one
       region.
     - Placed timing of ``adj_channel`` at SS with OCV and uncertainty, with
       the CAM path and the SLVT share reported. Run R3 placed the partition
       at 104 entries with a core WNS of -12.9 ps and 7.8% SLVT cells.
       The sign-off run of the routed partition in run R5 meets functional
       setup and hold at SS, TT and FF, with 11.3% SLVT cells. Closed.
   * - 10
     - Each packet costs its channel's single-port waiter SRAM a write at the
       join and a read at the walk, so equal keys back to back on one channel
       give half a result per cycle and need more nodes than the pool has.
     - high
     - Packets are recorded as runs of consecutive slots, with the open run
       in the CAM entry and a record written only when a run closes. Two keys
       that alternate on one channel still give one packet every two cycles,
       as the specification states.
     - Bench test ``workload`` with runs of equal keys, printing
       ``result_interval_cycles``. It measured 1.002 cycles per result until
       the result scan got its eighth token (commit a9ad509), and 1.000 since.
       Closed.
   * - 11
     - Receive data is valid from 400 ps after one lane clock edge to 50 ps
       after the next. A rising-edge register must be clocked within about
       42 ps of the pin, but the clock mux and one buffer take 91 ps at SS,
       so every receive input fails hold.
     - medium
     - The receive register captures on the falling edge and is retimed to
       the rising edge, which holds for any lane insertion from 0 to about
       600 ps.
     - Setup and hold of ``rx_data*`` at SS and FF in the sign-off of
       ``adj_channel``, and the lane insertion report. Both passed in run R5
       (functional slack at every corner, lane insertion at most 261.7 ps).
       Closed.
   * - 12
     - The storage of a partition alone needs about 10,400 scan flops. The
       first partition size in the plan would have been 78 to 87% full
       instead of 68%.
     - medium
     - A partition is planned at 14,000 um2 and the outline at about
       520 x 236 um, both recomputed from the first synthesis.
     - First synthesis area of each level and placed utilization, recorded
       in the run table. Run R3: the partition is 162 x 162 um at 70.2%
       placed and the top 694.7 x 317.0 um at 63.2%. Closed.
   * - 13
     - The size check allows 130,000 cells in a partition, but sign-off fits
       about 110,000 synthesized cells in one level on this machine. A
       partition between the two passes the check and cannot be signed off.
     - medium
     - No change to the ceiling, which belongs to the size check. A level
       that synthesizes above 110,000 cells is fixed at once.
     - First synthesis cell count of each level against 110,000. The
       partition synthesizes to 97,933 cells (run R2) and the top to 81,400
       (commit 38605ea). Closed.
   * - 14
     - A lane or transmit reset is released asynchronously to the core. Core
       flops that see it, such as the link hold and the deskew control, leave
       reset in different cycles, and part of the channel acts on a lane that
       the rest still holds in reset.
     - high
     - A lane or transmit reset reaches core logic through a reset
       synchronizer followed by two synchronizer flops, so both of its edges
       are synchronous to ``core_clk``.
     - Clock-domain crossing check in the sign-off of ``adj_channel``. Bench
       tests ``link_resets`` and ``transmit_reset_traffic``: each reset alone
       in mid-traffic, on channel 0 too, and an access in the first cycle
       after it ends. Passing.
   * - 15
     - Lane alignment waits up to one marker interval (13,557 cycles), about
       13 default timeouts, so an ordinary lane reset makes every fetch in
       flight use up its reissues and fail. Holding the timers without a
       limit lets a lane that never realigns stop retirement. A fetch taken
       during a transmit reset that never ends has no issue for its timer to
       count from, and stops retirement even with the limit.
     - high
     - A link hold stops issues and frame intake, not keys, and freezes the
       retry timers and reissue counts for at most ``REALIGN_LIMIT`` cycles
       (32,768 by default, above two marker intervals). After that the
       timers run while issues stay stopped. A fetch's timer counts from its
       allocation, so a fetch that never issues still fails.
     - Model runs ``message-hold`` and ``message-failing``, passing.
       Counterexample 9 (``message-fault-7``). Bench test ``link_resets``, passing. A bench case with the transmit side held in reset past the
       limit and keys taken during the hold is open.
   * - 16
     - A fetch fails after one reissue, and its entry is taken again by a new
       miss. If the first issue after allocation keeps the entry's
       generation, the new request carries the tag of the failed fetch's
       reissue, whose late response is taken as the new fetch's data.
     - high
     - Each entry has a generation counter that survives the entry's release,
       advances at every issue, the first after allocation included, and is
       cleared only by a core reset. A response whose tag differs from the
       entry's latest issue is dropped and counted in ``STALE_RESPONSES``.
     - Model run ``message-link``, passing. Counterexample 7
       (``message-fault-4``). Bench test ``errors`` with late responses.
       Passing.
   * - 17
     - A decision word for a packet 1,024 sequence numbers away has the same
       slot. Compared on the slot alone, it decides the wrong packet, so a
       confirmed packet leaves no result or a cancelled one leaves a result.
     - high
     - A decision may be sent only after its key's lookup transfer. The
       confirm port compares all 16 bits with the window [head, next), and a
       word outside it, a second decision or a decision for a configuration
       word is counted in ``PROTOCOL_ERRORS`` and ignored.
     - Model run ``message-collide``, passing. Counterexample 8
       (``message-fault-5``). Bench test ``config``, which checks
       ``PROTOCOL_ERRORS``. Passing. A bench case with a word for the
       slot's next packet is open.
   * - 18
     - A core reset clears the core copy of ``LANE_CONTROL`` but not the
       lane's register. After the reset a read returns the lane's old value
       while the copy holds the reset value, and a later lane reset loads a
       value that the lane never had.
     - medium
     - The core reset reaches each lane's register logic through the lane's
       reset synchronizer, and the lane loads its copy when its reset ends,
       so the two agree after every reset.
     - Bench test ``config``: ``LANE_CONTROL`` written, then a core reset
       alone and a lane reset alone, with the register read after each.
       Passing.
   * - 19
     - Sign-off asks for a buffer at every top port that switches, and the
       lane ports run from the south edge straight into partition pins. With
       the partitions 4 um inside the south edge, their 1,385 port buffers
       share that band, the lane nets run sideways along it, and global
       routing ends with 10,258 gcells over capacity there.
     - medium
     - The partitions stand 12 um inside the south edge, so that each lane
       port's buffer sits in the band below its partition pin.
     - Floorplan check (12 um) and run R6: no gcell over capacity, no router
       violation, electrical passes at the top. Passing in the flow; the
       sign-off figure is in the run record of R6.
   * - 20
     - After a transmit or core reset the first marker leaves in the first
       block time. A far end that locks as the interface says needs 64 valid
       blocks first, misses it and aligns only at the next marker some 13,575
       core cycles later, while the link hold has already ended. Fetches in
       flight and those issued in the next 7,500 cycles or so fail (found in
       the review of the transmit path change, present before it too).
     - high
     - The transmit side sends 512 idle block times before its first marker
       after a reset, and ``tx_running`` rises only once that marker and an
       idle have left, through a two-flop synchronizer into the core clock
       (specification, Transmit start after a reset).
     - Bench test ``transmit_reset_traffic`` with the far end locking strictly:
       fails before the change (a confirmed packet lost its result), passes
       after it. ``link_resets`` checks that a marker follows the reset.
       Passing.
   * - 21
     - The integration notes described unscrambled idles and then a marker
       after a reset, and did not tell the far end that requests may arrive
       alone on lanes 0 and 1 or 2 and 3 and out of issue order.
     - low
     - The interface and the integration notes give the new start sequence,
       when ``LINK_STATUS`` bit 5 rises, and the request order on the link.
     - Documents only. No test reads them.
   * - 22
     - The transmit path change lets requests reach the far end out of issue
       order. The far end must accept requests in any order and on either
       lane pair, which the requirements do not ask of it.
     - medium
     - The testbench's far end answers strictly in arrival order with
       ``+far_in_order``. Against it the block met every check, with 18 to
       38 requests per far end arriving out of issue order at seeds 1 to 3.
     - Bench test ``ordered_far_end``, passing at seeds 1 to 3 and in the
       sign-off command's bench check (36 of 36, after release 1.2). The
       ``errors`` test fails against this far end, see row 30.
   * - 23
     - The response interval rests on few seeds with a thin margin.
     - medium
     - Over seeds 1 to 10 two seeds give 3.027 and 3.036 against 3.0 with
       112 entries. ``PENDING_ENTRIES`` is now 128 (specification, Pending
       entries at 128), which gives 2.598 to 2.746 over the same seeds.
     - Run record of the response interval over ten seeds, and the table of
       the specification. The sign-off command's goals check on the RTL at
       128 entries read 2.668 at seed 1 (trial R17, function checks only).
       Passing in that run. No full sign-off run has judged it yet.
   * - 24
     - With 128 entries each of the top's four ordered queues gains 16
       places, some 2,600 flops in all, and the top's ``core_clk`` flops no
       longer fit 16 chains of 2,000, so the scan stitch stops the top's flow
       (found in the review of the change to 128 entries).
     - high
     - The top has 18 chains of its own and 82 scan ports (specification,
       Test). The functional constraints count the chain clocks from the
       list of chains.
     - Trial R17: 18 chains of at most 1,914 flops, top routed to GDS with
       no router violation. The scan-shift simulation of its netlists is
       listed in the run record of R17.
   * - 25
     - Nothing checks that ``PENDING_ENTRIES`` fits the 7-bit entry field of
       the tag. At 128 the field is full, and a larger value would let two
       entries share a tag.
     - low
     - Open. The range of the plan ends at 128, and no check at elaboration
       stops a larger value.
     - None yet.
   * - 26
     - No test resets a clock domain while every entry of a channel is
       busy. A variant of the testbench that does, run in the review at
       seeds 1 to 3, passed, and is not kept in the repository.
     - medium
     - A lane reset and a transmit reset each while every entry of one
       channel is in flight, then a core reset with all 512 entries in
       flight. The timers stand still under the link hold, every lost
       request or response is reissued once, and the drain leaves nothing.
     - Bench test ``busy_resets``, passing at seeds 1 to 3 and in the
       sign-off command's bench check (after release 1.2). Its lane and
       transmit resets are on channels 2 and 1, while the partition's
       mutants are placed in channel 0.
   * - 27
     - A stale response to an entry that is still in flight delays that
       entry's timeout by up to one scan of the table (128 cycles), because
       the retry timer drops its scan stage for any response to the entry.
       The interface states no tolerance on the time of a reissue.
     - low
     - Open. The delay stays within one scan, and a reissue is never lost.
     - None yet.
   * - 28
     - At 128 entries every tag names an entry, so the logic that judged
       responses for entries beyond the table is constant, and mutants there
       cannot be caught.
     - low
     - None needed. The far end of the testbench now sends its stray
       responses with a wrong generation instead (``errors`` with
       ``+check_fault``).
     - The testbench's fault run still fails on the timeout race check as it
       must (trial R17).
   * - 29
     - The specification does not say where the drain after a core reset
       judges a frame as received. The block judges it where the frame
       reaches the pending table, some 25 core cycles after the lane pins
       (seen in a probe of ``busy_resets``), so a response that leaves the far
       end shortly before the drain ends is counted stale.
     - low
     - Open. The drain is far longer than any response time, so only
       responses held back until its last cycles can meet it.
     - ``core_reset`` and ``busy_resets`` send the responses of lost fetches
       no later than 100 cycles before the drain ends.
   * - 30
     - The ``errors`` test fails against a far end that answers in arrival
       order: its late responses hold back every later one, and on channel
       3, which allows one reissue, a confirmed packet loses its result
       (``confirmed seq 28 ... lost its result``). The block fails the fetch
       as the specification says. The test's model expects the data,
       because it was written for a far end whose responses overtake.
     - low
     - Open. ``errors`` runs with the far end that lets responses
       overtake.
     - None yet.
