Run W6: release 1.0 built again from an empty build, on a new machine
=====================================================================

What is run
-----------

Neither W4's databases (release 1.0) nor W5's were on this session's
machine, whose build folder began empty. Run W6 builds release 1.0 again, as
W5 did: a clean clone of main at commit ``1d20a7a``, with ``build/`` a link to
a folder under /var/cache and a copy of the locked limits beside the clone.
Between ``4eccecb`` and ``1d20a7a`` no input of a layout stage changed; the
placed databases below show it. The thread counts are W4's:

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Time (UTC)
   * - A
     - ``make THREADS=8 views`` beside ``make THREADS=14 synth-dde_top``
     - 2026-12-26, 20:25:33 to 21:10:43
   * - B
     - ``make SIGNOFF_CORES=1 signoff-dde_bank`` beside ``make THREADS=14
       build/dde_top/6_final.gds``
     - from 21:10:43
   * - C
     - ``signoff run signoff/dde_bank.toml --release -j 6``, and ``make
       HANDOFF_THREADS=4 handoff-dde_bank`` at ``1d20a7a`` and at ``4eccecb``
       (a hand-off folder of its own), beside part B's top
     - 22:22 to 22:35:15
   * - D
     - ``make THREADS=14 build/dde_top/6_final.gds`` again, in the next
       session on the same machine and build: the session of parts A to C
       ended during the top's detailed route (pass 11), and the stage began
       again from part B's ``5_1_grt.odb``
     - 2026-12-27, 04:35:39 to 09:12:53
   * - E
     - ``make THREADS=14 SIGNOFF_CORES=8 signoff-dde_top``, then ``make
       HANDOFF_THREADS=4 handoff-dde_bank handoff-dde_top``; beside them the
       top's extraction alone and three hand-offs from it (section The top's
       hand-off views)
     - 2026-12-27, 09:13:10 to 10:13:09

The bank
--------

Stage times from the first line of each report: placement 64 s, clock tree
49 s, global route 282 s, detailed route 2,001 s (W5: 2,130 s; W4:
1,534 s), final report 44 s, all at eight threads.

- ``4_place.odb`` and ``5_cts.odb`` are byte-identical to those of W1, W4 and
  W5 (SHA-256 ``b77ee1cd`` and ``ca1c8141`` at the head), and
  ``5_2_route.odb`` and ``6_final.odb`` to those of W5 (``4bb8885e`` and
  ``3d36feac``). W4's routed databases were not byte-identical to W5's
  (``cc7c3907`` and ``c6b3b877``); this record does not find why.
- ``reports/5_1_grt.rpt``: setup +25.3 ps at SS. ``reports/6_final.rpt``:
  21,208 cells, 3,227.9 um2, 54.5% of the core less the macros, setup
  +9.5 ps at SS and hold +5.9 ps at FF.
- Detailed route, ``logs/5_2_route.log``: the router's end-of-pass count
  (``DRT-0199``) read 6,048, 805, 573, 10 and 0 markers; the count at 100% of
  each pass's worker sweep read 3,897, 620, 490, 7 and 0. W5's record gave the
  second series.

The bank's sign-off, on one core beside the top (21:10:43 to 22:21:59):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dde_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compares the run's figures with W4's in ``runs/signoff.csv``, and
all 17 agree (setup +9.893 ps, hold +5.887 ps, 23.607 mW, 119,310 um of wire
among them). ``signoff run signoff/dde_bank.toml --release`` on the same
databases, six cores, took 12 min 15 s and ended ``SIGNOFF PASS dde_bank: 29
passed``, with the same figures.

The bank's hand-off fast view
-----------------------------

``make HANDOFF_THREADS=4 handoff-dde_bank`` at ``1d20a7a`` took 24 s, of which
18 s for the fast view, and wrote ``build/handoff/dde_bank/dde_bank_fast.lib``
from ``views/dde_bank_fast.lib``, the routed bank and sign-off's FF
extraction::

    early outputs: 144 of 144 clock-to-output tables moved, by -7.7 ps (scan_out[14] rise) to -33.9 ps (rsp_valid rise)

These are W5's figures. The same target at ``4eccecb``, into a hand-off
folder of its own, copied the flow's view unchanged: its ``dde_bank_fast.lib``
is byte-identical to ``views/dde_bank_fast.lib``, the late arrival at every
output.

The top
-------

- ``4_place.odb`` is byte-identical to W3's, W4's and W5's (SHA-256
  ``62248448`` at the head); placement 734 s.
- ``reports/5_cts.rpt``: 62,230 cells, 2,958 s (W4: 1,927 s).
- ``reports/5_1_grt.rpt``: 66,527 cells, 19.8% of the core less the banks,
  setup +37.1 ps at SS and hold -0.2 ps at FF, and ``5_1_grt_ports.rpt``
  port setup +37.1 ps and hold +7.7 ps, all W4's figures, in 5,851 s
  (W4: 3,605 s).
- Detailed route started at 23:58:08 at 14 threads. Its first pass ended
  with ``DRT-0199`` at 34,886 markers, W4's figure for that pass, after
  28,875 at 100% of the worker sweep. W5's record compared its 28,875 from
  the sweep with W4's 34,886 from ``DRT-0199`` and wrongly read a layout that
  differs from W4's; the two are one pass read at two points.

Part B's detailed route began at 23:58:08 and gave W4's count at the end of
each of its first ten passes (34,886 down to 81); the session ended in pass
11. Part D ran the stage again from the same ``5_1_grt.odb``, at 14 threads,
from 04:35:40 to 09:04: 16,152 s, peak 26.5 GB (W4: 11,469 s, 26.8 GB). Its
markers at the end of each pass (``DRT-0199``), against W4's, with the pass's
elapsed time (``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - Pass
     - W6
     - W4
     - Pass time
   * - 1
     - 34,886
     - 34,886
     - 30 min 15 s
   * - 2
     - 11,409
     - 11,409
     - 44 min 0 s
   * - 3
     - 11,382
     - 11,382
     - 35 min 51 s
   * - 4
     - 1,694
     - 1,694
     - 31 min 54 s
   * - 5
     - 537
     - 537
     - 15 min 19 s
   * - 6
     - 306
     - 306
     - 9 min 22 s
   * - 7
     - 171
     - 171
     - 8 min 18 s
   * - 8
     - 106
     - 106
     - 7 min 42 s
   * - 9
     - 89
     - 89
     - 10 min 11 s
   * - 10
     - 81
     - 81
     - 17 min 53 s
   * - 11
     - 66
     - 66
     - 27 min 20 s
   * - 12
     - 51
     - 51
     - 11 min 32 s
   * - 13
     - 22
     - 22
     - 9 min 43 s
   * - 14
     - 3
     - 3
     - 4 min 41 s
   * - 15
     - 2
     - 2
     - 0 min 38 s
   * - 16 (guide tiles)
     - 2
     - 2
     - 0 min 0 s

Marker repair, ECO and final database
-------------------------------------

All figures are W4's:

- ``reports/5_2_fix.rpt``: the same two markers on M3 at x = 174.9 um, each
  between a signal wire and a VSS grid stack; the stage took both stacks off,
  the router's check read 1 marker before and 0 after in each window, and 0
  router violations were left, in 44 s (W4: 29 s).
- ``reports/5_3_eco.rpt``: setup +32.9 ps at SS and hold +1.5 ps at FF on
  the extracted wires before any change; the same 13 port clock swaps, no
  pin over the slew limit, 66 endpoints under the 5 ps hold margin, and no
  setup or hold change.
- ``reports/6_final.rpt``: 66,527 cells, 9,926.2 um2, 19.8% of the core less
  the banks, setup +24.9 ps at SS and hold +1.5 ps at FF (184 s).
  ``6_final_ports.rpt``: port setup +32.5 ps at ``dix_data[43]``, port hold
  +8.3 ps. ``6_clock.rpt``: 11,357 ``clk`` registers at a mean of 611.7 ps
  at SS, port registers from -34.8 to +37.4 ps of the mean.
- The final GDS was written at 09:12:53. SHA-256 at the head:
  ``5_2_route.odb`` ``26ca0cdc``, ``6_final.odb`` ``9a6a6e5a``,
  ``6_final.gds`` ``372c86d4``. W4's top databases were not hashed, so
  sameness with W4 rests on the figures above and on the sign-off's
  ``record`` check.

The top's hand-off views
------------------------

Part E began when the final GDS was written (09:13:10): the top's sign-off
run on eight cores, and beside it ``signoff run signoff/dde_top.toml --only
parasitics --out build/signoff_only/dde_top -j 2`` (SIGNOFF PARTIAL, the
extraction alone, 678 s, 09:24:30). On the bank, such a run's SPEF had
matched the whole sign-off run's but for its date line. From that
extraction and part C's bank extraction, three hand-offs of the top, each
into a folder of its own, two threads each, and the check against flat
timing of ``flow/handoff/liberty_vs_flat.py`` at ``1d20a7a``, which stops
when a fast output arc lies after the flat early arrival:

.. list-table::
   :header-rows: 1

   * - Hand-off step
     - Fast outputs, flat less model at FF, with the SDC (nominal)
     - Check
   * - Commit ``4eccecb`` (release 1.0's), its own folder; the check run on
       its ``dde_top`` folder by hand, as ``handoff.mk`` runs it
     - -159.0 to -37.4 ps (-135.6 to -15.2), W4's figures
     - **FAIL**, all 16 arcs, from ``s_axis_tready`` (603.6 ps against 444.6)
       to ``scan_out[38]``; 09:41:44
   * - Commit ``1d20a7a``: the arrivals taken in the model's own session,
       through the banks' moved fast models
     - -11.1 to +5.7 ps (+3.6 to +37.9)
     - **FAIL**, 4 arcs: ``ring_out_frame`` 412.9 ps against 405.3 and
       ``scan_out[157]`` 290.1 against 279.0, in both modes; 09:35:32
   * - ``1d20a7a`` with ``flow/handoff/fast_outputs.tcl``: the arrivals taken
       from flat timing of both netlists with sign-off's FF extraction of each
       level
     - -0.0 to +0.0 ps (+14.7 to +32.2)
     - **pass**; 09:50:21

The two outputs that the second step put late are driven by the ring nodes of
``u_bank1`` and ``u_bank7``, through the bank's moved fast model, which is
byte-identical in all three hand-offs of ``1d20a7a`` (144 tables moved,
-7.7 to -33.9 ps). This record does not find why that model, read at the top,
gives them later than flat timing does; the bank-driven ``scan_out[38]`` lay
5.7 ps before flat. The third step moved 660 of 660 tables of the top's
fast model, by -23.3 ps (``scan_out[127]`` fall) to -159.0 ps
(``s_axis_tready`` rise). Its timing models took 396 s (245 s for the
second step), and the check 364 s. The input and slow-corner rows are the
same in all three and equal W4's: input setup -4,737.9 to +258.3 ps, input
hold -34.4 to +37.8 ps, clock-to-output at SS +16.6 to +59.4 ps.

Sign-off of the top
-------------------

``make THREADS=14 SIGNOFF_CORES=8 signoff-dde_top`` (no ``--record``), from
09:13:10 to 10:04:32 (51 min 22 s on eight cores, beside the hand-offs above
and a CI trial), ended::

    PASS  drc          3 of 3 items passed, 2819 s
    PASS  routing      6 of 6 items passed, 3059 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared the run's figures with W4's in ``runs/signoff.csv`` and
found all 17 equal: setup +24.858 ps, hold +1.299 ps, 201.8 mW, 664,800 um of
wire, 9,755.5 um2 of cells, 49,390 timed endpoints among them. So the top of
W6 is release 1.0's top by every figure that sign-off records.

``make HANDOFF_THREADS=4 handoff-dde_bank handoff-dde_top`` at ``1d20a7a``
with ``flow/handoff/fast_outputs.tcl``, from this run's extraction, then
wrote ``build/handoff/`` (10:04:32 to 10:13:09; the bank's part was up to
date from part C): the top's copies and GDS check 13 s, abstract 17 s, three
timing models with the flat fast outputs 315 s, check against flat timing
168 s. Its three SPEFs equal those of the ``--only parasitics`` run but for
the date line, and its three timing models, its abstract and its
``liberty_vs_flat.txt`` are byte-identical to those of the third hand-off
above (check passes, fast outputs -0.0 to +0.0 ps with the SDC, +14.7 to
+32.2 ps nominal).

Routed netlist checks and the release run
-----------------------------------------

From 10:13:09, on the same databases:

- ``make verify-routed`` (to 10:47:28) ended ``5 passed, 1 failed``, as in
  W4. Latency, four-state, SLVT share, scan shift (158 top chains, the
  longest 307 flops) and flat timing pass. ``verify-budgets`` fails on the
  listed miss ``port_budgets``: functional-mode ``scan_out[14]`` of bank 0
  at 478.94 ps against its 470 ps budget, W4's figure. ``make
  handoff-flat-timing``: the worst of the top and the eight contexts is W4's,
  functional setup +24.05 ps at the top and +18.03 ps in each bank, hold
  +1.30 ps at the top and +5.89 ps in each bank, shift setup +146.09 ps at
  the top and +369.4 ps in the banks.
- ``signoff run signoff/dde_top.toml --release --out
  build/signoff_release/dde_top -j 6`` (to 11:15:15, 62 min 6 s) ended
  ``SIGNOFF PASS dde_top: 30 passed``, with ``record`` 17 of 17 equal to
  W4's (``drc`` 3,710 s, ``routing`` 3,421 s).

With the bank's release run of part C, both levels of W6 pass ``signoff run
--release`` at ``1d20a7a``, as release 1.0 did at ``ec7bf28`` on W4's
databases.
