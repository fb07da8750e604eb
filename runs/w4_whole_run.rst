Run W4: the whole ``make signoff`` from an empty build
======================================================

What is run
-----------

``make signoff`` in a clean clone of main under /var/cache with an empty
``build/`` (a link to a folder there), run in two sessions with the build
kept between them, since the whole run takes longer than six hours of one
session. It started at commit ``a3da160``. Two stages of the top were
mended on the way, and the run went on in the same build after each commit:

- ``b90fc4b``: the marker repair takes a grid via stack off at a marker
  instead of routing the whole top again (section Detailed route and marker
  repair);
- ``2c1ecfe``, ``d12155f`` and ``93dd74e``: the ECO's hold swaps take cells
  on the data part of a path only (section ECO and final database).

These commits change only ``flow/route_fix.tcl``, ``flow/eco.tcl`` and a
test script. ``make`` reruns a stage when the content of its inputs changes,
so at each commit it reran the marker repair or the ECO of both levels and
the stages after them, and took every earlier stage as built. At ``93dd74e``
every stage of both levels is up to date by the content of its inputs, and
the sign-off runs and the netlist checks ran there. A copy of the locked
limits stood beside the clone, so that the ``lock`` check compared them.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Command and stages
   * - A, session of 2026-12-25 from 16:02 UTC, 21:06 to 23:28
     - ``a3da160``
     - ``make THREADS=8 views`` (the bank from RTL to its timing views and
       abstract) beside the top's synthesis; then ``make SIGNOFF_CORES=1
       SIGNOFF_ARGS=--record signoff-dde_bank`` beside ``make THREADS=14
       build/dde_top/5_1_grt.odb``
   * - B, session of 2026-12-25 from 23:47 UTC, 23:47 to 04:10
     - ``a3da160``
     - ``make THREADS=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record signoff``:
       the bank's sign-off again, the top's detailed route (23:52 to 03:03),
       and the marker repair, stopped at 04:10
   * - C, 04:11 to 04:25
     - ``b90fc4b``
     - the same command: the bank's sign-off, the top's marker repair, ECO,
       final database and GDS; stopped in the top's sign-off once the ECO's
       report was read
   * - D to F, 04:25 to 04:38
     - ``2c1ecfe``, ``d12155f``, ``93dd74e``
     - ``make THREADS=14 build/dde_top/6_final.gds`` at each: the ECO of both
       levels, and the top's final database and GDS at ``2c1ecfe``
   * - F, from 04:38
     - ``93dd74e``
     - ``make THREADS=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record signoff``:
       both sign-off runs, ``verify-routed`` and ``check-floorplan-routed``

Thread counts are pinned in each command. Every stage of both levels was
built in this run; none was copied from an earlier one. The bank's marker
repair and ECO ran again at 14 threads in parts C to F and wrote databases
byte-identical to part A's, so its final database, GDS and views are part
A's.

The bank
--------

Stage times at 8 threads (file times of each stage's database): synthesis
12 s (15,311 cells, 6,461.4 um2), floorplan and grid 31 s, placement 53 s,
clock tree 2 min 8 s, global route 226 s, detailed route 1,534 s with 0
markers, marker repair, ECO and final database 1 min 4 s, the three timing
views, one session a corner, and the abstract 66 s: 35 min 20 s in all.
The placement, clock tree, routed and final databases are byte-identical to
those of run W1 (SHA-256 ``b77ee1cd``, ``ca1c8141``, ``cc7c3907`` and
``c6b3b877`` at the head), so every bank figure is W1's again.

``reports/6_final.rpt``: 21,208 cells, 3,227.9 um2, 54.5% of the core less
the macros, setup +9.5 ps at SS and hold +5.9 ps at FF.

Sign-off of the bank, with ``--record``, on one core beside the top's stages
(48 min 33 s) and again on 14 cores in parts B, C and F (4 min 27 s
to 10 min), ended each time::

    SIGNOFF PASS dde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check compared the locked limits. ``runs/signoff.csv`` was
written with the same bank figures as W1's: setup +9.9 ps, hold +5.9 ps,
power 23.6 mW (an estimate).

The top to global route
-----------------------

At 14 threads: synthesis 38 s (beside the bank), floorplan 13 s, power grid
1 min 51 s, placement 528 s, the clock tree's two sessions 3 min 51 s, the
clock tree stage with its timing repair 1,927 s and global route 3,605 s.

- ``4_place.odb`` is byte-identical to run W3's (SHA-256 ``62248448`` at
  the head): setup -20.3 ps at SS with ideal clocks, 55,742 cells.
- ``reports/5_cts.rpt``: 62,230 cells, 18.8% of the core less the banks,
  setup +2.8 ps at SS and hold +4.8 ps at FF, the same figures as the one
  thread run of ``top_hold_targets`` on W3's tree (*Clock structure*,
  section Timing repair after the tree). ``reports/5_cts_ports.rpt``: port
  setup +10.5 ps, port hold +5.9 ps.
- ``reports/5_1_grt.rpt``: 66,527 cells, 19.8% of the core less the banks,
  setup +37.1 ps at SS and hold **-0.2 ps** at FF. The setup target of
  ``a3da160`` (60 ps, and 55 ps after hold repair) was not reached: the
  second setup pass after hold repair stopped at +37.1 ps (W3: +33.2 ps
  under the old target). The hold miss is one endpoint,
  ``u_spine_pair1.bank_rst_n_reg`` to
  ``u_merge.g_half[0].g_row[13].address[8]_reg/SI``, left by that second
  setup pass; the ECO's hold swaps are there for it.
  ``reports/5_1_grt_ports.rpt``: port setup +37.1 ps, port hold +7.7 ps.

Detailed route and marker repair
--------------------------------

Detailed route ran from 23:52 to 03:03: 11,469 s at 14 threads, peak
26.8 GB (W3: 10,197 s). Markers after each pass (``logs/5_2_route.log``):
34,886, 11,409, 11,382, 1,694, 537, 306, 171, 106, 89, 81, 66, 51, 22, 3, 2
and 2, where the stage ends after 15 passes (``flow/detail_route.tcl``). The
two left lie on M3 at x = 174.9 um, between signal wires and VSS:

- a short, ``net16108`` against VSS at (174.924, 186.823) - (174.925,
  186.857);
- a spacing marker, ``net15941`` against VSS at (174.834, 184.123) -
  (174.835, 184.157).

Both VSS shapes are the M3 enclosure of a grid stack from an M2 rail to the
M5 strap at x = 174.82 to 174.94 um: a V2 via, an M3 fill shape
(174.835 to 174.925 um), a V3 via whose M3 enclosure reaches 174.926 um, and a
V4 via. The router kept its wire against the fill's edge, 1 nm inside the
via's enclosure.

The marker repair of ``a3da160`` took the two nets' wires off and ran the
detailed router again. Its first pass covered the whole die (17 min 28 s,
1,589 markers), its second 18 min 24 s (1,469); in the third it stopped with
DRT-1231 at ``u_front.u_issue.descriptor_valid_reg/SI``, a pin on a net
that had not been touched, took that net's wires off too, and began again
from the first pass. At that pace the stage would have taken two to three
hours, and the run was stopped at 04:10.

Commit ``b90fc4b`` takes such a stack off instead: where a marker lies
between one signal net and a supply net's vias or fill on the marker's
layer, the stage removes those shapes and the vias joined to them through
layers that hold no rail or strap of that net there, and keeps the rail and
the strap (*Floorplan*, section Power grid). It runs the router's own check
(``drt::check_drc_cmd``) on a window 2 um around each marker, before the
change in a session of its own and after it, and stops if the marker stays
or a new marker comes. ``reports/5_2_fix.rpt`` of part C:

.. code-block:: text

   after the detailed route: 2 markers
   supply stack: Short on M3 at (174.9240, 186.8230) - (174.9250, 186.8570), net:VSS net:net16108: 4 shapes of VSS taken off (M3 DRCFILL, VIA34_1_2_58_52, VIA23_1_3_36_36, VIA45_1_2_58_58); the router's check in the window (172.924, 184.823, 176.925, 188.857): 1 markers before, 0 after, 0 new
   supply stack: Metal Spacing on M3 at (174.8340, 184.1230) - (174.8350, 184.1570), net:VSS net:net15941: 4 shapes of VSS taken off (M3 DRCFILL, VIA34_1_2_58_52, VIA23_1_3_36_36, VIA45_1_2_58_58); the router's check in the window (172.834, 182.123, 176.835, 186.157): 1 markers before, 0 after, 0 new
   router violations 0 after the repair
   29 s

The window check was run once on a bad input: ``flow/util/route_fix_bad_input.tcl``
gave ``net15941`` an M3 shape on the spot of the fill at the short, in a
copy of this run's ``5_2_route.odb``, so that the marker is also a short
between two signal nets. On that copy the stage took the stack off, read 3
markers before and 1 after in the window, the short between the two signal
nets at the marker's box, and stopped with exit status 1.

ECO and final database
----------------------

The ECO (``reports/5_3_eco.rpt``) read the extracted wires before any
change: setup **+32.9 ps** at SS and hold +1.5 ps at FF (W3: -9.1 and
+2.8 ps). Global route's estimate had read +37.1 ps, so the extracted wires
read 4.2 ps worse for setup, where W3's read 42.3 ps worse; this record does
not find the cause of that difference. Its changes, all swaps of threshold-voltage flavour that keep every
footprint and wire:

- port clocks: 13 clock buffers, the eight leaf buffers of the link's
  ``send_clk`` and its root from LVT to RVT (the ``dix_data`` registers up to
  49.7 ps before the mean at SS, against 47.05 ps), and a leaf buffer and two
  buffers above it of ``u_merge``'s result registers from LVT to SLVT (up to
  +56.7 ps), leaving no port register beyond 85% of the limit;
- slew: no pin over the limit;
- setup: none needed.

Hold. The hold swaps of ``a3da160``'s ECO (run in part C) walked each path
from the clock source and swapped 596 clock buffers in six rounds, up to the
tree's root, moved the mean arrival of ``clk`` from 611.7 to 716.5 ps at SS,
and left hold at -41.7 ps, setup at -0.1 ps and port registers from -94.9
to +78.3 ps of the mean. Part C was stopped there. ``2c1ecfe`` and
``d12155f`` still read the path from the wrong end, and the new guard took the first round's 39 clock buffer swaps back
(hold +1.5 to -67.2 ps, setup +24.9 to -63.0 ps). At ``93dd74e`` the path is
read from its source, and no data-path cell of the 66 endpoints under the
5 ps margin is an LVT or SLVT cell with 40 ps of setup slack: 60 of them are
``u_front.u_rabin.term_1`` registers fed straight from another register's
output. The ECO made no hold change; its database is byte-identical at
``2c1ecfe``, ``d12155f`` and ``93dd74e``.

``reports/6_final.rpt``: setup **+24.9 ps** at SS and hold **+1.5 ps** at
FF, 66,527 cells, 9,926.2 um2, 19.8% of the core less the banks.
``reports/6_final_ports.rpt``: port setup +32.5 ps at ``dix_data[43]``,
port hold +8.3 ps, the ``clk`` reference register within 0.05 ps of the
mean. ``reports/6_clock.rpt``: 11,357 ``clk`` registers at a mean of
611.7 ps at SS (566.2 to 683.9 ps), port registers from -34.8 to +37.4 ps of
the mean against 47.05 ps.

Sign-off of the top
-------------------

``signoff-dde_top`` in part F, with ``--record`` on 14 cores, 04:43 to
05:19 (36 min 20 s), after the bank's again (04:38 to 04:43, ``SIGNOFF PASS
dde_bank``, 28 checks), ended::

    PASS  routing      6 of 6 items passed, 2169 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``lock`` check compared the locked limits, and ``levels`` found the
bank's whole run on this GDS and RTL. ``--record`` wrote the run's figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - W4
     - W3
   * - Setup at SS (ps)
     - **+24.9**, ``u_merge.g_half[0].select[6]_reg`` to
       ``u_merge.match_data[1]_reg/D``
     - +2.2
   * - Output setup at SS (ps)
     - +32.6 at ``dix_data[43]``
     - +23.2
   * - Hold at FF (ps)
     - **+1.3**, ``u_front.u_rabin.history_2[87]_reg`` to
       ``u_front.u_rabin.term_1[343]_reg/D``
     - +5.5
   * - Shift mode: setup at SS, hold at FF (ps)
     - +146.1, +1.3
     - 
   * - Clock slew at TT (ps; limit 60)
     - 43.9 at ``u_spine_pair3.g_side[1].return_free_reg/CLK``, 0 of
       11,441 pins over
     - 43.2
   * - Port skew of ``clk`` at SS / TT / FF (ps; limit 47.05)
     - 37.4 / 36.2 / 36.0, at ``u_merge.match_data[32]_reg``
     - 38.4 / 34.1 / 31.7
   * - Static IR drop, VDD / VSS (% of 0.7 V; limit 2%)
     - 1.17 / 1.34 (8.22 and 9.39 mV, at ``u_bank5`` and ``u_bank4``)
     - 1.17 / 1.34
   * - Power at TT (mW, an *estimate*)
     - 201.8
     - 201.8
   * - Slew, capacitance
     - 0 pins over in either mode at any corner
     - 0
   * - Cell area of the top's own cells (um2), wire length (um)
     - 9,755.5, 664,803
     - 9,715.3, 663,750
   * - Testbench mutants, all and control; line and branch coverage
     - 86.7% (26 of 30), 100% (20 of 20); 99.8%, 99.4%
     - the same

Setup is 22.7 ps better than W3's, so the top's setup margin is now above
the +5.3 ps of run W2 that the closure aims to beat. Hold is 4.2 ps thinner
than W3's and below the +5.7 ps to beat: the worst hold paths run from one
``u_front.u_rabin`` register straight into another, with no cell between
them that a swap could slow, and the ECO adds no cells on the routed top.

Netlist and floorplan checks
----------------------------

``verify-routed`` in part F, 05:20 to 05:46, on sign-off's netlists and
SPEF of both levels:

- Latency: 10 cycles in every bank, 24 same-cycle pairs. Four-state: pass.
  Scan shift: the bank's 15 chains (longest 304 flops) and the top's 158
  (longest 307) shift. SLVT share: 0.0% (4 SLVT cells, the ECO's clock
  buffer swaps). All PASS.
- Flat timing, worst of the eight contexts and the top (ps), **PASS**:

  .. list-table::
     :header-rows: 1

     * - Mode, check, corner
       - W4: all, top, each bank
       - W3: all
     * - func, setup, SS
       - +18.0, +24.1, +18.0
       - +13.3
     * - func, hold, FF
       - +1.3, +1.3, +5.9
       - +4.6
     * - shift, setup, SS
       - +146.1, +146.1, +369.4
       - +145.2
     * - shift, hold, FF
       - +1.3, +1.3, +5.9
       - -0.02

  The shift hold miss of W2 and W3 at ``u_ring_reset_sync.capture_reg/SE``
  is gone: ``top_hold_targets`` (commit ``2ddfc1a``) times ``scan_en`` on
  ``ring_clk`` in the top's hold repair. The ``flat_timing`` row is taken out
  of ``signoff/pending``.
- Port budgets: every hold figure meets its budget in both modes and all
  eight contexts (W3: 13 hold figures on ``rsp_*`` and ``req_free``, -4.5 to
  -31.3 ps); the least hold margin is +14.3 ps (``req_*`` into bank 2, in both
  modes). One setup figure misses: functional-mode ``scan_out[14]`` of bank 0,
  the ring chain's output on ``ring_clk``, 478.9 ps against the 470 ps budget
  (-8.9 ps) at SS, where the scan ports carry no data; its cause is not yet
  traced. FAIL (``port_budgets``); written to ``doc/budget_figures.rst`` by
  ``make budget-table BUDGET_RUN=W4``.

``check-floorplan-routed``, 05:46 to 05:47: the bank's placement passes its
20 items (bucket channel 20.000 um) and the top's its 19 (pair 3 18 nm above
the core's top, within one M4 track pitch). The routed bank's utilization,
54.5% against 55.0% to 57.0%, fails as in W1 to W3 (``bank_utilization``).

``make signoff`` therefore ended ``2 passed, 2 failed`` (67 min 37 s for part
F): both sign-off runs pass, and ``verify-routed`` and
``check-floorplan-routed`` fail on the two listed misses.

Hand-off views
--------------

``make HANDOFF_THREADS=4 handoff`` on this build, after part F (5 min
14 s), wrote the views of both levels under ``build/handoff/``. The top's
Liberty models against flat timing are in *Hand-off views*, section Check
against flat timing. The flat timing summary that it writes
(``flat_timing.txt``), top rows:

.. code-block:: text

   context  mode  corner check  worst ps  endpoint
   top      func  slow   setup     24.05  dix_data[43]
   top      func  fast   hold       1.30  u_front.u_rabin.term_1[343]_reg/D
   top      shift slow   setup    146.09  u_top_ring_node.read_held[26]_reg/D
   top      shift fast   hold       1.30  u_front.u_rabin.term_1[343]_reg/D
   u_bank0  func  slow   setup     18.03  u_bank0/compare_hit_offset[7]_reg/D
   u_bank0  func  fast   hold       5.89  u_bank0/result_entry[120]_reg/D

   0 of 36 figures negative

The eight banks read within 0.05 ps of bank 0.

Release 1.0
-----------

``signoff run --release`` on W4's databases, in the same clone at commit
``ec7bf28`` (the first commit of W4's records; the commits after it change
only documents, records and a project row of ``signoff/pending``, which
sign-off does not judge), each with its own ``--out``, from 05:21:

- ``signoff run signoff/dde_top.toml --release -j 11``: 36 min 49 s,
  ``SIGNOFF PASS dde_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults``. Mutants 86.7% (26 of 30) and 100% (20 of 20); the
  ``record`` check found the figures equal to ``runs/signoff.csv``.
- ``signoff run signoff/dde_bank.toml --release -j 3``: 19 min 18 s,
  ``SIGNOFF PASS dde_bank: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``. Mutants 96.7% (29 of 30, the top-level bench
  alone, since a release counts no extra bench) and 95% (19 of 20).

A rehearsal of the bank's ``--release`` at ``a3da160`` on one core, beside
the detailed route, also passed (29 checks, 52 min 44 s).

Release 1.0 is these databases: the bank and the top of W4 with their
sign-off runs, views and hand-off folder. Two project items stay open and
are not signed off: the port budget figure of bank 0's ``scan_out[14]``
(``port_budgets``) and the routed bank's utilization (``bank_utilization``).
