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
