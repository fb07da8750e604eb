R1: the bank routed and through a whole sign-off run
====================================================

The bank was taken from placement through the clock tree, global and detailed
routing, fill, GDS and its views for the top (``flow/cts.tcl``,
``flow/route.tcl``, ``flow/finish.tcl``, ``flow/views.tcl``, ``flow/gds.py``),
with 4 threads a stage, and ``signoff run signoff/dde_bank.toml`` was run on
the result. The stages were run by hand with make's own commands while the
scripts still changed, so ``make`` will rebuild the bank from the clock tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Time
   * - Clock tree
     - +9.6
     - +4.0
     - 
     - 2 min
   * - Global route
     - +25.8
     - +4.3
     - 0
     - 208 s
   * - Detailed route, final (extracted)
     - +6.3
     - +2.5
     - 
     - 57 min

Clock insertion is 283 ps at SS and 164 ps at FF. Sign-off read 42 ps of
skew, 20.6 ps at the port registers (limit 30) and 31.5 ps of clock slew (limit
60). Swapping the 39 clock gates from ICGx1 RVT to ICGx4 LVT narrowed the
spread of gated registers from up to 140 ps to about 37 ps.

The whole run gave FAIL. lock, size, design, bench, coverage, sdc, constrained
and exceptions passed. Power was 23.6 mW and static IR drop 0.51% of the
supply (the bank's share is 1%), and DRC found only the 12,750 markers that
stock blocks also give. The real misses:

::

    mutants    83.3 % of 30 (at least 85)
    structure  15 scan_out nets with two drivers
    crossings  426 crossings without an entry
    slack      -4.46 ns in shift on scan_in[14] to scan_out[14]
    routing    1 marker, M4 spacing between the abutting descriptor SRAMs
    record     no row in runs/signoff.csv

The other checks failed only because their rows in the open-item list were
written before the run and nothing failed under them. The list now holds the
misses above instead. The fixes are a gap between the descriptor SRAMs, the
removal of the tie buffers on the scan outputs, the shift SDC's treatment of
the ring clock's chain, and the crossing entries.

The top reached global route outside the committed flow at -79.3 ps worst
setup (TNS -874 ps), on a path inside the DRAM-index link between registers
whose clocks arrive 110 ps apart, so detailed routing was held back.
