Design review
=============

The plan of the engine was read against its requirements by reviewers who had
no part in it. Each finding below is a case worked through the plan that
failed, the change made to the plan, and the test or run that covers it. Tests
are runs of the top-level testbench (``+test=NAME``) on the cases that the
reference model generates, the two protocol models (*Protocol models of the
Celesta-DDE engine*), or flow runs. The second group holds cases found by a
later reading of the plan, and the third the gaps found while the units, the
model and the testbench were written.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Critical
     - One 96-bit beat per anchor loads the match stream at exactly one result
       a cycle. Two anchors issued together to banks 2 and 5 reach the merge
       at one edge and the second leaves a cycle late, after which the backlog
       drifts (mean latency 21 to 24 cycles, about 15.7 bytes a cycle).
     - A match beat carries two 48-bit results. The crossbar sits in the first
       spine cycle and the reorder buffer is written from the spine return
       registers, so the path is ten stages and a same-cycle pair leaves
       together.
     - ``latency`` (same-cycle pairs to every bank, exactly 10 cycles),
       ``workload`` (bytes per cycle, latency per bank, reorder peak),
       ``stall`` (``match_ready`` low 2% of cycles)
   * - R2
     - Critical
     - An entry of chunk 488 is in the window of open chunk 1000, and chunk
       1000's descriptor, closing a cycle later, overtakes the queued read and
       replaces slot 488, so the hit points into the anchor's own chunk.
     - Descriptor writes pass through each bank's queue in order with the
       requests and write at the descriptor stage. A hit needs the entry's
       chunk at most the newest written chunk and within 512 of it.
     - ``window`` (512, 511 and 513 chunks later, one-beat TLAST frames, a
       full queue), ``dde_bank_pipeline`` model
   * - R3
     - Critical
     - Two anchors to one bucket a cycle apart both miss on the old bucket,
       pick one victim, and the second write-back erases the first insertion.
     - A request waits while an older request to its bucket is between its
       read and the end of its write-back. A waiting head leaves the port
       idle, so the write-back buffer drains.
     - ``hazards`` (two identical anchors in a beat, then a probe that must
       hit), ``workload``, ``dde_bank_pipeline`` model
   * - R4
     - Serious
     - With one credit per queue exit, a request that finds the queue empty
       reads from the input register and returns none, so after 16 such
       requests issue stops.
     - One credit for every item that reads its bucket, from either source.
     - ``hazards`` (1,000 sparse anchors to one bank), ``dde_protocol``
       model (credits plus items in flight equal the depth)
   * - R5
     - Serious
     - A TLAST beat can need two closes, and dropping one gives a chunk of
       16,394 bytes whose offsets wrap, or a chunk across two frames.
     - No mask boundary in a TLAST beat. The 16 KB limit closes at the end of
       the last beat that keeps the chunk within 16,384 bytes.
     - ``chunks`` (both frames, anchors at offsets 16,380 to 16,393)
   * - R6
     - Serious
     - A core reset in traffic loses credit pulses from the DRAM-index
       partner, and a beat is taken on the edge at which the reset asserts.
     - The link is in the core reset domain and the partner resets its end
       with ``rst_n``. ``s_axis_tready`` is gated by the synchronized reset
       after its register.
     - ``reset_core`` (partner never over its buffers, no handshake from edge
       2, credits back to full)
   * - R7
     - Serious
     - After 2^19 chunks an untouched entry is back in the window and hits a
       descriptor of an unrelated chunk.
     - The scrubber visits every bucket within 2^17 cycles and clears expired
       ways.
     - ``+test=wrap`` sends 2^19 + 5 one-beat frames (about 542,000 cycles,
       13 s in Verilator). An anchor probed across the wrap hits, and an entry
       left untouched since chunk 0 misses. The run is outside the sign-off
       bench list because of its length.
   * - R8
     - Serious
     - The top is near 27,000 to 35,000 cells against 18,000 and cannot be
       packed at the foot beside pair 0.
     - A foot band across the die holds the front end and the merge unit. The
       top's planned size is corrected from its first synthesis.
     - First synthesis of ``dde_top`` (47,446 cells), placement of the top
   * - R9
     - Serious
     - A 15 um bucket channel holds 924 um2 of rows for 740 to 820 um2 of
       logic and 534 SRAM pins.
     - The channel is 20 um, taken from the spine-side strip.
     - Placement of the bank, floorplan check of the channel width
   * - R10
     - Moderate
     - The bank's contents come to 8,000 to 12,000 cells against 21,000, and
       56% reads 74% by a formula that counts the macros.
     - Outlines come from the first synthesis. Utilization is cell area over
       the core less the macros. A level far from its estimate gets a
       corrected planned size.
     - Synthesis at ``QUEUE_DEPTH`` 8, 16 and 24 (12,818, 14,519 and 16,141
       cells), floorplan check printing both formulas
   * - R11
     - Moderate
     - Anchors on low fingerprint bits all go to one bank, and a zero anchor
       value makes every position of a zero run an anchor.
     - The anchor test uses bits [31:28] against a non-zero value.
     - ``periodic`` (zero runs, a low-bit pattern, per-bank counts)
   * - R12
     - Moderate
     - One string twice in an open chunk fills two ways with one tag, and
       two-bit ages tie.
     - LRU ranks. A miss replaces a way with its own tag first. Multiple
       matches take the lowest way.
     - ``hazards`` (a repeated string, then a probe in a later chunk)
   * - R13
     - Moderate
     - Data with a 16-byte period sends every anchor to one bucket, and
       stalling ingress on credits cuts the rate to about 2.3 bytes a cycle.
     - A candidate whose bank has no credit is dropped and counted.
     - ``periodic`` (drop count)
   * - R14
     - Minor
     - An uncorrectable entry is re-encoded on write-back and becomes valid.
     - It is written back invalid unless replaced.
     - ``ecc`` (one and two inverted check bits through ERR_INJECT, then
       probes)

Cases from a second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Critical
     - Descriptor writes enter a bank queue without a credit. Periodic data in
       64-byte frames queues 16 requests on one bucket while a descriptor
       arrives every four cycles, and the queue overflows.
     - A descriptor takes a credit in every bank and issues alone once all
       eight have one. Ingress stops before the front end's descriptor FIFO
       can overflow.
     - ``dde_protocol`` model, ``periodic``, ``window`` (one-beat frames
       with a full queue)
   * - S2
     - Serious
     - The partner leaves reset first and returns its initial credits while
       the engine's credit counter at the north edge is still in reset, so a
       credit is lost for good.
     - ``dix_ready`` is driven from the counter's own reset domain, and the
       partner returns credits only after it has seen ``dix_ready`` low and
       then high.
     - ``reset_core`` (credit in the first cycle of ``dix_ready``),
       ``dde_protocol`` model
   * - S3
     - Serious
     - A dropped anchor leaves no trace on the match stream, so a receiver
       that pairs results with anchors by order is shifted for good.
     - Every slot carries the anchor's address, 22 bits on a hit and all 40
       on a miss, and a hit carries the 24-bit distance to its match.
     - Every run compares slots. The extension of a hit's address is exact
       only while consecutive results lie less than 4 MiB apart, which a
       long anchor-free stretch can break. This is listed as a limit of the
       format.
   * - S4
     - Serious
     - A request misses in bucket 5 and inserts, while an idle-cycle scrub of
       bucket 5, read before the request's write-back, writes its older copy
       back and erases the insertion.
     - A scrub never reads a bucket with a request in flight, and a request
       that reads a bucket under scrub cancels the scrub's write-back, which
       is retried. Expired ways rank with invalid ones at replacement, so the
       scrub is invisible in results.
     - ``dde_bank_pipeline`` model, ``workload`` and ``periodic``
   * - S5
     - Serious
     - Writes sent while the core is held in reset get no acknowledge, and the
       ring has no way to say so.
     - Each frame returns a status, and a node refuses an access while the
       core is in reset or its crossing is busy. The master retries.
     - ``reset_core`` (ring accesses during and just after the reset),
       ``ring``

Gaps found during implementation
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 28 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - Serious
     - Expired ways count as valid at replacement, so a scrub that clears one
       before a miss changes the victim and a later result.
     - Expired ways rank with invalid ones, and a way with the request's tag
       is preferred only while it has not expired.
     - Reference model, ``workload``
   * - G2
     - Serious
     - A two-entry write-back buffer cannot hold the write-backs of five
       requests in flight.
     - A request reads only while fewer than two older requests are between
       read and write-back. A bank then serves two requests in seven cycles
       when they follow each other.
     - ``hazards``, ``periodic``
   * - G3
     - Moderate
     - A one-cycle ``rst_n`` pulse lets the foot leave reset before a bank
       enters it, so a credit returned just before the bank's reset is
       counted twice.
     - The foot holds the core reset for at least four cycles.
     - ``reset_core`` (one-cycle resets)
   * - G4
     - Moderate
     - A ring node must see the hop count in byte 1 before it can hold back
       byte 0.
     - Each node delays the ring by two cycles.
     - ``ring`` (frame to no node returns after 18 cycles)
