R2 to R5: the bank to GDS with its fixes, and the ECO stage
===========================================================

Run R2 is ``make views gds-dde_bank`` on commit 24f74fd's netlist with the
fixes that run R1 called for: the scan step removes the buffer behind each
``scan_out`` tie, the ``ring_clk`` chain takes port 14 and is timed against
``ring_clk``, the descriptor SRAMs stand eight rows apart, and the crossings
have entries. Every stage ran with 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Util.
     - Setup SS (ps)
     - Hold FF (ps)
     - Time
   * - Placement
     - 17,276
     - 51.5%
     - +33.3
     - -9.6
     - 52 s
   * - Clock tree and repair
     - 20,321
     - 59.1%
     - -8.2
     - +4.8
     - 63 s
   * - Global route and repair
     - 21,831
     - 62.3%
     - +0.7
     - +11.3
     - 276 s
   * - Detailed route (0 markers)
     -
     -
     -
     -
     - 1,966 s
   * - ECO, extracted, before
     -
     -
     - -1.0
     - +1.9
     -
   * - Final (R5)
     - 21,831
     - 62.3%
     - +5.0
     - +1.9
     - 33 s

A first route with the 5 ps hold margin of run R1 left three scan-shift
endpoints 2.8 ps short of hold at FF on the extracted wires, so global route
now repairs hold with a 12 ps margin. The repair put 929 hold buffers in and
took setup at global route from +24.2 to +0.7 ps. Clock insertion is 285 ps at
SS and 165 ps at FF, with the port registers 0.6 to 20.8 ps after the mean.

The ECO stage (``flow/eco.tcl``) took four tries to get right:

* R2 extracted the routed database in the session that then repaired and
  wrote it. The repair put three hold buffers in, and a route of only the
  touched nets routed every net again over the old wires (589,479 markers
  after the first pass), so it was stopped. The next version extracted in the
  same session again, found setup -1.0 ps at a write-data pin of
  ``u_bucket_low``, and cured it with one threshold-voltage swap
  (``place1634``, BUFx2 R to L) that left the wires standing. Sign-off then
  failed drc on 8,991 V1 enclosure markers and two wires missing from the
  GDS, and the router's own check on 1,933 corner-spacing markers, because
  extraction drops the router's patches from the database.
* R3 extracts in a session of its own and repairs in a second one that reads
  the SPEF. drc and the router's rules passed, but two nets of the swapped
  buffer were open: ending the router's incremental mode had routed them
  again and dropped their wires.
* R4 wrote the database without ending the incremental mode, and the two
  nets were still open: the router drops the wires of every net that the
  resizer reports to it, even for a swap of masters.
* R5 detaches every signal wire from its net while the resizer works and
  attaches them again afterwards. The two nets keep their 1,031 and 871 um of
  wire, and the swap still takes setup from -1.0 to +4.9 ps.

The bank's views came out byte for byte the same from R2, R3 and R4. R5's
Liberty models differ from them in 20 arcs at SS and 19 at FF, by at most
0.16 ps (694.44 against 694.28 ps in one setup arc), because the two nets now
have their wires. The top was placed, given its clock tree and routed against
R2's views and finished against R5's (run T1).

Utilization is 62.3% against the specification's 56%. The floorplan took 12%
for the tree, repair and hold buffers over the scan netlist, and the routed
bank grew by 24.7% (2,648.9 to 3,303.0 um2), of which 2,271 hold buffers for
the scan-shift paths are the largest part. The outline at RTL freeze is
derived from this growth.

Sign-off
--------

``signoff run signoff/dde_bank.toml --record`` on R5 gave
``SIGNOFF PASS dde_bank: 27 passed``, with frozen, antenna, rebuilt, levels,
goals, faults and record not applicable. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R5
   * - Setup at SS, func and shift (ps)
     - +6.3
     - +4.9, +79.1
   * - Hold at FF (ps)
     - +2.5
     - +1.9
   * - Clock insertion at SS, skew, port skew (ps)
     - 283, 42, 20.6
     - 285, 48.5, 25.0
   * - Clock slew (ps)
     - 31.5
     - 33.1
   * - Power (mW), of which SRAMs
     - 23.6
     - 23.7, 21.6
   * - Static IR drop
     - 0.51%
     - 0.77% (5.4 mV, limit 1%)
   * - Mutants caught, all and control
     - 83.3%
     - 96.7%, 95%
   * - Router markers, DRC beyond stock
     - 1, 0
     - 0, 0
   * - Crossings without an entry
     - 426
     - 0 (425 crossings)

The drop rose at the same power, and its cause has not been examined. The bank's
mutant draw still leaves one survivor that the top-level testbench cannot
reach: the spine keeps only 24 bits of a result's anchor address, so a stuck
bit 30 of the matched address (mutant 28) never shows at the top's ports.
