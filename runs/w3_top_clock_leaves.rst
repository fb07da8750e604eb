Run W3: the top again from its clock tree stage, with the leaf buffer fix
=========================================================================

What is run
-----------

The top of run W2 from its clock tree stage to its GDS, at commit
``2fbd73d``, which changes only ``flow/clock_leaves.tcl``: the clock stage
now judges every register before it adds a leaf buffer, and groups the far
registers of one net within 15 um (run W2's record, section Why the clock
slew missed). The clone of main under /var/cache started with a copy of W2's
build folder, so the bank is W1's (commit ``13be637``) and the top's
placement W2's; make found every stage before the clock tree up to date by
the content of its inputs.

- Session of 2026-12-25 from 09:46 UTC: ``make THREADS=14
  build/dde_top/6_final.gds`` from 15:01. The clock tree stage ran (15:01 to
  15:45); global route was stopped by the end of the session, before it had
  written its database.
- Session of 2026-12-25 from 16:02 UTC: ``make THREADS=14
  build/dde_top/5_2_route.odb`` from 16:03 (global and detailed route), then
  ``make THREADS=14 build/dde_top/6_final.gds`` and, at 14 threads and 14
  sign-off cores with ``--record``, ``signoff-dde_top``, ``verify-routed``
  and ``check-floorplan-routed``. These three read ``signoff/pending`` and
  ``scripts/check_floorplan.py`` from main at the time (neither is an input
  of a stage), with the pending row of the clock slew taken out, so that the
  sign-off run judges the fix plainly.

Clock tree
----------

The tree session's database is byte-identical to W2's
(``5_cts_tree.odb``, SHA-256 ``9ebcadd97a353d33...``). The clock session
added 22 leaf buffers for 75 of the 11,441 registers (W2: added one at a
time, with 15 port registers left over 60 ps at TT in sign-off).
``reports/5_cts.rpt``: 2,432 s at 14 threads, 62,005 cells (W2: 61,997),
18.8% of the core less the banks; setup +2.8 ps at SS and hold +4.8 ps at
FF, as in W2. ``reports/5_cts_ports.rpt``: port setup +10.5 ps, port hold
+5.9 ps, the ``clk`` reference register 0.2 ps after the mean at SS and
0.4 ps before it at FF.

Global route
------------

``reports/5_1_grt.rpt``: 3,799 s at 14 threads, 66,201 cells, 19.7% of the
core less the banks, no overflow on any layer (M3 the fullest at 30.7%),
wire length 761,106 um, no slew, capacitance or fanout miss. Setup repair
found 1,052 endpoints under its target and hold repair inserted 3,099 hold
buffers for 3,180 endpoints; a second setup pass found 87. After repair:
setup +33.2 ps at SS and hold +10.5 ps at FF (W2: +30.5 and +9.6 ps).
``reports/5_1_grt_ports.rpt``: port setup +33.2 ps, port hold +11.6 ps.

Detailed route, marker repair, ECO and final database
-----------------------------------------------------

Detailed route ran from 17:06 to 19:56: 10,197 s at 14 threads, peak
26.1 GB (W2: 13,711 s). Markers after each pass (``logs/5_2_route.log``):
34,477, 10,882, 10,750, 1,524, 460, 234, 149, 29, 19, 19, 4, 4 and **0**.
``reports/5_2_fix.rpt``: no marker, the database went on unchanged.

The ECO (``reports/5_3_eco.rpt``) read the extracted wires before any
change: setup -9.1 ps at SS (TNS -13.0 ps), hold +2.8 ps at FF; global
route's estimate had read +33.2 ps, so the extracted wires read 42.3 ps
worse for setup (W2: 43.6 ps). Its changes, all swaps of threshold-voltage
flavour that keep every footprint and wire:

- port clocks: 11 clock buffers, the eight leaf buffers of the link's
  ``send_clk`` and its root from LVT to RVT (the ``dix_data`` registers up
  to 49.6 ps before the mean at SS, against 47.05 ps) and two leaf buffers
  of ``u_merge``'s result registers from LVT to SLVT (+44.9 and +46.6 ps),
  leaving no port register beyond 85% of the limit;
- hold: 7 clock buffers, LVT to RVT, for scan inputs at +2.8 to +4.8 ps,
  each with over 200 ps of setup slack, leaving no endpoint under 5 ps;
- setup: 2 cells, taking setup to +2.0 ps;
- slew: no pin over the limit.

``reports/6_final.rpt``: setup +1.7 ps at SS and hold +5.5 ps at FF, 66,201
cells, 9,886.0 um2, 19.7% of the core less the banks.
``reports/6_final_ports.rpt``: port setup +1.7 ps at ``u_bank0/scan_in[11]``,
port hold +18.1 ps. ``reports/6_clock.rpt``: 11,357 ``clk`` registers at a
mean of 610.6 ps at SS (565.1 to 678.7 ps), port registers from -34.8 to
+38.4 ps of the mean against 47.05 ps. The marker repair, ECO, final and GDS
stages took 4 min 51 s. The routed top is ``runs/img/dde_top_routed.png``,
drawn from ``6_final.gds`` by ``flow/util/gds_image.py``.

Sign-off of the top
-------------------

``make THREADS=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record signoff-dde_top``,
20:01 to 20:30 (28 min 42 s on 14 cores), ended::

    PASS  clocks       16 of 16 items passed, 1055 s
    SIGNOFF PASS dde_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``lock`` check found no copy of the locked limits beside this clone and
compared nothing; CI's ``make check`` compares them on every commit. Every
other check passed. ``--record`` wrote the run's figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - W3
     - W2
   * - Clock slew at TT (ps; limit 60)
     - **43.2** at ``u_spine_pair3.g_side[0].return_free_reg/CLK``, 0 of
       11,441 pins over
     - 83.6, 15 pins over
   * - Port skew of ``clk`` at SS / TT / FF (ps; limit 47.05)
     - 38.4 / 34.1 / 31.7, at ``u_merge.match_data[32]_reg``
     - 37.3 / 31.2 / 28.4
   * - Setup at SS (ps)
     - +2.2, ``scan_in[49]`` to ``u_bank0/scan_in[11]``
     - +5.3
   * - Output setup at SS (ps)
     - +23.2 at ``dix_data[42]``
     - +15.0
   * - Hold at FF (ps)
     - +5.5
     - +5.6
   * - Static IR drop, VDD / VSS (% of 0.7 V; limit 2%)
     - 1.17 / 1.34 (8.2 and 9.4 mV, at ``u_bank5`` and ``u_bank4``)
     - 1.17 / 1.34
   * - Power at TT (mW, an *estimate*)
     - 201.8
     - 201.8
   * - Cell area of the top's own cells (um2), wire length (um)
     - 9,715.3, 663,750
     - 9,710.8, 663,087

The clock slew fix of ``2fbd73d`` closes the sign-off item
``dde_top:clocks:slew/*/TT``. The worst setup path is now a scan input into
bank 0 in functional mode, where the scan ports carry no data (*Port
budgets of the bank partition*, section Scan ports), with 2.2 ps left: a
thinner margin than W2's 5.3 ps.

Netlist checks on the routed levels
-----------------------------------

``make THREADS=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record verify-routed``,
20:30 to 20:51, on sign-off's netlists and SPEF of W3's top and W1's bank:

- Latency: 10 cycles in every bank. Four-state: pass. Scan shift: the
  bank's 15 chains (longest 304 flops) and the top's 158 (longest 307)
  shift. SLVT share: 0.0%.
- Flat timing, worst of the eight contexts and the top (ps):

  .. list-table::
     :header-rows: 1

     * - Mode, check, corner
       - W3: all, top, each bank
       - W2: all
     * - func, setup, SS
       - +13.3, +13.3, +18.0
       - +5.8
     * - func, hold, FF
       - +4.6, +4.6, +5.9
       - +3.8
     * - shift, setup, SS
       - +145.2, +145.2, +369.4
       - +161.1
     * - shift, hold, FF
       - **-0.02**, -0.02, +5.9
       - -2.8

  The shift hold miss is the one of W2, at
  ``u_ring_reset_sync.capture_reg/SE`` on a path from ``scan_en``, which the
  flat check times on ``ring_clk`` in shift mode and the flow of ``2fbd73d``
  did not: FAIL (``flat_timing``).
- Port budgets: every setup figure is met. 13 hold figures on bank outputs
  stay under the 0 ps budget, the same in both modes: ``rsp_*`` out of all
  eight banks, -9.9 to -31.3 ps (bank 7's ``rsp_valid``), and ``req_free``
  out of banks 1 and 4 to 7, -4.5 to -28.6 ps (bank 5) (W2: 12 figures,
  -4.5 to -24.8 ps). FAIL (``port_budgets``); written to
  ``doc/budget_figures.rst`` by ``make budget-table BUDGET_RUN=W3``.

Both misses are of the classes that commit ``2ddfc1a`` aims the top's flow
at (*Clock structure*, section Timing repair after the tree): a top built
with ``top_hold_targets`` is the next whole run.

Floorplan check
---------------

``check-floorplan-routed``: the bank's placement passes its 20 items and the
top's its 19, pair 3 now held within one M4 track pitch of the core's top
(18 nm above it). The routed bank's utilization, 54.5% against 55.0% to
57.0%, fails as in W1 and W2 (``bank_utilization``).
