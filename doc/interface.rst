Interface of the Celesta-DDE engine
===================================

The engine takes a byte stream on an AXI4-Stream port, finds anchors in it, and
returns one result for every anchor that it issues, in anchor order, on the
match stream. Misses are also sent as flits to the DRAM-resident index.
Configuration and counters are reached over the register ring. This document
gives what is seen at the ports of ``dde_top`` and of the partition
``dde_bank``, fully enough to verify the engine from them.

All core ports are synchronous to the rising edge of ``clk``. The ring ports are
synchronous to ``ring_clk``, which is asynchronous to ``clk``. ``ring_clk`` may
run at any period of 10 ns or longer and ``clk`` at 941 ps or longer, at any
ratio and phase. ``ring_clk`` may stop while no frame is on the ring. Both
resets are active low and are sampled by synchronizers inside the engine.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 941 ps
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, active low
   * - ``s_axis_tdata[127:0]``
     - in
     - ``clk``
     - Ingress bytes, byte 0 of the beat in bits [7:0] and first in stream order
   * - ``s_axis_tkeep[15:0]``
     - in
     - ``clk``
     - Valid bytes, read on TLAST beats only
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - Last beat of a frame
   * - ``s_axis_tuser[7:0]``
     - in
     - ``clk``
     - Stream ID
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - Beat valid
   * - ``s_axis_tready``
     - out
     - ``clk``
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``match_data[95:0]``
     - out
     - ``clk``
     - Two result slots, slot 0 in bits [47:0]
   * - ``match_valid``
     - out
     - ``clk``
     - Match beat valid
   * - ``match_ready``
     - in
     - ``clk``
     - Match beat taken when high with ``match_valid``
   * - ``dix_data[63:0]``
     - out
     - ``clk``
     - Miss flit
   * - ``dix_valid``
     - out
     - ``clk``
     - One flit sent in this cycle
   * - ``dix_credit``
     - in
     - ``clk``
     - One pulse (one cycle high) for each flit buffer that the partner frees
   * - ``dix_ready``
     - out
     - ``clk``
     - The link's credit counter is out of reset and counts ``dix_credit``
   * - ``ring_clk``
     - in
     - 
     - Register ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - Ring reset, active low
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - Ring bytes from the ring master
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - Ring bytes back to the ring master
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, low in functional mode
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - 
     - Scan chains, ``N`` as given in the specification

The scan ports have no function in the RTL, where ``scan_out`` is held low.
The chains are stitched in the netlist.

Ingress stream
--------------

A beat is accepted at a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. A beat without TLAST carries 16 bytes and its
TKEEP is not read. A TLAST beat carries ``k + 1`` bytes, where ``k`` is the
index of the highest set TKEEP bit, and TKEEP zero counts as one byte. The
bytes of a beat are bytes 0 to 15 in stream order. TUSER should be constant in a
frame. Every accepted byte gets the next history address, a 40-bit count of the
bytes accepted since the end of the core reset, starting at 0.

``s_axis_tready`` is low while the core logic is in reset and until every bank
has finished its clear sweep. It is also low while the reorder buffer holds 32
outstanding anchors, and while the front end holds more closed chunks than it
can be sure to issue. These are the only reasons for it to be low. Since
``s_axis_tready`` is registered, it follows them one cycle late.

Fingerprint
-----------

The fingerprint of the byte at history address ``a`` is

    ``F(a) = ( sum over i = 0..31 of B(a - i) * x^(8i) ) mod P``

computed over GF(2), where ``B(n)`` is the polynomial ``sum b[j] x^j`` of the
eight bits of byte ``n``, and ``B(n)`` is zero for any byte before the first
byte of the frame that holds byte ``a``. ``P`` is
``x^32 + x^22 + x^2 + x + 1`` (0x1_0040_0007). Bit ``k`` of the 32-bit
fingerprint is the coefficient of ``x^k``. The window thus restarts at every
frame, and a frame shorter than 32 bytes still has fingerprints.

Chunks
------

Chunks are numbered from 0 after a core reset. A chunk starts at the first byte
after the previous chunk's last byte. Its number is 19 bits wide and wraps.
The slot of chunk ``c`` is ``c[8:0]``. Each beat closes at most one chunk, at
the first of these that applies:

1. A beat with TLAST closes the open chunk at its last byte. No mask boundary
   is taken in a TLAST beat.
2. In a beat without TLAST, a mask boundary is the first byte ``a`` of the beat
   at which ``F(a)[11:0] & CHUNK_MASK == CHUNK_MASK`` and the chunk, counted up
   to and including byte ``a``, holds at least 2,048 bytes. The chunk closes
   after byte ``a``.
3. In a beat without TLAST and without a mask boundary, the chunk closes at the
   last byte of the beat if it then holds more than 16,368 bytes.

A chunk therefore holds 1 to 16,384 bytes, and a frame always ends a chunk.
Every closed chunk gives one descriptor:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [39:0]
     - History address of the chunk's first byte
   * - [54:40]
     - Length in bytes, 1 to 16,384
   * - [62:55]
     - TUSER of the beat that closes the chunk
   * - [63]
     - Valid, always 1

Anchors
-------

A byte at address ``a`` is an anchor candidate when
``F(a)[31:28] & ANCHOR_MASK == ANCHOR_VALUE`` and ``ANCHOR_VALUE`` is not zero.
A run of zero bytes has a zero fingerprint, so it never gives a candidate. The
candidate belongs to the chunk that holds byte ``a``, and its offset is ``a``
minus that chunk's first address (14 bits). The fingerprint splits into:

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - [2:0]
     - Bank
   * - [10:3]
     - Bucket in the bank
   * - [31:11]
     - Tag, 21 bits

At most four candidates of one beat, the first four in byte order, are kept.
Each further candidate of the beat is dropped and counted in DROP_QUEUE.

Kept candidates and descriptors wait in order in the front end, in a candidate
queue of 16 entries and a descriptor FIFO of 16 entries. Candidates
before a beat's close belong to the closing chunk and go ahead of its
descriptor, and candidates after the close go behind it. A candidate that finds
no room in the candidate queue is dropped and counted in DROP_QUEUE. A
descriptor is never dropped.

Issue
-----

Up to two candidates issue in a cycle, the older one on lane 0. When the oldest
candidate's bank has no credit, the candidate is dropped and counted in
DROP_CREDIT. Both lanes never address one bank in one cycle, and the younger
candidate then waits for the next cycle. Issue also waits while the reorder
buffer holds 32 outstanding anchors, and then no candidate is dropped for
credit either. When the oldest candidate is dropped, the next one can take
lane 0 in the same cycle, but at most two candidates leave the queue in a
cycle. A descriptor issues alone in its cycle, to
all eight banks, once every bank has a credit. Each issued anchor takes the next
reorder-buffer slot and gets a result, hit or miss.

The front end from ingress to issue has a fixed depth. A candidate in a beat
accepted at edge ``t`` issues at edge ``t + 8`` when nothing ahead of it waits.
Its result is loaded into the match output register at edge ``t + 18`` when
its bank has no conflict and ``match_ready`` is high, since the
anchor-to-result latency is 10 cycles for every bank.

Bank lookup
-----------

Each bank serves its requests and descriptor writes in the order in which they
were issued, and keeps the chunk number of the newest descriptor that it has
written (none after reset). A bucket has four ways. Each way holds an entry:

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Field
   * - [0]
     - Valid
   * - [2:1]
     - LRU rank, 0 for the most recently used way
   * - [23:3]
     - Tag
   * - [42:24]
     - Chunk number
   * - [56:43]
     - Offset of the anchor in its chunk

An entry is stored as an extended Hamming (64,57) code word, described in the
specification. A read corrects one wrong bit of a word and detects two. The
clear sweep after a core reset leaves every way invalid, with way ``w`` at rank
``w``.

A request finds a hit in a way that is valid, not uncorrectable, has the
request's tag, and whose chunk ``c`` satisfies ``(n - c) mod 2^19 < 512``, with
``n`` the newest written chunk. With several such ways, the lowest way wins.
The result of a hit carries the matched history address, the descriptor start
of slot ``c[8:0]`` plus the entry's offset. The hit way gets rank 0.

A valid entry has expired when ``(n - c) mod 2^19`` lies between 512 and
``2^19 - 2``, and no entry has expired before the first descriptor is written.
On a miss the request replaces, in this order of preference, the lowest valid
way with its own tag that is neither uncorrectable nor expired, else the lowest
way that is invalid, uncorrectable or expired, else the way with the highest
rank (the lowest way on a tie). The new entry is valid, has rank 0, and holds
the request's tag, chunk number and offset.

After either, every other way whose rank was below the old rank of the chosen
way moves one rank up. The rank of an uncorrectable way is taken as read, so
after a real double error the ranks of a bucket need not be a permutation, and
the rules above still give one outcome. A way that was uncorrectable and is not replaced is
written back invalid. A corrected way is written back corrected.

Hence the window holds the 512 newest written chunks, an open chunk never
hits, and a chunk whose slot has been written again never hits. A request
always sees the effect of every request and descriptor issued before it, and of
none issued after it.

Conflicts in a bank
-------------------

The anchor-to-result latency grows only through conflicts: a request that waits
in its bank queue, a lane held back for a shared bank, and a full reorder
buffer or a low ``match_ready``. A request waits while an older request or
descriptor waits, while two older requests are between their bucket read and
the end of their write-back, or while an older request to the same bucket has
not yet written it back. A bank therefore serves at most two requests in seven
cycles when they follow each other, against an average load of one request in
eight cycles. A forced scrub, at most one in 448 cycles, holds every request
and descriptor of the bank from the cycle in which it falls due until its
write-back. This is 7 cycles, and up to 13 when a request to the same bucket
is then between its read and its write-back, because the scrub reads only
after that write-back. The result is always that of issue order.

The scrubber corrects entries and clears expired ones. A request treats an
expired way like an invalid one, so within the window a scrub changes no
result. It does change one across the wrap of the chunk number. An entry that
is never replaced comes back into the window 2^19 chunks after its own chunk,
and would then hit the descriptor of an unrelated chunk. It stays expired for
2^19 - 513 chunks, and so for at least as many cycles at one descriptor a
cycle, while the scrubber visits every bucket within 2^17 cycles. The entry is
therefore invalid by then, and a request with its tag misses and inserts a new
entry.

Reorder and match stream
------------------------

Results retire in issue order, up to two in a cycle. An anchor is outstanding
from its issue until its result enters the match output register, so up to 32
issued anchors and one held match beat can be waiting for ``match_ready``. A match beat carries the
oldest complete result in slot 0, and the next one in slot 1 if it is complete
by then. Slot 1 is never valid without slot 0. Which results share a beat is
free and tests read the slots in order. ``match_data`` is stable while
``match_valid`` is high and ``match_ready`` low.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Slot bits
     - Hit
     - Miss
   * - [47]
     - 1 (valid)
     - 1 (valid)
   * - [46]
     - 1
     - 0
   * - [45:24]
     - Anchor address [21:0]
     - Anchor address [21:0]
   * - [23:0]
     - Anchor address minus matched address
     - Anchor address [39:22] in [17:0], zero in [23:18]

An invalid slot is all zero. The matched address lies less than 2^24 bytes
before the anchor, since the window holds at most 512 chunks of 16 KB. A
receiver extends a hit's anchor address from the previous result's address as
the lowest later address with the same 22 low bits. This is exact when
consecutive results lie less than 4 MiB apart. A miss carries the whole
address, so a receiver is back in step at every miss.

DRAM-index link
---------------

Each miss, in retire order, is one flit: the anchor's fingerprint in
``dix_data[63:32]`` and its address [31:0] in ``dix_data[31:0]``. Flits wait in a
16-entry FIFO at the north edge. A miss that finds the FIFO full, counting an
entry that is sent in the same cycle as free, is dropped and counted in
DIX_DROP, so the link never stalls the engine.

The engine holds one credit for each free flit buffer of the partner. It starts
with none after a core reset, and adds one for every cycle in which
``dix_credit`` is high while ``dix_ready`` is high. It sends a flit
(``dix_valid`` high for one cycle) only with a credit, and spends it. The
partner resets its end of the link with ``rst_n``. It returns its initial
credits only after it has seen ``dix_ready`` low and then high again, because
after a short core reset ``dix_ready`` can still be high for a few cycles.
Credits that the partner has returned are void once ``dix_ready`` falls.
``dix_ready`` is low for at least four cycles after every core reset. The
partner's round trip from ``dix_ready`` to ``dix_credit`` must not exceed four
cycles, or ``rst_n`` must be held low for longer than that round trip. The
partner must never hold more than 255 credits outstanding.

Register ring
-------------

The ring is a chain of nodes that each delay the ring by two ``ring_clk``
cycles. It passes the top node, then banks 0, 2, 4, 6, 7, 5, 3 and 1, and returns
to ``ring_out``. A node's position is its place in that order, 0 for the top and
1 to 8 for the banks. A frame is exactly seven bytes with the frame bit high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Bit 0: 1 for a write. Bits [5:4]: status, 0 pending, 1 done, 2 refused
   * - 1
     - Hop count
   * - 2
     - Register address
   * - 3 to 6
     - Data, byte 3 holding bits [7:0]

The master sends a frame with status pending and the hop count set to the
target's position, and sends no other frame until it has come back. A node that
sees a pending frame with a non-zero hop count passes it on with the count one
lower. The node that sees a pending frame with hop count zero takes the frame
in, performs the access in the core domain, and sends the frame on with status
done (with the read data, for a read). It refuses the access, and sends the
frame on with status refused and the data unchanged, while the core is in reset
or its crossing from an earlier access has not finished. The master retries a
refused frame. A done or refused frame returns with hop count 0, and a frame
that comes back pending named no node.

A write is performed exactly once when its frame comes back done, and never
when it comes back refused. A read returns the register's value at one core
cycle between the frame's arrival and its departure. Frames of other lengths,
and frames that reach a node while it holds one, are discarded.

.. list-table:: Top node registers (position 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - IDENT
     - RO
     - 0x4444_4501
     - Engine identification
   * - 0x01
     - CHUNK_MASK
     - RW
     - 0xFFF
     - [11:0] chunk boundary mask
   * - 0x02
     - ANCHOR
     - RW
     - 0x1F
     - [3:0] ANCHOR_MASK, [7:4] ANCHOR_VALUE
   * - 0x10
     - ISSUED
     - RO
     - 0
     - Anchors issued
   * - 0x11
     - DROP_QUEUE
     - RO
     - 0
     - Candidates dropped for room in a beat or in the candidate queue
   * - 0x12
     - DROP_CREDIT
     - RO
     - 0
     - Candidates dropped for a bank without credit
   * - 0x13
     - CHUNKS
     - RO
     - 0
     - Chunks closed
   * - 0x14
     - DIX_DROP
     - RO
     - 0
     - Miss flits dropped at a full FIFO
   * - 0x15
     - HITS
     - RO
     - 0
     - Hit results retired

.. list-table:: Bank node registers (positions 1 to 8)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - IDENT
     - RO
     - 0x4444_4201
     - Bank identification
   * - 0x01
     - ERR_INJECT
     - RW
     - 0
     - [6:0] check bits to invert, [9:8] way, [31] armed
   * - 0x10
     - LOOKUPS
     - RO
     - 0
     - Requests served
   * - 0x11
     - HITS
     - RO
     - 0
     - Requests that hit
   * - 0x12
     - CORRECTED
     - RO
     - 0
     - Entries read with one wrong bit
   * - 0x13
     - UNCORRECTABLE
     - RO
     - 0
     - Entries read with two wrong bits

Configuration and counters are in the core domain and are cleared by a core
reset. Counters are 32 bits and wrap. Writes to read-only or unused addresses
are done and change nothing, unused addresses read 0, and the unused bits of a
register read 0. ERR_INJECT keeps its other fields when bit 31 clears. A write of ERR_INJECT
with bit 31 set arms it. The next bucket write-back of a request then inverts
the given check bits of the given way, and bit 31 clears. One inverted bit is
then corrected by the next read, and two are uncorrectable. Three or more give
no defined outcome. The scrubber also reads buckets and writes an uncorrectable
entry back invalid, so an injected error is counted by the first read that
finds it, request or scrub, and twice at most when a request reads it while
its scrub is in flight.

Configuration should be changed only while no beat is in the engine. Which
beat first sees a change made in traffic is free.

Resets
------

A core reset alone (``rst_n`` low) clears the core logic: the front end, the
credits, the reorder buffer, the link and its credits, the configuration
registers and counters, and every bank's contents by a clear sweep. Take edge 0
as the first rising edge of ``clk`` at which ``rst_n`` is low. A beat accepted
at edge 0 or 1 is discarded by the reset, also when ``rst_n`` is high again at
edge 1. No beat is accepted at edge 2 or later, and ``match_valid``,
``dix_valid`` and ``dix_ready`` are low from edge 8 at the latest, until the
reset ends. Take edge 0 as the first rising edge at which ``rst_n`` is high
again. ``dix_ready`` rises within 8 cycles. ``s_axis_tready`` rises within 320
cycles, once every bank has swept its 256 buckets and returned all its credits.
During a core reset the ring still passes frames, and refuses accesses to every
node.

A ring reset alone (``ring_rst_n`` low) clears the ring nodes and their side of
each crossing. Take edge 0 as the first rising edge of ``ring_clk`` at which
``ring_rst_n`` is low. From edge 4 on ``ring_out_frame`` is low until the reset
ends, and the frame that was on the ring is lost. Bytes of the lost frame can
still leave ``ring_out`` up to edge 3, also after a shorter reset, and the
master discards them. Take edge 0 as the first rising edge at which
``ring_rst_n`` is high again. A frame whose first byte is sampled at edge 2 or
later is taken, and one that starts earlier is lost. The configuration, the
counters and all core traffic are unaffected. An access whose frame was lost
may or may not have been performed.

No port accepts a transfer while the logic behind it is in reset: no beat is
accepted, no ``dix_credit`` is counted while ``dix_ready`` is low, and no ring
access is performed.

Bank partition ports
--------------------

The partition is used only by ``dde_top``. Its ports are registered on both
sides of the partition edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and core reset, already synchronous to ``clk``
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - Ring clock and ring reset, already synchronous to ``ring_clk``
   * - ``req_valid``, ``req_data[66:0]``
     - in
     - One request
   * - ``dsc_valid``, ``dsc_slot[8:0]``, ``dsc_data[63:0]``
     - in
     - One descriptor write, never in the same cycle as a request
   * - ``req_free``
     - out
     - One credit, returned for each request or descriptor that leaves the queue
       stage, from the input register or from the queue
   * - ``rsp_valid``, ``rsp_data[45:0]``
     - out
     - One result
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - Ring bytes from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - Ring bytes to the next node
   * - ``scan_en``, ``scan_in[K-1:0]``, ``scan_out[K-1:0]``
     - in, in, out
     - Scan chains

.. list-table:: Request, ``req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [20:0]
     - Tag, fingerprint [31:11]
   * - [28:21]
     - Bucket, fingerprint [10:3]
   * - [33:29]
     - Reorder-buffer slot
   * - [52:34]
     - Chunk number
   * - [66:53]
     - Offset in the chunk

.. list-table:: Result, ``rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [39:0]
     - Matched history address, zero on a miss
   * - [40]
     - Hit
   * - [45:41]
     - Reorder-buffer slot

A bank holds ``QUEUE_DEPTH`` requests and descriptors. The top keeps one credit
counter per bank, zero after reset. The bank returns ``QUEUE_DEPTH`` credits,
one per cycle, once its clear sweep ends, and then one for every request or
descriptor that leaves the queue stage. A result leaves the bank exactly five
cycles after its request was registered at the bank input, unless it waited in
the queue.
