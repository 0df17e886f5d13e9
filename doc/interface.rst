Rhodora-ADJ interface
=====================

Rhodora-ADJ (``rhodora_adj``) takes early lookup keys from the slice parser,
fetches each key's 128-bit adjacency from one of four external memory channels,
and returns the adjacencies in packet order once the main pipeline has confirmed
each packet. This document gives what is seen at the ports of both levels and at
the registers, and the outcome wherever requests meet on one address or
resource. The channel partition ``adj_channel`` is placed four times
(``u_channel0`` to ``u_channel3``). Its ports are given in the last part, because
the top is its only user.

Times are in core cycles (709 ps) unless stated otherwise.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.41 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, asserted low, released through a reset synchronizer
   * - ``lookup_valid``
     - in
     - 1
     - core
     - a lookup word is offered
   * - ``lookup_cfg``
     - in
     - 1
     - core
     - the word is a configuration word, not a key
   * - ``lookup_data``
     - in
     - 64
     - core
     - key, or configuration word
   * - ``lookup_ready``
     - out
     - 1
     - core
     - the word offered in this cycle is taken
   * - ``confirm_valid``
     - in
     - 1
     - core
     - a decision word is offered (no ready)
   * - ``confirm_data``
     - in
     - 48
     - core
     - decision word
   * - ``result_valid``
     - out
     - 1
     - core
     - a result is offered
   * - ``result_data``
     - out
     - 128
     - core
     - adjacency, or register read data in bits 31 to 0
   * - ``result_seq``
     - out
     - 16
     - core
     - sequence number of the packet
   * - ``result_ready``
     - in
     - 1
     - core
     - the result offered in this cycle is taken
   * - ``ch<C>_rx_clk<L>``
     - in
     - 1
     - 
     - recovered clock of lane L of channel C, 879 MHz +/-200 ppm
   * - ``ch<C>_rx_rst_n<L>``
     - in
     - 1
     - async
     - lane reset, asserted low
   * - ``ch<C>_rx_data<L>``
     - in
     - 32
     - lane, falling edge
     - PHY receive word, bit 0 first on the wire
   * - ``ch<C>_tx_clk``
     - in
     - 1
     - 
     - transmit clock of channel C, 879 MHz
   * - ``ch<C>_tx_rst_n``
     - in
     - 1
     - async
     - transmit reset, asserted low
   * - ``ch<C>_tx_data<L>``
     - out
     - 32
     - transmit
     - PHY transmit word, bit 0 first on the wire
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 200 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every clock root
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 82
     - scan
     - chains 0 to 17 are the top's own, chain 18 + 16C + k is chain k of
       channel C

Every valid/ready transfer happens in a cycle in which both are 1. A valid, once
raised, must stay raised with its data unchanged until the transfer. No port
accepts a transfer while the logic behind it is in reset: ``lookup_ready`` and
``result_valid`` are 0 while ``core_rst_n`` is asserted and until the drain time
after its release has expired.

Lookup interface
----------------

Every word taken on the lookup interface gets the next sequence number, starting
at 0 after a core reset and wrapping at 2^16. Its slot is the low ten bits of the
sequence number, so at most 1,024 words are in flight. A word leaves the window
when it retires at the result interface.

A key word (``lookup_cfg`` = 0) carries a 64-bit key in ``lookup_data``. The key
is sent to channel ``C`` given by the hash below. A configuration word
(``lookup_cfg`` = 1) has this format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 for a write, 0 for a read
   * - 62 to 48
     - reserved, ignored
   * - 47 to 32
     - register address
   * - 31 to 0
     - write data (ignored for a read)

``lookup_ready`` is a registered output. A word can wait inside the block for any
of these, with later words held behind it: the window holds 1,024 words; the
key's channel has no staging credit or does not accept keys (drain, no free
CAM entry, no queue place, no waiter node); an earlier configuration access
has not completed. Up to three words wait inside the block in this way. A
link hold does not stop keys, only issues.

Channel hash
~~~~~~~~~~~~

With ``x = lookup_data[63:32] ^ lookup_data[31:0] ^ HASH_SEED``,
``C[0]`` is the XOR of the even bits of ``x`` and ``C[1]`` the XOR of its odd
bits.

Confirm interface
-----------------

A decision word is taken in every cycle in which ``confirm_valid`` is 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47 to 17
     - reserved, must be 0
   * - 16
     - 1 confirms the packet, 0 cancels it
   * - 15 to 0
     - sequence number of the packet

A decision may be sent only after its key's lookup transfer, in any later cycle
(the same cycle as the transfer is too early). A decision is counted in
``PROTOCOL_ERRORS`` and otherwise ignored when a reserved bit is set, when its
sequence number is outside the in-flight window (all 16 bits are compared), when
the packet already has a decision, or when the packet is a configuration word.

Result interface
----------------

Words retire in sequence order. A key packet retires once it has a decision and
its fetch has completed:

- confirmed, fetch complete with data: a result ``{adjacency, seq}``;
- confirmed, fetch failed: no result, counted in ``FAILED_RESULTS``;
- cancelled: no result.

A configuration read retires as a result with the read data in
``result_data[31:0]`` and zero in the other bits. A configuration write retires
with no result. When results are ready, one is offered every cycle in which
``result_ready`` is 1.

Register map
------------

Addresses are 16-bit word addresses. Address bit 10 selects a channel, and bits
9 and 8 then give the channel number. Bits 15 to 11 are 0 in every used
address. A read of an unused address returns 0, and
a write to it is ignored. Counters are 32 bits wide, saturate, and are cleared by
a write of any value. An event in the cycle of the clearing write is not
counted.

Top registers (bit 10 = 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x52414A01
     - block identifier and version
   * - 0x001
     - ``HASH_SEED``
     - RW
     - 0
     - seed of the channel hash; written only while no key is in flight
   * - 0x002
     - ``PROTOCOL_ERRORS``
     - counter
     - 0
     - decision words ignored
   * - 0x003
     - ``FAILED_RESULTS``
     - counter
     - 0
     - confirmed packets retired without a result
   * - 0x004
     - ``IN_FLIGHT``
     - RO
     - 0
     - words in the window (bits 10 to 0)

Channel registers (address ``0x400 + 0x100 * C + offset``):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``TIMEOUT``
     - RW
     - 1024
     - cycles from an entry's allocation or latest issue to its reissue
       when no response has arrived (bits 15 to 0, at least 64; smaller
       values are not supported). The retry timer marks the entry for
       reissue at least ``TIMEOUT`` and at most ``TIMEOUT + TIMEOUT/8 +
       2 x PENDING_ENTRIES`` cycles after it, link holds not counted, and
       the request then waits its turn to issue
   * - 0x01
     - ``MAX_REISSUES``
     - RW
     - 4
     - reissues before a fetch fails (bits 3 to 0)
   * - 0x02
     - ``DRAIN_TIME``
     - RW
     - 1024
     - cycles after a core reset before the channel issues or accepts frames
       (bits 19 to 0); the reset value is the one used
   * - 0x03
     - ``REALIGN_LIMIT``
     - RW
     - 32768
     - cycles that a link hold may freeze the retry timers (bits 23 to 0)
   * - 0x04
     - ``LINK_STATUS``
     - RO
     - 0
     - bits 3 to 0 block lock of lanes 0 to 3, bit 4 lanes deskewed, bit 5
       transmit running, bit 6 draining, bit 7 link hold, bits 11 to 8 lane
       in reset
   * - 0x05
     - ``CRC_ERRORS``
     - counter
     - 0
     - frames dropped for CRC or header (frames dropped while draining
       are not counted)
   * - 0x06
     - ``CORRECTED``
     - counter
     - 0
     - words with one bit corrected, check bits included
   * - 0x07
     - ``UNCORRECTABLE``
     - counter
     - 0
     - words with an uncorrectable error under a good CRC
   * - 0x08
     - ``STALE_RESPONSES``
     - counter
     - 0
     - responses dropped for their tag
   * - 0x09
     - ``TIMEOUTS``
     - counter
     - 0
     - reissues by the retry timer
   * - 0x0A
     - ``FAILED_FETCHES``
     - counter
     - 0
     - fetches completed as failed
   * - 0x10 + L
     - ``LANE_CONTROL<L>``
     - RW
     - 0
     - lane L: bit 0 inverts every received bit, bit 1 bypasses the
       descrambler. With bit 1 set, block lock after a lane reset or a loss
       of lock is not assured
   * - 0x14 + L
     - ``LANE_ERRORS<L>``
     - counter
     - 0
     - lane L: times block lock was lost

``LANE_CONTROL<L>`` is held in the lane's clock domain and has a copy in the
core. A write updates the copy and is passed to the lane by a handshake. A read
returns the copy.
When a lane reset or a core reset ends, the lane loads the copy. A core reset
clears the copy, and it reaches the lane register through the lane's reset
synchronizer, so the two agree after every reset.

``LINK_STATUS`` bit 5 (transmit running) is 0 during a core or transmit reset
and rises once the first marker after the release and the idle block time
after it have been sent, about 1,700 cycles after the release.

A configuration access completes before the next one starts. A read sees every
earlier write.

Link formats
------------

Each lane carries 66-bit blocks over the PHY's 32-bit words, bit 0 of a word
first. A block is two sync bits followed by a 64-bit payload, payload bit 0
first. The sync bits are 0 then 1 for a data block and 1 then 0 for a control
block. Block lock is reached after 64 consecutive blocks with valid sync bits.
While the lane hunts, every invalid sync header slips the block boundary by one
bit. A locked lane counts invalid sync headers in fixed windows of 64 blocks
and loses lock at 16 in one window. A block with invalid sync bits seen while
locked takes the kind that its payload shows, so the frame grid does not move:
a marker or a skip by its raw payload, an idle by its descrambled payload, and
a data block otherwise.

.. list-table::
   :header-rows: 1

   * - Block
     - Sync
     - Payload (bit 63 to 0)
     - Scrambled
   * - data
     - 01
     - 64 bits of a request or frame
     - yes
   * - idle
     - 10
     - 0x00000000_0000001E
     - yes
   * - alignment marker
     - 10
     - 0xA5C30F96_5A3C, lane number (8 bits), 0x4B
     - no
   * - skip
     - 10
     - 0x3C3C3C3C_3C3C3C55
     - no

The scrambler is self-synchronous with the polynomial x^58 + x^39 + 1:
``s[i] = d[i] ^ s[i-39] ^ s[i-58]`` over the payload bits in wire order. It runs
over data and idle blocks only. Markers and skips pass it unchanged and do not
advance it, and they are recognised by their raw payload. A control block whose
descrambled payload is not an idle is treated as an idle and counted as nothing.

Every lane sends an alignment marker in the same block time once every 4,096
block times. After a core or transmit reset the transmitter sends 512 block
times of idles, then a marker, then one block time of idles before any
request. The idles let a far end regain block lock before the marker, and the
marker interval counts from this marker. The transmitter sends no skip
blocks. Skip blocks are sent only directly after a marker, on any lane, in any
number. The receiving lane deletes them. The lanes form one stream of 64-bit
words: in each block time, lane 0 carries the first word and lane 3 the last.
Idle words are dropped from the stream. A request or frame never spans a
marker, and the frame grid restarts after each marker.

A request fills lanes 0 and 1, or lanes 2 and 3, of one block time, and the
other lane pair can carry idles. The transmitter puts requests on the two lane
pairs in turn and sends each as soon as its pair has a free block time, so
requests can reach the far end in another order than the order of issue. The
far end must answer each request by its tag alone.

Request (transmit, two stream words, the first carries bits 127 to 64):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127 to 120
     - header 0xA1
   * - 119 to 104
     - tag: generation (bits 119 to 111) and entry (bits 110 to 104)
   * - 103 to 40
     - key
   * - 39 to 32
     - 0
   * - 31 to 0
     - CRC-32 of bits 127 to 32

Response frame (receive, three stream words, the first carries bits 191 to 128):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 191 to 185
     - header 0x51
   * - 184 to 169
     - tag as sent in the request
   * - 168 to 32
     - 137-bit SEC-DED codeword of the 128-bit adjacency
   * - 31 to 0
     - CRC-32 of bits 191 to 32

The CRC uses the polynomial 0x04C11DB7, starts from 0xFFFFFFFF, takes the
covered bits from the highest down, and is sent without reflection or final
inversion. The codeword ``w[136:0]`` is an extended Hamming code: positions 1
to 136 hold check bit ``k`` at position ``2^k`` (k = 0 to 7) and the data bits
in ascending order at the other positions (data bit 0 at position 3). Check bit
``k`` makes the XOR of every position with bit ``k`` of its index set even.
``w[0]`` makes the XOR of the whole codeword even. A single flipped bit is
corrected. Two flipped bits are uncorrectable, and so is any error whose
syndrome names no position of the codeword.

A response is taken only when its CRC is good, its header is 0x51, its entry is
below ``PENDING_ENTRIES`` and its generation equals the generation of the
entry's latest issue. A good frame with an uncorrectable word reissues the fetch
at once, as long as reissues remain.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - equal keys in consecutive cycles
     - the second joins the first one's fetch. If its slot follows the open
       run, the run grows. Otherwise the open run is closed into a waiter
       node and a new run starts
   * - a key meets the response that frees its entry, in the same cycle
     - the key joins that response, and the fill carries the entry's runs
       after the join
   * - a key arrives one cycle after that response
     - it misses and allocates a new fetch
   * - a decision meets the fill of its packet's fetch
     - the order is free. The packet retires once it has both
   * - a decision before the lookup transfer of its packet
     - not allowed. If sent, its sequence number is outside the window,
       and the word is counted as a protocol error and ignored
   * - a fill meets a key lookup on the same entry
     - as the second row
   * - a join and a fill of one channel in the same cycle
     - the join is queued first
   * - two walks on one order-buffer bank
     - the walks take turns one write a cycle. The order between channels is
       free
   * - a reissue meets a late response to the earlier issue
     - the late response has the earlier generation and is dropped and
       counted in ``STALE_RESPONSES``
   * - a configuration read and earlier traffic
     - the read result leaves in sequence order, after every earlier result
   * - a cancelled fetch whose packets are all cancelled
     - the walk marks the newest packet dropped, and the staging slot is
       freed at the end of the walk

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - clears all core state at both levels and every lane and transmit
       domain, register copies included. Words in flight are lost. After
       release, each channel issues nothing and drops every received frame for
       ``DRAIN_TIME`` cycles, and ``lookup_ready`` stays 0 until every
       channel has drained
   * - ``ch<C>_rx_rst_n<L>``
     - clears lane L of channel C and empties its elastic buffer on both
       sides. The channel takes no frames until the four lanes are locked and
       deskewed again. Fetches wait (link hold), then are reissued by their
       timers
   * - ``ch<C>_tx_rst_n``
     - empties the four transmit FIFOs of channel C on both sides. The channel
       issues nothing until the transmit side runs again, after the first
       marker and its idle (link hold). Lost requests are reissued by their
       timers

A link hold (transmit not running or lanes not deskewed, after the drain time)
stops new issues and freezes every retry timer and reissue count. The freeze
lasts at most ``REALIGN_LIMIT`` cycles in a row. After that the timers run and
fetches can fail, while issues stay stopped and ``LINK_STATUS`` bit 7 stays 1
until the link is back.
A lane or transmit reset reaches the core through a reset synchronizer followed
by two synchronizer flops, so both of its edges are synchronous to
``core_clk``. Each reset must be held for at least two cycles of every clock
that it reaches.

Channel partition ports
-----------------------

``adj_channel`` has the same lane, transmit and test ports without the
``ch<C>_`` prefix (16 scan chains: 0 to 10 ``core_clk``, 11 to 14 lanes 0 to 3,
15 ``tx_clk``), and these core-side ports. Every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - a key is offered
   * - ``req_key``
     - in
     - 64
     - key
   * - ``req_slot``
     - in
     - 10
     - its slot
   * - ``req_ready``
     - out
     - 1
     - the key offered in this cycle is taken
   * - ``join_hit``
     - out
     - 1
     - a key taken earlier hit an entry (one pulse a hit)
   * - ``join_valid``
     - out
     - 1
     - a run was closed into a waiter node
   * - ``join_node``
     - out
     - 8
     - the node
   * - ``join_first``, ``join_length``
     - out
     - 10, 10
     - the run: first slot, and packets minus one
   * - ``join_next``, ``join_next_valid``
     - out
     - 8, 1
     - the node of the next older closed run, if any
   * - ``fill_valid``
     - out
     - 1
     - a fetch completed
   * - ``fill_failed``
     - out
     - 1
     - it failed, and ``fill_data`` is meaningless
   * - ``fill_first``, ``fill_length``
     - out
     - 10, 10
     - the open run: first slot, and packets minus one
   * - ``fill_head``, ``fill_head_valid``
     - out
     - 8, 1
     - the newest closed run, if any
   * - ``fill_data``
     - out
     - 128
     - the corrected adjacency
   * - ``free_valid``, ``free_node``
     - in
     - 1, 8
     - a waiter node is returned
   * - ``free_place``
     - in
     - 1
     - a place of the join and fill queue is freed
   * - ``cfg_valid``
     - in
     - 1
     - one cycle: a register access starts. Accesses are served during the
       drain too
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 8, 32
     - access kind, register offset, write data
   * - ``cfg_done``, ``cfg_rdata``
     - out
     - 1, 32
     - one cycle: the access completed, with the read data

The partition keeps a count of the places of the top's queue
(``PENDING_ENTRIES + 8``). It takes one place for each fetch it issues for a newly
allocated entry, and one for each closed run, and it takes a key only while a
place, a free waiter node and a free entry are available for it. The top
returns a place with ``free_place`` when it removes a join record or a fill
from the queue. The partition registers ``free_valid``, ``free_node`` and
``free_place`` at its pins, so a returned node or place counts from the second
cycle after its return. A fill is never held back. ``join_hit`` is raised for every key
that hits, whether or not it closes a run, and the top returns that packet's
staging credit.

A fill's runs list the fetch's packets: the open run, then the closed runs from
``fill_head`` following ``next`` through the waiter list. A join record for a
node is always sent before the fill or the join record that names it.
