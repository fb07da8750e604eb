S1: first synthesis of both levels
==================================

Yosys with the project's script (``flow/synth/synth.tcl``), LVT and RVT SS
libraries, one delay-driven ABC pass at 941 ps, no SLVT. Timing is OpenSTA on
the synthesized netlist at SS with the project's SDC and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Worst setup (ps)
   * - ``dde_bank``, ``QUEUE_DEPTH`` 16
     - 14,519
     - 3,739
     - 2,137
     - -97
   * - ``dde_top``, bank as a black box
     - 47,446
     - 11,435
     - 6,915
     - -89

The bank at ``QUEUE_DEPTH`` 8, 16 and 24 gave 12,818, 14,519 and 16,141 cells.
The specification's 21,000 cells a bank is out of reach by the queue alone, so
``QUEUE_DEPTH`` was set to 24, the nearest, and the planned size stays
corrected in the specification rather than padded. At 24 the bank has 15,311
cells and 4,326 flops (run C1). The top is 2.6 times its planned 18,000, as
the design review expected (R8), and within 1.5 times the locked ceiling.

The synthesis ran while the units were still being written. The bank's worst
path then was the window compare behind the ECC decode, and the top's worst
were 128 bits of the sampler's selection of the first four fingerprints of a
beat. The RTL that was committed and placed had these in later form, and the
placed runs P3 and P4 give its timing. No synthesis-only timing of the
committed RTL is recorded.
