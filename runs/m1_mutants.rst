M1 and M2: mutants
==================

The first mutant run of the top-level bench (signoff's ``mutants`` check,
about 12 minutes on 4 cores) caught 20 of 30 drawn mutants, against 26 needed,
and 19 of 20 in control logic. The survivors were a TKEEP byte-count constant
in the chunker, bit 6 of the DRAM-link credit count, bit 23 of a reorder-buffer
distance, a bank queue entry's clock-gate enable, an LRU rank increment, a
descriptor FIFO entry's write enable, the ingress reservation count, a bank
error counter increment, the core-reset stretch, an SRAM chip enable and the
scrubber's start pointer.

The cases then gained TLAST frames of every byte count from 1 to 16 with
anchors at their ends, an LRU order test of six tags in one bucket of every
bank, 1,600 one-beat frames on one bucket of bank 5 that fill its queue and
the front end's descriptor FIFO, and a DRAM partner of 64 and 255 buffers. Run
M2 caught 26 of 30 and 19 of 20 (1 more proved equivalent).

The four survivors of M2: a reorder distance of 8 MiB or more needs about
524,000 beats; an increment of two uncorrectable entries in one read cannot
be made with legal stimulus, since every bucket write re-encodes all four
ways; the core-reset stretch changes ``dix_ready`` and ``s_axis_tready`` only
within their stated bounds; the SRAM chip enable changes nothing at the ports.
The catches of the descriptor FIFO mutants depend on a forced scrub of bank 5
pausing its credits for ten cycles, so they can be lost after later changes.

M3: the bank testbench
----------------------

The bank's draw is taken inside ``u_bank0`` of the top-level bench, and the top
keeps only 24 bits of a matched address. Mutant 28 (bit 30 of the matched
address, ``descriptor_odd_data[30]`` stuck at 1 in ``hit_start``) therefore
survived every bank sign-off run up to R5. The bank testbench (testbench document,
section Bank testbench) drives ``dde_bank`` alone and compares all 46 bits of
``rsp_data`` with its own model, and sign-off takes it as an extra bench of the
bank's configuration.

.. list-table::
   :header-rows: 1

   * - Bank, ``signoff run``
     - R5, top-level bench
     - R6, with the bank testbench
   * - Mutants caught, all
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Lines
     - 367 of 369
     - 369 of 369
   * - Branches
     - 184 of 186
     - 185 of 186

Mutant 28 is caught by the bank testbench's ``latency`` run, and every run of
that bench fails on it:

.. code-block:: text

   ERROR: edge 726: result slot 22 hit 1 address 91484893c7, expected slot 22 hit 1 address 91084893c7
   ERROR: edge 750: result slot 28 hit 1 address 91484893c7, expected slot 28 hit 1 address 91084893c7
   BENCH FAIL 20 errors

The survivor in control logic, mutant 97, holds ``hold_frame`` at 1 where the
ring node captures a frame's register address. The wrong capture happens only
on a frame that ends before its address byte and is dropped, and the next
frame that the node takes captures its address again, so no output is
expected to change. This is reasoning, and sign-off did not prove it. The bank
testbench alone catches 45 of the 50 mutants. It misses 17, 23, 26 and 103
(the scrub write-back clock gate, bit 7 of the scrub timer,
``compare_uncorrectable[1]`` and the forced-scrub term of ``head_conflict``),
which the top-level bench catches. The release figures are the top-level
bench's alone, 96.7% and 95%, since sign-off does not count an extra bench at a
release. Its five runs take 0.3 s together, and the top-level bench 17 s.

F1: the candidate queue's write enable
--------------------------------------

A one-line fault in the RTL of commit 7b1dde5 passed every run of the
top-level bench with the cases of that commit. In
``rtl/top/dde_front_candidate_queue.sv``, line 68, it makes
``3'(distance) < accepted`` into ``3'(distance) <= accepted``, and so writes
one entry more than the queue accepts: the entry at the write pointer plus the
accepted count. That entry is free unless the queue is full after the push, and it is then the
oldest entry. Whenever the oldest entry does not leave in that cycle, it takes
the fingerprint, address and chunk of the first candidate that was not
accepted, or of lane 0's register when nothing is pushed, and the engine later
presents a result for that later anchor ahead of the older queued ones.

No case filled the queue. F1 built the bench with Verilator from the RTL of
7b1dde5, with a probe bound beside it (outside the committed bench, which may
not reach inside the engine) that recorded the queue's count at every edge.
Over the twelve runs of the bench, the greatest count was 15, in the
``hazards`` run, and the mutant passed all twelve. The ``periodic`` case then
gained a last section (*Testbench cases*, section Cases): 40 beats with one anchor
each to one bucket of bank 2, which hold the reorder buffer full with
``match_ready`` high, then 32 beats of four anchors to the other seven banks.
The ``periodic`` run with the new case and the same probe:

.. list-table::
   :header-rows: 1

   * - RTL
     - Edges with the queue full
     - Of them, with its oldest entry held
     - DROP_QUEUE, DROP_CREDIT, DIX_DROP
     - Bench
   * - As committed
     - 126
     - 126
     - 65, 329, 13
     - ``BENCH PASS``
   * - With the fault
     - 126
     - 126
     - 65, 329, 13
     - ``BENCH FAIL 35 errors``

DROP_QUEUE before the section was 2, both over four a beat, so 63 candidates
were dropped for room in the queue. The bench's first errors with the fault:

.. code-block:: text

   ERROR: edge 55626: result 377 803640000000 answers no accepted candidate
   ERROR: edge 55627: result 378 803650000000 answers no accepted candidate
   ERROR: edge 55627: result 379 803660000000 answers no accepted candidate

``signoff run signoff/dde_top.toml --only lock,design,bench,coverage,mutants``
on the new case: every run passes, 30.4 s of simulation for the twelve runs,
lines 919 of 921 and branches 350 of 352, mutants 26 of 30 (survivors 5, 12,
21 and 23, as before) and 20 of 20 in control.

Open: after a drops-allowed mark the bench checks the results as an ordered
subsequence of the candidates, with each hit matching an earlier miss, and
does not know which candidates the engine had to drop. A queue that dropped
its oldest entries for room, rather than the arriving candidates, would still
pass. This was found by reasoning, and no case checks it.
