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
     - Time (UTC, 2026-12-26 and 27)
   * - A
     - ``make THREADS=8 views`` beside ``make THREADS=14 synth-dde_top``
     - 20:25:33 to 21:10:43
   * - B
     - ``make SIGNOFF_CORES=1 signoff-dde_bank`` beside ``make THREADS=14
       build/dde_top/6_final.gds``
     - from 21:10:43
   * - C
     - ``signoff run signoff/dde_bank.toml --release -j 6``, and ``make
       HANDOFF_THREADS=4 handoff-dde_bank`` at ``1d20a7a`` and at ``4eccecb``
       (a hand-off folder of its own), beside part B's top
     - 22:22 to 22:35:15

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

Markers at the end of each pass so far (``DRT-0199``), against W4's, with
the pass's elapsed time (``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - Pass
     - W6
     - W4
     - Pass time
   * - 1
     - 34,886
     - 34,886
     - 29 min 28 s
   * - 2
     - 11,409
     - 11,409
     - 41 min 25 s
   * - 3
     - 11,382
     - 11,382
     - 32 min 10 s
   * - 4
     - 1,694
     - 1,694
     - 33 min 9 s
   * - 5
     - 537
     - 537
     - 17 min 17 s
   * - 6
     - 306
     - 306
     - 11 min 40 s
   * - 7
     - 171
     - 171
     - 10 min 27 s
   * - 8
     - 106
     - 106
     - 9 min 56 s
   * - 9
     - 89
     - 89
     - 11 min 58 s

Not reached at this commit
--------------------------

The top's detailed route, started at 23:58:08, needs about four and a half hours
at this machine's pace (the top's clock tree and global route took 1.5 and 1.6
times W4's time). The top's marker repair, ECO and final database, its
sign-off run, whose ``record`` check compares its figures with W4's, and the
top's hand-off views with the moved fast model and the check against flat
timing follow it, and are not reached at this commit.
