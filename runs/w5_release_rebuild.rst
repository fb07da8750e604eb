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
- Detailed route: 3,897, 620, 490, 7 and 0 markers at 100% of each pass's
  worker sweep; the router's end-of-pass counts were not read.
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
- ``reports/5_1_grt.rpt``: 66,527 cells, 19.8% of the core less the banks,
  setup +37.1 ps at SS and hold -0.2 ps at FF, and ``5_1_grt_ports.rpt`` port
  setup +37.1 ps and hold +7.7 ps, all W4's figures, in 5,810 s (W4:
  3,605 s).
- Detailed route started at 16:03 at 14 threads. Its first pass read
  28,875 markers at 100% of its worker sweep. W4's record gives the router's
  end-of-pass count (``DRT-0199``), 34,886, which this run's log was not read
  for, so the two figures do not compare. Run W6 read both on its first pass,
  28,875 and 34,886 (``w6_release_rebuild.rst``).

The top's thin hold at the Rabin terms
--------------------------------------

W4's sign-off hold, +1.3 ps, lies at ``u_front.u_rabin.term_1[343]_reg/D``
from ``history_2[87]_reg``. An STA session on W5's ``5_1_grt.odb`` (global
route run again, the functional SDC, the global-route estimate of the wires,
two threads beside the detailed route) reads these paths as the stage's hold
repair left them:

- The 512 ``term_1`` endpoints have hold slacks from +11.0 ps up at FF, and
  ``term_1[343]`` has +11.9 ps, so the repair's 12 ps margin stops just
  short of them and the extracted wires then take 10.6 ps away.
- The data path holds two RVT ``XOR2x2`` cells, which the ECO's hold swaps
  (LVT or SLVT cells only) cannot slow.
- Launch and capture share only the clock port and ``clkbuf_trunk_foot``.
  The launch clock runs through pair 0's tap and the history clock gate to
  360.4 ps, the capture clock through the foot's register tree to 423.4 ps,
  and the clock reconvergence pessimism removal is 4.4 ps.

.. code-block:: text

   0.75  360.43 ^ u_front.u_rabin.history_2[87]_reg/CLK (SDFHx1_ASAP7_75t_L)
  42.94  403.36 ^ u_front.u_rabin.history_2[87]_reg/QN (SDFHx1_ASAP7_75t_L)
  21.89  425.25 ^ _74559_/Y (XOR2x2_ASAP7_75t_R)
  19.07  444.32 v _74560_/Y (XOR2x2_ASAP7_75t_R)
   1.66  423.42 ^ u_front.u_rabin.term_1[343]_reg/CLK (SDFHx1_ASAP7_75t_L)
   8.00  431.42   clock uncertainty
  -4.37  427.05   clock reconvergence pessimism
   5.65  432.70   library hold time

To beat +5.7 ps at sign-off, the top's global-route hold repair needs a
margin of about 17 ps on these paths, or the two clock branches need to be
closer. Trial G1 ran W5's global-route stage from its ``5_cts.odb`` in a
folder of its own, with the top's hold margin at 20 ps and a second hold pass
after the second setup pass (a copy of ``flow/route.tcl``, not committed).
Its hold repair found 7,070 endpoints under the margin, against 3,166 under
12 ps in W5, and had not ended after 70 minutes, so G1 did not finish in this
session and gives no slack figures. A margin for the whole top costs that
repair time. One for the Rabin terms alone, or closer clock branches, is not
tried.

Not done in this session
------------------------

The top's stages have taken 1.5 to 1.6 times W4's time here, which puts its
detailed route at about five hours, so the top's final database, its
sign-off run and the hand-off views with the moved fast models, with the
check against flat timing, are not reached in this session.
