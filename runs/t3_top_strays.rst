T3: stray repeaters taken out of the top's fences
=================================================

Run T3 is the top's clock tree stage and global route, ``make
build/dde_top/5_1_grt.odb`` with 8 threads a stage, on T2's placement and the
views of bank run R5, with the repeater search that ``flow/cts.tcl`` now runs
at the top (commit 607f6db). It was made in a build folder of its own while T2
was in detailed routing. Its detailed route, started again at commit ddfa18e
with the top's limit of 15 passes, was running when this record was written.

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

Not done
--------

T3 has no finished detailed route, extraction or sign-off run. Its placement
is T2's, since the change lies in the clock tree stage.
The buffers are still left outside the fences at placement, where mapping
them into their fence would be the better fix, and the tap subtrees (200 to
260 ps below each tap) are deeper than they need to be.
