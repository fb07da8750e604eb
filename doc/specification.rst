Celesta-DDE engine specification
================================

Celesta-DDE is the dedup engine of the WAN optimizer ASIC, which carries four
of them, one for each 100GbE port. The engine takes a stream of 16 bytes per
cycle, fingerprints every byte position with a Rabin polynomial, cuts
content-defined chunks, samples anchors and looks them up in an on-chip anchor
index of eight banks. Results return in anchor order on the match stream, and
misses go to the DRAM-resident index over a credit link. The engine is built
in ASAP7 for 1.0625 GHz (941 ps) and signed off at SS, 0.63 V, 100 C with
on-chip variation, with hold also at FF.

What the ports and registers show is given in *Interface of the Celesta-DDE
engine*. This document gives the structure behind it, the sizes and the
reasons for them.

Sizes
-----

The plan gave 21,000 cells a bank and 18,000 at the top, about 186,000 in all.
The first synthesis gave 12,818, 14,519 and 16,141 cells a bank at
``QUEUE_DEPTH`` 8, 16 and 24, so the queue alone cannot bring a bank to its
planned size, and ``QUEUE_DEPTH`` is 24, the nearest. The top gave 47,446
cells, most of them in the front end's 16 position fingerprints and the
reorder buffer's eight result ports. The planned sizes are therefore corrected
to about 15,300 cells a bank and 47,400 at the top, 170,000 in all before
scan, clock tree and repair, and nothing was padded or cut to meet the first
estimate.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``dde_top``, and the partition ``dde_bank`` placed as ``u_bank0`` to ``u_bank7``
   * - Clocks
     - ``clk`` (core, 941 ps), ``ring_clk`` (register ring, 10 ns, asynchronous to ``clk``)
   * - Modes
     - ``func``, and ``shift`` (scan shift, ``clk`` and ``ring_clk`` both at 10 ns)
   * - Resets
     - ``rst_n`` (core) and ``ring_rst_n`` (ring), both active low
   * - Sizing parameter
     - ``QUEUE_DEPTH``, the bank request queue depth, 24 (range 8 to 24)

The bank is hardened once. Even banks stand west of the spine in orientation
R0 and odd banks east of it in orientation MY, from one abstract whose pins
are all on its spine-facing edge. Each bank holds four SRAMs, so the engine
holds 32.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Front end
     - ``dde_front``
     - Ingress skid buffer, Rabin unit, chunker, anchor sampler with its
       candidate queue and descriptor FIFO, issue stage with the per-bank
       credit counters and reorder-slot allocation
   * - Spine
     - ``dde_spine_pair``
     - Request and return registers beside each bank pair, with the 2x8
       crossbar select in front of the request registers and the descriptor
       broadcast
   * - Bank
     - ``dde_bank``
     - Request queue, bucket read, SEC-DED correction, four-way compare,
       descriptor read, decision, write-back buffer, scrubber, ring node
   * - Merge
     - ``dde_merge``
     - 32-entry reorder buffer, match stream, miss flits
   * - DRAM link
     - ``dde_dix_link``
     - Flit pipeline up the spine, 16-entry FIFO and credit counter at the
       north edge
   * - Register ring
     - ``dde_ring_node``
     - One node at the top and one in each bank, with the request and
       acknowledge crossing into the core domain

Anchor pipeline
---------------

The anchor-to-result latency is counted from the clock edge that loads the
sampler's issue register to the edge that presents the result on the match
stream. The fixed path has ten register stages, the same for every bank,
because the spine registers stand beside each pair whatever its distance from
the foot. The specification's budget is 11 cycles, so one cycle is margin and
could take one more stage, for every bank alike.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Place
   * - 0
     - Sampler issue register, two lanes
     - Foot
   * - 1
     - Spine request register (crossbar select, then the long hop)
     - Spine, beside the bank's pair
   * - 2
     - Bank input register
     - Bank, spine edge
   * - 3
     - Bucket SRAM read, address from the input register or the queue
     - Bank
   * - 4
     - Bucket data register, 256 bits, at the macro pins
     - Bank, bucket channel
   * - 5
     - Corrected bucket register, four SEC-DED decoders
     - Bank, bucket channel
   * - 6
     - Compare register and descriptor SRAM read
     - Bank
   * - 7
     - Bank result register (hit, victim, write-back formed)
     - Bank, spine edge
   * - 8
     - Spine return register
     - Spine, beside the bank's pair
   * - 9
     - Reorder-buffer write (the long hop back)
     - Foot
   * - 10
     - Match output register
     - Foot

The wire between the foot and the farthest pair takes a whole cycle in each
direction (edges 0 to 1 and 8 to 9). Each crossing of a partition edge is a
short register-to-register hop, so all eight placed contexts see the same port
budgets. A match beat carries two results, so two anchors issued in one cycle
leave together at edge 10. With one 96-bit beat per anchor the match stream
would be loaded at exactly one result a cycle, and a same-cycle pair would
leave one cycle late, after which the backlog drifts without bound.

The front end ahead of edge 0 has a fixed depth of eight cycles from the
ingress handshake, so a conflict-free anchor leaves 18 cycles after its beat
was accepted.

Front end
---------

The skid buffer registers ``s_axis_tready``, which is gated by the synchronized
core reset after its register so that no beat is taken on the edge at which
the reset asserts.

The Rabin unit holds a 32-bit state, the fingerprint of the window that ends at
the last byte of the previous beat. The state advances 16 bytes in one cycle,
as multiplication by x^128 modulo P plus the terms of the bytes that enter and
leave the window. Only the input terms ahead of that loop are pipelined, and
the loop itself is about seven XOR levels. The 16 position fingerprints are
formed from the registered state and the input terms outside the loop. Every
matrix is a constant function of P and is computed in the RTL. A feed-forward
fingerprint over the last three beats would remove the loop, but the state
form shares the work of the 16 positions.

The chunker closes at most one chunk a beat. A TLAST beat closes the chunk at
its end and takes no mask boundary, and the 16 KB limit closes a chunk at the
end of the last beat that keeps it within 16,384 bytes. Without these two rules
a TLAST beat could need two closes (a mask boundary after byte 9 and the frame
end, or the limit after byte 5 and TLAST at byte 15), and dropping one would
give a chunk of 16,394 bytes whose 14-bit offsets wrap.

The sampler tests fingerprint bits [31:28] against a non-zero value under a
mask. Low bits would send every anchor to one bank, and a zero value would
make every position of a zero run an anchor. At most four candidates of a beat
are kept, so the candidate queue is written by at most four lanes and one
descriptor a cycle. The queue holds 16 candidates and the descriptor FIFO 16
descriptors. A candidate whose bank has no credit is dropped and counted
rather than stalling ingress, because data with a 16-byte period sends every
anchor to one bucket, served once every seven cycles, and stalling would cut
the rate to about 2.3 bytes a cycle. A descriptor cannot be dropped, so it
waits for a credit in every bank, and ingress stops before the descriptor FIFO
can overflow.

Credits
-------

The top keeps one credit counter per bank, zero after reset. A bank returns
one credit (``req_free``) for every item, request or descriptor, that leaves
its queue stage, whether from the input register or from the queue. After
reset each bank clears every bucket with a sweep of 256 writes and then returns
``QUEUE_DEPTH`` credits, so the credits also tell the top that the bank is
ready, and ``s_axis_tready`` stays low until every bank has returned them all.
A descriptor takes a credit in all eight banks, because it occupies a queue
entry in each. Credits per item read, and not per queue exit, are needed
because an item that finds the queue empty goes straight from the input
register to the read stage.

Bank partition
--------------

A bank holds 256 buckets of four ways in two 256x128 SRAMs at one address,
ways 0 and 1 in ``u_bucket_low`` and ways 2 and 3 in ``u_bucket_high``, so one
read returns 256 bits. It holds 512 chunk descriptors in two 256x64 SRAMs, and
slot bit 0 selects the SRAM, so consecutive chunks alternate between them.

Each entry is an extended Hamming (64,57) code word. The 57 payload bits are in
stored bits [56:0], the Hamming check bits c0 to c5 in [62:57] and the overall
parity in [63]. Code word positions 1 to 63 hold check bit k at position 2^k
and the payload bits in increasing order at the other positions. Check bit k
is the XOR of the payload bits whose position has bit k set, and bit 63 makes
the XOR of all 64 stored bits zero. A read with an odd parity has one wrong
bit, at the position that the syndrome gives, and corrects it. A read with an
even parity and a non-zero syndrome is uncorrectable.

Every request reads its bucket at edge 3. Its update is registered at edge 7
and enters the write-back buffer at edge 8, and it reaches the SRAM at edge 9
at the earliest, because the write data and address come from registers only.
Reads take the SRAM port first, and the two-entry write-back buffer drains in
cycles without a read. A younger request to the same bucket reads only after
the older write-back has reached the SRAM, so no stale bucket is ever compared
and a hot bucket is served once every seven cycles. A head that waits on its
own bucket leaves the port idle, so the buffer always drains. Without this
wait two anchors to one bucket a cycle apart would both miss on the old
bucket, pick the same victim, and the second write-back would erase the first
insertion.

Descriptor writes travel the queue and the pipeline in order with the
requests and write their slot at the descriptor stage, so every request reads
the descriptor that was current at its own place in the order. The bank counts
the descriptors that it has written to know the newest written chunk. A
descriptor that overtook a queued request could otherwise replace the
descriptor that the request's hit needs.

The scrubber reads a bucket in a cycle without a read, corrects it, clears the
ways that have expired, and writes it back. It is an item of its own in the
pipeline. It never reads a bucket that has a request in flight, and a request
that reads a bucket while its scrub is in flight cancels the scrub's
write-back, after which the scrubber visits that bucket again. An idle-slot
scrub never delays a request. When 448 cycles have passed since the last scrub
write, the scrub falls due and takes the next read slot ahead of the queue,
holding every request and descriptor of the bank for 7 to 13 cycles, so every
bucket is written again within 256 x 512 cycles (2^17) under any load. An
expired entry stays expired for 2^19 - 513 chunks, at least as many cycles at
one descriptor a cycle, so it is cleared long before the 19-bit chunk number
could bring it back into the window.

Results and flits
-----------------

A bank's result carries the reorder slot, the hit and the matched address. It
carries no victim, because no top-level port reports one.

The merge unit holds a 32-entry reorder buffer indexed by issue order. The
anchor's address and fingerprint are written at issue and the result at edge
9, straight from the spine return registers, up to eight in one cycle. Up to
two complete results retire in a cycle into one match beat, so the match
stream has twice the average load in capacity.

Ingress stops when ``match_ready`` is held low long enough to fill the reorder
buffer. It also stops, with ``match_ready`` high, while the reorder buffer
fills behind an anchor that waits in its bank. After data with a 16-byte
period a bank can hold ``QUEUE_DEPTH`` requests to one bucket, served seven
cycles apart. When the data that follows sends no more anchors to that
bucket, the stop ends within about 7 x ``QUEUE_DEPTH`` cycles (168). Data
that stays mostly periodic sets no such bound. Each reorder slot that the hot
bank frees is taken again by the next anchor to its bucket, and the few
anchors to other banks keep the reorder buffer full. Ingress then advances
only as fast as the hot bucket is served, one anchor to it every seven cycles,
for as long as such data lasts, and ``s_axis_tready`` rises only for short
moments. An anchor to the hot bank that issues while its queue is full and the
reorder buffer has room is dropped for credit (up to about 7 in 100
candidates when one beat in eight breaks a 16-byte period). The rate of 16
bytes a cycle is for anchors spread evenly over the banks.

Each miss becomes one flit for the DRAM-resident index. Flits climb the spine
to a 16-entry FIFO and the credit counter at the north edge. A miss that finds
the FIFO full is dropped and counted, so the link never stalls ingress. In
all-miss traffic the link runs at its full rate of one flit a cycle, so bursts
of misses drop some flits, and the workload reports the count.

Clocks
------

``clk`` enters at the foot. The top tree runs a trunk up the spine and taps it
at each pair, where it feeds both partition clock pins and the spine registers
of that pair. It is balanced to the banks' registers through the insertion
delay in the bank's timing model, and flat timing over both levels confirms
it. The SRAM clock pins hang on the register tree. ``ring_clk`` has its own
small tree from the south-west corner.

The register ring runs at 10 ns. Ring writes and counter reads cross into the
core domain by a four-phase request and acknowledge through two-flop
synchronizers, with the data held stable while the request is up (a qualified
crossing).

Resets
------

Each reset passes a two-flop synchronizer at the foot and is distributed as a
synchronous reset, because ASAP7 scan flops have no asynchronous reset. The
core reset reaches the banks through one register per pair, and the
DRAM-index link at the north edge takes it from the register of pair 3, like
the banks of that pair. The effects of a core reset, and those of a ring reset
alone, are given in *Interface of the Celesta-DDE engine*, section Resets.

The link's credit counter drives ``dix_ready`` from that reset, and the
partner returns its initial credits only after it sees ``dix_ready`` high,
because a credit pulse that arrives while the counter is still in reset would
be lost for good. The partner synchronizes ``rst_n`` on its own, so the two
ends need not leave reset in the same cycle.

A ring node refuses an access while the core is in reset or its crossing is
busy, and the frame's status says so. Without the status a write made while
the core was held in reset would be lost with no sign to the master.

Test
----

Scan is full scan with the flops swapped to SDFH and stitched by location, at
most 350 flops a chain. Chains never cross a partition edge or mix clocks, and
no chain ends on a synchronizer's first stage. Clock gates are ICG cells
behind the wrapper ``dde_clock_gate``, with SE on ``scan_en``. The chain
counts come from the flop counts of the first synthesis at ``QUEUE_DEPTH`` 24
(4,326 a bank, 11,435 at the top), divided by 350 and given 15% spare, and are
fixed as RTL ports.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - ``dde_bank``
     - 15
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - ``dde_top``, own flops
     - 38
     - ``scan_in[37:0]``, ``scan_out[37:0]``
   * - ``dde_top``, all
     - 158
     - bank ``b`` chain ``k`` at bit 38 + 15b + k

Floorplan
---------

The outline is a rectangle about 1.5 times as tall as wide. The spine runs up
the centre and widens at the south edge into a foot band across the die,
which holds the front end, the merge unit and the top ring node. Pair 0 (banks
0 and 1) stands just above the foot and pair 3 (banks 6 and 7) at the north
edge. Plain channels between partitions are at most 10 um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``s_axis_*``, ``match_*``, ``clk``, ``rst_n``, ``scan_en``
     - South, along the foot band
   * - ``dix_*``, ``scan_in*``, ``scan_out*``
     - North, at the top of the spine
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - South-west corner

Inside a bank the two bucket SRAMs face each other across a 20 um channel at
the outer side, with their pins toward it. The channel holds the bucket data
registers, the decoders, the compare and the write-back logic, about 800 um2
of cells and 534 SRAM pins, which a 15 um channel would not hold after halos.
The descriptor SRAMs stand back to back with the inner bucket SRAM, pins
toward the spine. The queue, the input and result registers and the ring node
sit between them and the spine edge.

Partitions route up to M6 and the top to M7, and M8 and M9 carry power. The
bank's grid uses M1 and M2 rails and M5 and M6 straps, and its supply pins are
the M6 straps. The top adds M8 and M9 straps and reaches the banks' M6 pins
through M7. The specification's 3% static drop is shared as 1% inside a bank
and 2% at the top, since their drops add. The SRAMs are taken at 3.0 mW for
each 256x128 and 1.8 mW for each 256x64.

Utilization is standard-cell area (with taps, clock and repair buffers,
without fill) over the core area less the macros, and is 56% in the
partitions, set by die cost with four engines per die. The derivation of the
outlines from the synthesized area is in *Floorplan*. The routed bank must
measure within one point of 56%, from 55.0% to 57.0%. Its outline is derived
from 56% and the die area is a goal of this specification, so a bank that
routes at a lower utilization is larger than the die cost allows.

RTL freeze
----------

The RTL is frozen as of commit 009c02b, the last commit to change it. The
first whole pass of both levels, from the RTL to GDS and a full sign-off run of
each level (runs R6 and T3), called for no change to the RTL. It called for one
change to synthesis, which keeps each pair's reset distribution register. From
the freeze on, a change to the RTL needs a reason from a report, a review or a
failing test, and its commit names that reason.

The outlines for the frozen RTL come from 56% utilization with the 25% growth
that the routed bank showed over its scan netlist (*Floorplan*, section Outline
for RTL freeze):

.. list-table::
   :header-rows: 1

   * - Level
     - Derivation
     - Core
     - Die
   * - ``dde_bank``
     - cells (2,333.6 + 315.4) x 1.25 = 3,311.2 um2, over 0.56, plus
       4,213 um2 of SRAMs
     - 109.728 x 92.340 um, 10,125.9 um2
     - 111.888 x 94.500 um, 10,573 um2
   * - ``dde_top``
     - eight banks, foot band cells 6,768.3 x 1.25 = 8,460.4 um2 over 0.56,
       and an aspect ratio of 1.5
     - 299.268 x 450.090 um
     - 301.428 x 452.250 um, 136,321 um2

The flow plans both levels with this allowance from runs R8 and T6 on, and the
figures are those that their floorplan stages printed. Runs up to R7 and T5
used the earlier outline with a 12% allowance (bank die 105.192 x 94.500 um,
top die 298.404 x 447.660 um), in which the routed bank reached 62.3%.
