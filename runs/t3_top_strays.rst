T3: stray repeaters taken out of the top's fences, and the routed top
=====================================================================

Run T3 is the top's clock tree stage and global route, ``make
build/dde_top/5_1_grt.odb`` with 8 threads a stage, on T2's placement and the
views of bank run R5, with the repeater search that ``flow/cts.tcl`` now runs
at the top (commit 607f6db). It was made in a build folder of its own while T2
was in detailed routing, and then taken on to GDS.

Cause
-----

T2's worst path at global route ran from ``u_dix_link.write_index[0]`` to
``u_dix_link.g_entry[8].flit[54]``, both in the link's fence at the north end.
Its data went from about y = 425 um down to y = 198 um and back, twice,
through 17 buffers (about 860 ps). Timing-driven global placement keeps the
buffers that it inserts, and the placement step maps only the fence's cells
and their logic into the fence, so those buffers stayed where the unfenced
placement had put them.

The clock was measured on T2's tree database and after its repair. Free and
gated registers under one tap arrive within 6 to 14 ps of each other at SS.
The BUFx16f chains that the tree builder puts ahead of each tap's free
registers (4 to 6 cells, 82 to 121 ps) match the clock gate and its own
subtree on the gated side, so they were kept. The 97 ps between launch and
capture on T2's worst path fall to 39 ps once the 58.7 ps of reconvergence
pessimism are taken off, and most of that is the 5% derate over the 200 ps of
tree below the tap. The skew named in the T1 record as the cause was read
without that credit.

Fix
---

Before the clock work of the repair session, every data repeater tree at the
top that has a buffer more than 50 um outside the box of its driver and loads
is taken out and built again by ``repair_design``. Trees that reach a port,
clock nets and clock gates are left alone. The bank, which has no fences,
is not searched. In T3 518 buffers in 132 trees were taken out and 156 put
in. The trunk, the taps and the banks' clock pins came out as in T2 (banks
hung at 414.6, 414.0, 431.1 and 416.6 ps against 421.9 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Cells
     - Setup SS (ps)
     - TNS (ps)
     - Hold FF (ps)
   * - Clock tree and repair
     - T2
     - 62,064
     - -15.6
     - -89.4
     - +4.4
   * - 
     - T3
     - 61,692
     - +6.4
     - 0.0
     - +4.4
   * - Global route, before repair
     - T2
     - 
     - -40.6
     - -2,241
     - 
   * - 
     - T3
     - 
     - -34.4
     - -1,581
     - 
   * - Global route
     - T2
     - 65,175
     - -17.9
     - -102.6
     - +2.6
   * - 
     - T3
     - 64,759
     - +5.4
     - 0.0
     - +2.2

T3's global route took 3,053 s, and the second setup pass was not needed.
T2's three worst paths pass by +61 to +265 ps, and the worst path left is
``u_top_registers.event_held[26]`` to a counter register under the pair 0
tap (+5.4 ps). A trial of the same change at 6 threads gave the same figures.

Detailed route, ECO and GDS
---------------------------

The detailed route ran from T3's global-route database at 12 threads (commit
04f87a8), 8,950 s for the stage, with a peak of 25.1 GB. The router's markers
fell to zero in its 13th pass, within the top's limit of 15:

.. code-block:: text

   35624  11104  10030  1717  647  345  143  111  94  64  8  2  0
   Total wire length = 719629 um.
   Total number of vias = 700040.

T2's route of the same placement stood at 61 markers from its 12th pass on.
The passes took 21, 31, 27 and 21 minutes, then 11 minutes or less each.

On the extracted wires setup was -28.7 ps at SS (TNS -135.3 ps), on the
ring node's read path. The ECO stage (commit aa4c3d6), which at the top
swaps threshold voltages alone and adds no cells, brought it to +2.0 ps with
no cell moved and no new wire. Hold at FF stayed at +0.2 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Router markers
   * - Global route
     - +5.4
     - 0.0
     - +2.2
     - 
   * - Detailed route, extracted
     - -28.7
     - -135.3
     - +0.2
     - 0
   * - ECO and final
     - +2.0
     - 0.0
     - +0.2
     - 0

The final stage counts 64,759 cells and 18.3% of the core less the banks.
Its clock report gives 11,351 ``clk`` registers at 573.1 ps mean insertion at
SS (535.3 to 603.9 ps), and the 490 port registers within -24.5 and +24.7 ps
of the mean. Three pins break the 320 ps slew limit, two of them the inputs
of ``place8204`` and ``place8205`` at 373.7 ps.

Not done
--------

T3's placement is T2's, since the change lies in the clock tree stage.
The buffers are still left outside the fences at placement, where mapping
them into their fence would be the better fix, and the tap subtrees (200 to
260 ps below each tap) are deeper than they need to be.

Sign-off run
------------

The top's whole sign-off run (``signoff run signoff/dde_top.toml --record``,
``-j 7``, patience 3) read T3's final database and GDS with the views and the
passing run R6 of the bank. A first run of 3,190 s listed two structure items
and twelve reset crossings that the configuration did not yet name, and failed
14 checks only on pending rows that nothing failed under any more. With the
ports and crossings named and the pending list made exact, the second run
(about 52 minutes) ended ``SIGNOFF OPEN dde_top (not signed off): 25 passed;
open: ir, slack, clocks, electrical``, with these misses:

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.039932 ns (at least 0), scan_in[45] to u_bank0/scan_in[7]; 1 of 24353 endpoints miss
   OPEN  ir           fail drop/VDD: 8.619 % (at most 2), 60.3 mV at u_bank4 (53.676, 298.856)
                      fail drop/VSS: 8.4617 % (at most 2), 59.2 mV at u_bank0 (53.676, 98.696)
   OPEN  electrical   fail slew/func/SS: 3 pins over; worst place8205/A 0.3737 ns (at most 0.32)
   OPEN  clocks       fail slew/func/TT: 165.95 ps (at most 60), u_ring_reset_sync.capture_reg/CLK; 3 of 11435 pins over

Sign-off's figures for the run: 46,452 synthesized cells, cell area
9,393.8 um2, wire length 719,630 um, power 202.06 mW,
setup -39.9 ps and hold +0.24 ps over 49,366 timed endpoints. Each bank
counts in the power with the 23.67 mW of its own run. The drc check ran the
deck on 270 of the die's 1,350 windows, and the other windows were not
checked.

The scan-input miss is a flow fault: the flow's own timing set a false path
on the scan inputs for setup, while sign-off times them in functional mode
with the top's 100 ps budget. The IR drop is read with one source point for
each bump, from the feed points in the top's power configuration. Its cause
inside the banks has not been examined. The ``ring_clk`` slew comes from the
clock tree stage, which moves each reset synchronizer's first stage beside its
port's input buffer after the tree is built. ``u_ring_reset_sync.capture_reg``
therefore stands at (18.8, 1.1) um, 170 um from its leaf buffer
``clkbuf_3_4__f_ring_clk_regs`` at (120.7, 71.6) um. Moving the flops before
the tree is built would avoid it, and has not been done.
