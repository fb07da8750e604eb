Run W1: the whole run from a clean checkout
===========================================

What is run
-----------

``make signoff`` of commit ``13be637`` from a clean clone of main with an empty
``build/`` (a link to a folder under /var/cache, not committed), in two
sessions with ``build/`` kept between them, because the top alone takes
about five hours to its GDS:

- Part A, session of 2026-12-24, started 18:51 UTC: ``make THREADS=8 views``
  (the bank from synthesis to its GDS and its three timing views), then
  ``make SIGNOFF_CORES=4 SIGNOFF_ARGS=--record signoff-dde_bank`` beside
  ``make THREADS=14 build/dde_top/5_1_grt.odb`` (the top from synthesis to
  global route).
- Part B, the next session: ``make THREADS=14 SIGNOFF_CORES=14
  SIGNOFF_ARGS=--record signoff`` in the same clone and build. The bank's
  stages are up to date by the content of their inputs and do not run again;
  its sign-off runs again; the top continues from global route to its GDS and
  sign-off; then the netlist checks on the routed levels and the floorplan
  check.

A first attempt from commit ``33b90c7``, started 18:11, was stopped in the
bank's detailed route: at global route its hold repair had taken setup from
+25.2 to +3.6 ps, and the bank then had no second setup pass. Commit
``13be637`` adds one below 15 ps, and the run started again from an empty
build.

Part A: the bank
----------------

Wall time from the start to the views: 46 min (8 threads); the sign-off run
took 16 min on 4 cores. ``signoff run signoff/dde_bank.toml --record`` ended
``SIGNOFF PASS dde_bank: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with the lock compared (2 of 2 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - W1
     - R8
     - Source
   * - Setup at SS (ps)
     - +9.9
     - +15.5
     - sign-off, ``slack``
   * - Hold at FF (ps)
     - +5.9
     - +7.2
     - sign-off, ``slack``
   * - Static IR drop, VDD / VSS (% of 0.7 V; limit 1%)
     - 0.47 / 0.45
     - 0.37
     - sign-off, ``ir``
   * - Power at TT (mW)
     - 23.6
     - 23.6
     - sign-off, ``power``
   * - Cell area (um2)
     - 3,182.7
     - 3,213.2
     - sign-off, ``record``
   * - Cells, utilization of the core less macros
     - 21,208, **54.5%**
     - 55.1%
     - ``reports/6_final.rpt``
   * - Global route: setup, hold (ps)
     - +25.3, +7.4
     - 
     - ``reports/5_1_grt.rpt``, after the second setup pass
   * - Router markers after detailed route
     - 0
     - 0
     - ``logs/5_2_route.log``

The routed utilization, 54.5%, lies under the window of 55.0% to 57.0% of
*Celesta-DDE engine specification*, section Floorplan, so the floorplan check
of part B will fail on it. The outline is the frozen one, and the cells after repair
came out 31 um2 smaller than in R8; no lever of the flow sets the cell area
to a tenth of a point. It stands in ``signoff/pending`` as
``bank_utilization``.

The bank's views give the register mean clock arrival as 232.8 ps at SS,
146.6 ps at FF and 177.6 ps at TT on ``clk`` (49.7, 31.6 and 38.0 ps on
``ring_clk``); each raises 674 check values to the budgets.

Part A: the top to global route
-------------------------------

Started at 19:37 on the bank's views, 14 threads. Placement took 611 s
(57,779 cells, 17.2% of the core less the banks). The clock step hung the
bank pairs at -5.8 to +11.7 ps from their target at SS and -2.7 to +19.3 ps
at FF, and the reset registers at -5.3 to +16.4 ps at SS and +1.8 to +15.2 ps
at FF.

The clock tree stage took 32 min (the three sessions, 14 threads, with a CI
trial beside it). After repair, ``reports/5_cts.rpt`` reads setup +5.9 ps at
SS (TNS 0) and hold +4.9 ps at FF, with 3,798 hold cells and none added by
``mend_hold``. ``reports/5_cts_ports.rpt`` reads the ``clk`` reference
register 0.2 ps before the mean at SS and 0.3 ps after it at FF, port setup
+7.9 ps (``dix_valid``) and port hold +7.7 ps. The same stage read -14.5 ps
and -12.8 ps in T8.

Global route started at 20:34. By 21:02 it had routed, read -46.6 ps of
setup before repair (TNS -1,823 ps), and its setup repair, aimed at 45 ps,
stopped at +22.4 ps with the worst endpoint at the output ``dix_data[58]``;
the bank scan inputs, which limited T9 and T10 at +18.8 and +6.0 ps, no
longer bind. The hold repair was still running when the session stopped, so
the stage wrote no database, and part B ran it again from its start.

Part B: the top from global route
---------------------------------

Session of 2026-12-24, started 21:49 UTC; ``make THREADS=14 SIGNOFF_CORES=14
SIGNOFF_ARGS=--record signoff`` started at 21:52 in the same clone and build.
The bank's stages were up to date by content. Its sign-off ran again in
2 min 30 s and ended ``SIGNOFF PASS dde_bank`` with the figures of part A.

Global route of the top, run again from the clock tree database, took
4,238 s (70.6 min) at 14 threads and repeated part A's figures where both
reached them: -46.6 ps before repair, +22.4 ps after setup repair at
``dix_data[58]``. Hold repair then found 2,795 endpoints under its margin
and ended at +11.8 ps, which took setup back to -1.0 ps (TNS -1.0 ps) at the
output ``dix_data[42]``. ``reports/5_1_grt.rpt``: 67,378 cells, 19.7% of the
core less the banks, hold +11.0 ps at FF; global route overflow 0 on every
layer. ``reports/5_1_grt_ports.rpt`` reads the ``clk`` reference register
0.2 ps before the mean at SS and 0.3 ps after it at FF, port setup -1.0 ps
at ``dix_data[42]`` and port hold +12.2 ps.

``reports/5_1_grt_drv.rpt`` lists eight slew violations, one at
``dsc_data[63]`` of each bank, from 886 ps at ``u_bank0`` to 1,882 ps at
``u_bank7`` against the 100 ps that the bank's views allow at their inputs.
The same eight pins stood in the placement report at up to 3.0 ns. All eight
are on one net, driven by the single ``TIEHIx1_ASAP7_75t_L`` that synthesis
left for the constant 1 that the top drives into every bank's
``dsc_data[63]`` (and, through a buffer, to ``match_data[47]``); the
resizer's design repair at placement and global route left that net as it
was. The bank views of part A are the first with a slew limit on the bank's
inputs, and T7's top, built against R8's views, had none to report. The
placement and global route reports of trial T8 hold the same eight lines,
and were not read then.

Beside the top's detailed route, ``signoff run signoff/dde_bank.toml
--release`` ran on the bank of W1 in the same clone (1 core, 63 min, its own
``--out``) and ended ``SIGNOFF PASS dde_bank: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with the record check against the
figures that part B had just recorded.

Detailed route of the top started at 23:13 and took 13,226 s (3 h 40 min) at
14 threads, against 2 h 47 min for T6, with a peak of 26.6 GB. It ended its 15
passes with 41 router markers (``reports/5_2_route.rpt``): 13 metal spacing,
12 end-of-line keep-out, 9 shorts, 5 cut spacing and 2 end-of-line spacing,
16 of them on M3 and 10 on M4, all but four between x = 147 and 166 um at
y = 422 to 424 um, where the clock nets of the link FIFO's entries meet the
spine's wires at the north end of the spine (the other four at x = 175 to 178 um,
at y = 190 and 422 um). T6 had none after the same 15 passes. The marker
repair stage (``flow/route_fix.tcl``) started at 02:45 on these 41 markers.

The marker repair stage had not finished when the session stopped at about
03:35, and took the run with it. Its first round spent about 40 minutes
before the detailed router started (the incremental global route of the whole
top), and its detailed route was in its first pass, at 637 violations after
30% of the die. The rest of part B (ECO, final database and GDS of the top,
its sign-off run, the netlist checks and the floorplan check) did not run.
Since the top was built from commit ``13be637``, its sign-off run could not
have passed the electrical check: trial T11 (``t11_top_tie_fanout.rst``)
shows sign-off counting the slew of the top's one tie net at every bank's
``dsc_data[63]``.

Where the markers come from
---------------------------

Read in the next session from W1's databases (odb scripts, one thread):

- After routing, the box x = 140 to 172 um, y = 418 to 428 um held 1,519
  cells (taps and fillers left out) whose area came to 87% of the box,
  counting every cell that touches it: 418 scan flops, 191 hold buffers
  ``HB4xp67``, 73 ``BUFx16f`` and 28 ``BUFx12f`` of design repair on the link's
  write and scan-enable nets, and the read multiplexer's gates with the
  ``BUFx6f`` chains of its ``read_select`` lines.
- At placement the same box already held cells on 70% of its area. Along y,
  the link FIFO's registers and clock gates filled only the southern half of
  their fence, 67 to 77% of the area of each 2.7 um band from 423.2 to
  434.0 um, and none above 437 um; the registers of pair 3 sat at the
  northern edge of their own fence, 415 to 423 um. The placement stage mapped
  each fence's cells by a linear map of their bounding box, and a few
  outlying cells stretched that box.
- 1,238 of the global placer's 4,947 buffers (``place*``) stood more than
  50 um from the middle of the cells that they join, since the fenced cells
  moved after the placer had buffered their nets.
- The repair stage's script had two faults, found on these markers: it read
  the router's sources as a Tcl list, which drops the backslashes of names
  such as ``clknet_0_u_dix_link.g_climb\[1\].stage_clk`` (five markers found
  no net), and its second round would have stopped, since ``odb::Rect`` in
  this OpenROAD takes an object name as its first argument.

The fixes, each in the next commits: fenced cells take the place of their
rank in the fence along x and along y; where fences have moved cells, every
buffer that the resizer can remove goes before design repair, the placer's
and synthesis's alike; the repair stage splits
the sources on blanks, looks names up with and without their escapes,
compares boxes by coordinates, and routes the nets again along the guides
that the database keeps, without a new global route. The bank has no fence,
and its placement database is byte-identical with the new placement script
(checked at 14 threads from W1's ``3_pdn.odb``), so W1's bank stands.
