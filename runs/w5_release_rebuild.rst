Run W5: release 1.0 built again from an empty build
===================================================

What is run
-----------

The databases of run W4, which are release 1.0, are not on this session's
machine, and the hand-off views with the moved fast models need a routed top
and its sign-off extraction. Run W5 builds release 1.0 again from an empty
build: a clean clone of main at commit ``4eccecb``, whose stage inputs are
those of W4 at ``93dd74e``, with ``build/`` a link to a folder under
/var/cache and a copy of the locked limits beside the clone. The thread
counts are W4's:

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Time (UTC, 2026-12-26)
   * - A
     - ``make THREADS=8 views`` beside ``make THREADS=14 synth-dde_top``
     - 12:23 to 13:11
   * - B
     - ``make SIGNOFF_CORES=1 signoff-dde_bank`` beside ``make THREADS=14
       build/dde_top/6_final.gds``
     - from 13:11

This machine is slower than W4's. The bank took 48 min to its views (W4:
35 min 20 s), its global route 305 s (226 s) and its detailed route 2,130 s
(1,534 s), and the top's clock tree stage took 3,155 s (1,927 s).

The bank
--------

``4_place.odb`` and ``5_cts.odb`` are byte-identical to those of W1 and W4
(SHA-256 ``b77ee1cd`` and ``ca1c8141`` at the head). ``5_2_route.odb`` and
``6_final.odb`` are not (``4bb8885e`` and ``3d36feac``, against ``cc7c3907``
and ``c6b3b877``), and this record does not find the difference. Every
figure read is W4's:

- ``reports/5_1_grt.rpt``: setup +25.3 ps at SS, hold +7.4 ps at FF.
- Detailed route: 3,897, 620, 490, 7 and 0 markers after its passes.
- ``reports/6_final.rpt``: 21,208 cells, 3,227.9 um2, 54.5% of the core less
  the macros, setup +9.5 ps at SS and hold +5.9 ps at FF.

The bank's sign-off, on one core beside the top (13:11 to 14:19), ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compares the run's figures with those that W4 wrote to
``runs/signoff.csv``, and all 17 agree: setup +9.893 ps, hold +5.887 ps,
23.607 mW, 119,310 um of wire and 3,182.7 um2 of cells among them.

The bank's hand-off fast view
-----------------------------

``make handoff-dde_bank`` with the scripts of commit ``ced2740``, this build and a
hand-off folder of its own, wrote the bank's moved fast model from
``views/dde_bank_fast.lib``, the routed bank and sign-off's FF extraction in
23 s::

    early outputs: 144 of 144 clock-to-output tables moved, by -7.7 ps (scan_out[14] rise) to -33.9 ps (rsp_valid rise)

A second ``make handoff-dde_bank`` did nothing.

The top
-------

- ``4_place.odb`` is byte-identical to W3's and W4's (SHA-256 ``62248448`` at
  the head), 815 s.
- ``reports/5_cts.rpt``: 62,230 cells, setup +2.8 ps at SS and hold +4.8 ps
  at FF, W4's figures.

Not done in this session
------------------------

At this machine's pace the top's detailed route alone takes four to five
hours, so the top's final database, its sign-off run and the hand-off views
with the moved fast models, with the check against flat timing, are not
reached in this session. Whether W5's top is byte-identical to W4's is not
known.
