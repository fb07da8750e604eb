Run W2: the top built again from its floorplan, with the bank of W1
===================================================================

What is run
-----------

The top from synthesis to its GDS and sign-off, then the project's checks on
the routed levels: the four steps of ``make signoff``, each made on its own
(``make THREADS=14 build/dde_top/6_final.gds``, then ``signoff-dde_top``,
``verify-routed`` and ``check-floorplan-routed`` at 14 threads and 14 sign-off
cores, ``signoff-dde_bank`` at 1 core beside the top's build), in a clone of
main under /var/cache with ``build/`` a link to a folder there. The clone
started with the bank's build folder of run W1 (commit ``13be637``) and an
empty top. No input of the bank's stages has changed since ``13be637``
except the placement script, whose new steps run only where fences exist:
the bank has none, and make ran its placement again and got a database
byte-identical to W1's (``4_place.odb``, SHA-256 ``b77ee1cd...``), so every
later bank stage stayed up to date by content.

The top was started four times in the first session (2026-12-25, session
start 03:50 UTC):

- 03:52, commit ``4f0f77a``: stopped in placement once the cause of W1's
  router markers had been read (``w1_whole_run.rst``, section Where the
  markers come from).
- 04:01, commit ``3868cea`` (fenced cells placed by rank): placement read
  -63.2 ps of setup at SS, TNS -3,572.5 ps, against -18.8 and -336.4 ps in
  W1. The worst paths ran from ``u_dix_link.credits[2]_reg`` to the entries'
  clock gates through a global placer buffer left at y = 214 um, 220 um
  south of its driver and its 16 loads in the link fence; 1,183 of the
  placer's 5,616 buffers stood more than 50 um from the cells that they
  join. Stopped in the clock tree stage.
- 04:17, commit ``141c667``: the removal of the placer's buffers, passed to
  ``remove_buffers`` as one word, matched no cell, and the resizer removed
  all 18,329 buffers. Placement: setup -20.3 ps at SS with one failing
  endpoint (TNS -20.3 ps), hold +10.8 ps at FF, 55,742 cells. Commit
  ``bd7e5f6`` asks for that removal plainly, and the run was started again
  at 04:33 from its placement, which came out byte-identical
  (SHA-256 ``62248448...``).

At 06:28, while the top was in global route, the clone moved to commit
``35216cd``, which changes the marker repair stage and documents only; the
inputs of every stage up to detailed route are those of ``bd7e5f6``.

The bank
--------

``make SIGNOFF_CORES=1 SIGNOFF_ARGS=--record signoff-dde_bank`` ran from
03:52 to 04:52 beside the top (60 min on 1 core) and ended ``SIGNOFF PASS
dde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``, on W1's bank databases and with W1's figures, so
``runs/signoff.csv`` did not change.

Placement
---------

``reports/4_place.rpt`` of ``bd7e5f6``: 634 s at 14 threads, 55,742 cells,
16.9% of the core less the banks; setup -20.3 ps at SS (TNS -20.3 ps), hold
+10.8 ps at FF. The link fence's cells now fill it from 423 to 451 um at 19
to 47% of each 2.7 um band (W1: 67 to 77% in the southern half, nothing
above 437 um), and no placer buffer is left. The placement picture is
``runs/img/dde_top_place.png``, reduced from the stage's ``reports/4_place.png``
(the link fence is the band at the top of the spine).

Clock tree
----------

``reports/5_cts.rpt``: 2,632 s at 14 threads (the three sessions of the
stage), 61,997 cells, 18.8% of the core less the banks. Setup repair took the
worst setup slack at SS from -117.8 ps (1,072 endpoints) to its target, and
hold repair then inserted 1,982 hold buffers for 3,801 endpoints (W1: 3,798
hold cells). After repair: setup +2.8 ps at SS (TNS 0), hold +4.8 ps at FF
(W1: +5.9 and +4.9 ps). ``reports/5_cts_ports.rpt`` reads the ``clk``
reference register 0.3 ps after the mean at SS and 0.4 ps before it at FF,
port setup +10.6 ps (``u_merge.retire_pointer[4]_reg``) and port hold
+5.9 ps.

Global route
------------

``reports/5_1_grt.rpt``: 4,170 s at 14 threads, 66,169 cells, 19.7% of the
core less the banks, overflow 0 on every layer (M3 the fullest at 30.6%), no
slew, capacitance or fanout miss (``5_1_grt_drv.rpt`` empty). Setup repair
found 1,015 endpoints under its target and ended at +24.9 ps; hold repair
inserted 3,075 hold buffers and ended at +11.8 ps. After both: setup
+30.5 ps at SS (TNS 0), hold +9.6 ps at FF. W1 read -1.0 ps and +11.0 ps at
the same stage, since its hold repair took setup from +22.4 ps back to
-1.0 ps at ``dix_data[42]``. ``reports/5_1_grt_ports.rpt``: port setup
+30.5 ps (``u_merge.u_match_gate.u_icg/ENA``), port hold +11.4 ps, the
``clk`` reference register within 0.1 ps of the mean at both corners.

Detailed route
--------------

The first session stopped at about 09:45 with the top in the twelfth of its
15 passes, and took the run with it; no database of the stage had been
written. The second session (2026-12-25, started 09:46 UTC) ran
``run_top2.sh`` in the same clone and build: ``make THREADS=14
build/dde_top/6_final.gds``, then ``signoff-dde_top``, ``verify-routed`` and
``check-floorplan-routed`` at 14 threads and 14 sign-off cores. Make found
every stage of the top up to global route up to date by content. It ran the
bank's marker repair stage again, since its script had changed at
``35216cd``; the bank had no marker, its ``5_2_fix.odb`` came out as before,
and no later bank stage ran.

Detailed route of the top ran from 09:48 to 13:36: 13,711 s at 14 threads,
peak 26.2 GB. Markers after each pass (``logs/5_2_route.log``): 34,684,
11,625, 10,554, 2,105, 670, 291, 203, 106, 87, 57, 49, 23, 9, 9 and **0**
after the fifteenth. The first ten counts repeat those of the first
session's start exactly, as they should at a pinned thread count. W1 ended
the same 15 passes with 41 markers; the placement of the link FIFO by rank is
the change between the two.

Marker repair, ECO and final database
-------------------------------------

``reports/5_2_fix.rpt``: no marker after the detailed route, so the stage
wrote the routed database unchanged (12 s). The marker repair therefore has
still not been seen to route a real marker on the top.

The ECO (``reports/5_3_eco.rpt``, 13:36 to 13:38) read the extracted wires
before any change: setup -13.1 ps at SS (4 endpoints, TNS -27.7 ps, worst
``u_merge.g_half[1].g_row[2].done_reg/D``), hold +0.6 ps at FF. Global
route's estimate had read +30.5 ps: the worst setup slack with extracted
wires is 43.6 ps lower than with estimated ones. Its changes, all swaps of threshold-voltage flavour that keep
every cell's footprint and every wire:

- setup: 2 cells, taking setup to +5.3 ps;
- port clocks: 12 clock buffers (the eight leaf buffers of the link's
  ``send_clk`` and their root from LVT to RVT, since the ``dix_data``
  registers came up to 52.0 ps before the mean at SS against 47.05 ps; three
  leaf buffers of ``u_merge``'s result registers from LVT to SLVT, at up to
  +44.6 ps), leaving no port register beyond 85% of the limit;
- hold: 8 clock buffers of the ``request_clk`` branches of pairs 0 and 1,
  LVT to RVT, for scan inputs at +0.6 to +3.7 ps, each with over 200 ps of
  setup slack, leaving no endpoint under 5 ps;
- slew: no pin over the limit.

The final stage (``reports/6_final.rpt``, 129 s) reads setup +5.3 ps at SS
and hold +5.6 ps at FF, 66,169 cells, 9,881.5 um2, 19.7% of the core less
the banks. ``reports/6_final_ports.rpt``: port setup +14.3 ps at
``dix_data[47]``, port hold +17.3 ps, the ``clk`` reference register 0.3 ps
before the mean at SS and 0.4 ps after it at FF. ``reports/6_clock.rpt``:
11,357 ``clk`` registers at a mean of 610.4 ps at SS (562.1 to 681.7 ps),
port registers from -37.3 to +36.6 ps of the mean against 47.05 ps. The
ECO, final and GDS stages took 13:36 to 13:41.

The routed top is ``runs/img/dde_top_routed.png``, drawn from
``6_final.gds`` by ``flow/util/gds_image.py``.

Sign-off of the top
-------------------

``make THREADS=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record signoff-dde_top``,
13:41 to 14:18 (37 min on 14 cores), ended::

    FAIL  clocks       14 of 16 items passed, 1224 s
            fail slew/func/TT: 83.577 ps (at most 60), u_top_ring_node.ring_out_data[1]_reg/CLK; 15 of 11441 pins over
            fail slew/shift/TT: 83.577 ps (at most 60), u_top_ring_node.ring_out_data[1]_reg/CLK; 15 of 11441 pins over
    SIGNOFF FAIL dde_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them ``electrical`` (13 of 13: the tie
cells of the floorplan of ``a7edd2d`` have taken away the slew at the banks'
``dsc_data[63]`` that W1 would have failed on), ``drc``, ``lvs``,
``routing``, ``slack``, ``ir`` and ``goals`` (the die at 1.3632e+05 um2 against
the freeze outline's 136,321). ``--record`` wrote the run's figures to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - W2
     - T7
   * - Setup at SS (ps)
     - +5.3, ``u_spine_pair1.g_side[0].return_valid_reg`` to
       ``u_merge.g_half[0].g_row[5].u_result_gate.u_icg/ENA``
     - +5.3
   * - Output setup at SS (ps)
     - +15.0 at ``dix_data[47]``
     -
   * - Hold at FF (ps)
     - +5.6
     - +5.7
   * - Static IR drop, VDD / VSS (% of 0.7 V; limit 2%)
     - 1.17 / **1.34** (8.2 and 9.4 mV, at ``u_bank5`` and ``u_bank4``)
     - 1.70 / 1.99
   * - Port skew of ``clk`` at SS / TT / FF (ps; limit 47.05)
     - 37.3 / 31.2 / 28.4
     - 36.0 at SS
   * - Power at TT (mW, an *estimate*)
     - 201.8
     - 201.7
   * - Cell area of the top's own cells (um2), wire length (um)
     - 9,710.8, 663,087
     - 9,534.7, 713,579

Both rails keep more than 10% of the 2% limit, which the M8 straps at
5.4 um of commit ``d92af75`` gave; T7 had 0.3%.

The clock slew miss
~~~~~~~~~~~~~~~~~~~

The 15 register clock pins over 60 ps at TT, read here with OpenSTA on
``6_final.odb`` and ``6_final.spef`` at TT (a scratch script, not kept), sit
on five leaf nets whose driver is 40 to 90 um from them, while the driver
itself gives a sharp edge (7.8 ps at ``clkbuf_3_7_0_ring_clk_regs/Y``):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver at (um)
     - Pins over 60 ps, at (um)
     - Slew at TT (ps)
   * - ``clknet_3_7_0_ring_clk_regs``
     - (125.2, 57.0)
     - ``u_top_ring_node.ring_out_*`` (7), x 117, y 119 to 130
     - 81.5 to 83.6
   * - ``clknet_3_6_0_u_merge.match_clk``
     - (158.9, 94.2)
     - ``u_merge.match_data[1,26,30,40]_reg``, y 3 to 15
     - 71.9 to 75.9
   * - ``clknet_3_4_0_u_merge.match_clk``
     - (157.1, 94.2)
     - ``u_merge.match_data[31]_reg``, y 2.4
     - 69.4
   * - ``clknet_2_3_0_clknet_tap_pair3_regs``
     - (138.6, 416.6)
     - ``u_spine_pair3.g_side[1].request_valid_reg``,
       ``return_valid_reg``, x 180, y 365 and 398
     - 64.7, 69.1
   * - ``clknet_3_3__leaf_clknet_tap_pair1_regs``
     - (164.4, 189.5)
     - ``u_spine_pair2.g_side[1].return_free_reg``, (156.1, 256.8)
     - 62.6

All are port registers, placed at their ports or beside a bank, on a leaf net
whose other loads are far away. The clock stage's ``flow/clock_leaves.tcl``
gives a register its own leaf buffer when it stands more than 120 um from
its driver or reads more than 40 ps of slew at SS on the placement estimate;
these stood 42 to 92 um away and read under 40 ps on that estimate, against
62 to 84 ps at TT on the extracted wires. Three of the nets already hold a
leaf buffer of that script beside the far registers (``clkbuf_leaf_11``,
``clkbuf_leaf_3``, ``clkbuf_leaf_5``), fed from the same long wire. Not yet
mended; the fix needs a new route of these few nets on the routed top.

Netlist checks
--------------

``make verify-routed`` (14:18 to 14:42): latency, four-state, scan shift and
SLVT share pass (SLVT 0.0%); flat timing and port budgets fail.

.. list-table:: Flat timing, both netlists with sign-off's SPEF, worst slack (ps)
   :header-rows: 1

   * - Mode, check, corner
     - All
     - Top
     - Each bank (u_bank0 to u_bank7)
     - V4
   * - func setup SS
     - +5.8
     - +5.8
     - +18.0
     - -151.0
   * - func hold FF
     - +3.8
     - +3.8
     - +5.9
     - +5.7
   * - shift setup SS
     - +161.1
     - +161.1
     - +369.4
     - +244.6
   * - shift hold FF
     - **-2.8**
     - **-2.8**, ``u_ring_reset_sync.capture_reg/SE``
     - +5.9
     - +5.7

The functional-mode path from ``scan_in[38]`` into bank 0, -151.0 ps in V4,
no longer binds: the worst functional setup path is the top's own, +5.8 ps.
The shift hold miss is on the scan enable pin of the ring reset
synchronizer's first stage, which sign-off times with ``scan_en`` held at 1 by
case analysis and the flat check with ``scan_en`` free. The flat check gives
``scan_en`` a minimum input delay of 0 on ``ring_clk`` as well in shift mode
(``scripts/flat_timing.tcl``), since the ring chains take it on their own
clock; the flow's constraints time ``scan_en`` against ``clk`` alone, so its
hold repair never saw this path. The register's clock arrives at 362.4 ps
at FF, 124.9 ps after the port's reference of 237.5 ps (it has a leaf buffer
of its own, 157 um from its tree driver), and the path of five buffers from
the port takes 370.5 ps (``verify_routed/flat_timing/shift.fast.paths``). Functional hold across
both levels, +3.8 ps, is 1.8 ps under the top's +5.6 ps alone.

Port budgets (``doc/budget_figures.rst``, written by ``make budget-table
BUDGET_RUN=W2``): every setup figure meets its budget in both modes, where V4
missed on ``scan_in`` into banks 0 and 1 and on ``rst_n`` into banks 6 and 7.
Twelve hold figures miss, the same in both modes: ``rsp_*`` out of banks 0
to 5 and 7 (-8.5 to -24.8 ps) and ``req_free`` out of banks 1 and 4 to 7
(-4.5 to -16.7 ps). These are outputs of the bank, whose hold figure is the
outside path against the delay of the top's capturing register's clock after
the bank's mean; flat timing in functional mode meets hold on every path
(above).

Floorplan check
---------------

``make check-floorplan-routed`` runs the floorplan checks on both placement
databases, then on the routed bank. The bank at placement passes 20 of 20.
The top at placement passes 18 of 19 and fails one::

    FAIL pair 3 at the north edge: top 451.188, core top 451.170

The banks of pair 3 stand 18 nm above the core's north edge, where the check
allows 5 nm (``top_pair3_edge`` in ``signoff/pending``); the die's edge lies
1.08 um further out, and sign-off's DRC and placement checks pass. No record
under runs/ gives this check's result on the top of T6 or W1, and their
databases were not read for it here. The routed bank's utilization fails, as in W1::

    utilization, cells over core less macros: 3227.9 / (10132.3 - 4213.4) = 54.5%
    FAIL utilization: 54.5% within 55.0% to 57.0% (routed)

Hand-off views from W2
----------------------

``make HANDOFF_THREADS=4 handoff`` ran in the same clone on W2's databases
and sign-off outputs (the bank's part at 1 thread beforehand, 4 s): copies
and GDS check of the top 13 s, its abstract 17 s, its three timing models
154 s, the check against flat timing 126 s. The abstract has the netlist's
659 ports as pins on M5 at their edges and spans, obstructions on M1 to M7,
and 83 VDD and 84 VSS straps on M8, 27 and 28 on M9. Each timing model has
the 659 pins, with 326 setup and 324 hold checks.

``liberty_vs_flat.txt``, flat less model over the sampled ports
(23 input and 16 output figures a column):

.. list-table::
   :header-rows: 1

   * - Arc
     - With the SDC (ps)
     - Nominal (ps)
   * - Input setup, SS
     - -4,740.1 to +254.3
     - -4,806.1 to 0.0
   * - Input hold, FF
     - -34.4 to +36.3
     - -74.5 to 0.0
   * - Clock-to-output, SS
     - +22.3 to +58.8
     - -4.4 to +3.5
   * - Clock-to-output, FF
     - -159.7 to -37.9
     - -136.1 to -15.1

Where the first registers are the top's own, the nominal input figures agree
to 0.1 ps. The extremes are the scan inputs that pass into a bank:
``scan_in[157]``, the ring chain of bank 7, whose model check carries the
bank view's setup check raised to the shift budget (4,843.9 ps against
103.8 ps flat in ``func``), and ``scan_in[38]`` (-135.0 ps nominal), as in
T7. ``flat_timing.txt`` holds the worst endpoint of each of the 36
contexts, modes and corners; one is negative, the shift hold of the top
(-2.78 ps).

Why the clock slew missed
-------------------------

Read in a scratch session on W2's ``5_cts_clock.odb`` (placement estimate,
SS): 80 clock pins of ``all_registers`` read over 40 ps. Sixteen are the
banks' own clock pins, which the script leaves to the bank views' limits;
the other 64 are register pins on 9 nets, each of them one of the 12 nets to
which ``flow/clock_leaves.tcl`` had added a leaf buffer. The
script added each buffer as soon as it had judged a register; the change
took the estimated wires off that net, so the net's other registers were
then judged on a net without wires and passed. In W2, ``clkbuf_leaf_11``
took ``u_top_ring_node.ring_out_data[0]_reg`` off
``clknet_3_7_0_ring_clk_regs``, whose seven other registers beside it read
73 to 75 ps on the same estimate and 81.5 to 83.6 ps at sign-off. Setting the
clock wires' RC to M2 or M3 instead of M5 for the estimate changed none of
these figures by more than 0.4 ps. The leaf nets were routed mostly on M2
and M3 (``clknet_3_7_0_ring_clk_regs``: about 73 of 84 um on M3), though
the flow gives clock nets M4 to M7.

Commit ``2fbd73d`` judges every register before adding any buffer, and gives
the far registers of one net that stand within 15 um of each other one
shared buffer. The clock step of the clock tree stage, run again in a
scratch folder on W2's ``5_cts_tree.odb``, added 22 buffers for 75 registers
(W2: 12 for 12), after which no register clock pin reads over 40 ps at SS
on the estimate (one at 40 ps).

Run W3, started at 15:01 in a new clone of ``2fbd73d`` with a copy of
W2's build folder, takes the top again from its clock tree stage: the tree
session wrote a database byte-identical to W2's, and the clock and repair
sessions, global and detailed route and the later stages follow.

Result of W2
------------

``make signoff``'s four steps on W2 would end ``1 passed, 3 failed``: the
bank signs off, the top fails one sign-off check (clock slew at TT on 15
pins), the netlist checks fail on flat shift hold (-2.8 ps) and on 12 port
hold figures, and the floorplan check fails on the bank's utilization and on
pair 3's edge.
Against V4 and T7: the flat functional setup miss (-151.0 ps) and all setup
budget misses are gone, the IR drop has its margin (1.34% against 1.99%), the
top's tie slew is mended, and the ECO was 2 swaps for setup.
