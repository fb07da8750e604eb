Trial T11: one tie cell for each load at the top
================================================

Cause
-----

Run W1's placement and global route reports of the top
(``reports/4_place_drv.rpt``, ``reports/5_1_grt_drv.rpt``) list eight slew
violations, one at ``dsc_data[63]`` of each bank: up to 3.0 ns at placement
and 886 to 1,882 ps after global route, against the 100 ps that the bank's
views allow at their inputs. The eight pins and a buffer to
``match_data[47]`` share one net, driven by the single
``TIEHIx1_ASAP7_75t_L`` that synthesis left for the RTL's constant 1 at the
foot. The design repair at placement and global route left that net alone.

To see whether sign-off's electrical check counts a tie-driven pin, its
electrical check alone was run on the routed top of run T7 with W1's bank
views (a scratch project, ``signoff run signoff/dde_top.toml --only
electrical``, 1 core, 13 min 51 s). It failed: the slew check counts
``u_bank7/dsc_data[63]`` at 2.184 ns at SS (func and shift, SS, TT and FF all
fail). That top was built against R8's views, which had no input slew limit,
so the same run also counted 1,262 pins over 100 ps at SS; these are not a
figure of W1, whose repairs see the limit. Capacitance and port buffers pass.
W1's top therefore cannot pass sign-off as built.

Change
------

``flow/floorplan_top.tcl``, a script of the top alone: after the banks are
placed and the rows cut, ``repair_tie_fanout`` gives each load of a TIEHI a
tie cell of its own. The copies take their loads' names (``u_bank0_2`` and so
on), which the top's scripts would match as banks, and stand in the halo
beside the bank pin where no row lies, where the supply check of the power
grid stage fails on them; they are therefore renamed ``tiehi_N`` and left
unplaced for the global placer. The stage stops if a tie cell drives more or
less than one load. The TIELO cells drive only the scan_out placeholders,
which the scan step removes. No script of the bank changes, so the bank of
W1 stays valid.

Trial
-----

Floorplan, power grid and placement of the top at 2 threads, on W1's
synthesized top and W1's bank (a scratch copy of the build):
``tie cells: 9 TIEHIx1_ASAP7_75t_L, each with one load``; the power grid
checks pass; placement took 601 s; ``reports/4_place_drv.rpt`` is empty (W1:
the eight lines above); the ties stand beside their bank pins
(``tiehi_1`` at 115.128, 124.740 um, 2.2 um east of ``u_bank0``'s edge);
57,882 cells, 17.2% of the core less the banks, setup -16.4 ps at SS (W1 at 14
threads: 57,779 cells, -18.8 ps). The trial did not go on past placement.
