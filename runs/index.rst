Runs
====

Each row is one run of the flow or of the sign-off checks. Slack is at SS with
the specification's 5% derates and uncertainty, ideal clocks before the tree,
and hold at FF. A record is kept of each run that changed a decision.
Placement-stage hold is before the clock tree and is repaired after it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 9 10 8 9 7 6 10 13

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Util.
     - Cells
     - Record
   * - S1
     - both
     - synthesis
     - -97, -89
     - 
     - 
     - 
     - 
     - 
     - 14,519, 47,446
     - ``s1_first_synthesis.rst``
   * - P1
     - bank
     - placement
     - +18.5
     - 0
     - -7.0
     - 0
     - 
     - 51.6%
     - 17,180
     - ``QUEUE_DEPTH`` 16, 12 chains
   * - P2
     - bank
     - placement
     - -230.6
     - -371,077
     - -7.1
     - 0
     - 
     - 53.1%
     - 17,507
     - ``p3_scan_enable.rst``
   * - P3
     - bank
     - placement
     - +6.0
     - 0
     - -8.8
     - 0
     - 
     - 52.0%
     - 17,531
     - ``p3_scan_enable.rst``
   * - P4
     - top
     - placement
     - -36.6
     - -3,992
     - +10.7
     - 
     - 
     - 17.5%
     - 61,096
     - 28 and 12 chains, bank abstract from P1
   * - P5
     - bank
     - placement
     - +23.5
     - 0
     - -10.2
     - 0
     - 
     - 51.6%
     - 17,289
     - final chain counts
   * - P5
     - top
     - placement
     - -10.2
     - -17.2
     - +11.2
     - 0
     - 
     - 17.6%
     - 61,939
     - ``p5_foot_band.rst``
   * - R1
     - bank
     - sign-off run
     - +6.3
     - 0
     - +2.5
     - 0
     - 1
     - 
     - 20,517
     - ``r1_bank_signoff.rst``
   * - R2 to R5
     - bank
     - sign-off run, PASS
     - +4.9
     - 0
     - +1.9
     - 0
     - 0
     - 62.3%
     - 21,831
     - ``r2_bank_final.rst``
   * - T1
     - top
     - global route
     - -59.1
     - -1,099
     - +2.6
     - 0
     -
     - 18.4%
     - 65,172
     - ``t1_top_route.rst``
   * - T2
     - top
     - detailed route, stopped at 61 markers
     - -17.9
     - -102.6
     - +2.6
     - 0
     -
     - 18.4%
     - 65,175
     - ``t1_top_route.rst``
   * - T3
     - top
     - GDS, sign-off run, OPEN
     - -39.9
     - -39.9
     - +0.2
     - 0
     - 0
     - 18.3%
     - 64,759
     - ``t3_top_strays.rst``
   * - T4
     - top
     - global route
     - +18.5
     - 0
     - +11.0
     - 0
     -
     - 18.4%
     - 65,226
     - flow of commit 7b3b193, with the scan inputs repaired and the pair reset registers kept
   * - T5
     - top
     - GDS
     - +3.2
     - 0
     - +1.9
     - 0
     - 7
     - 18.5%
     - 65,631
     - head's flow (commit 3e85346), ``t5_top_route.rst``
   * - T6
     - top
     - sign-off run, FAIL (slack, clocks)
     - +5.3
     - 0
     - +5.7
     - 0
     - 0
     - 19.4%
     - 65,275
     - the freeze outline, new grid, leaf clock buffers, ``t6_top_freeze.rst``
   * - T7
     - top
     - sign-off run, PASS
     - +5.3
     - 0
     - +5.7
     - 0
     - 0
     - 19.4%
     - 65,275
     - ECO on T6's routed database: port paths and port-register clocks, ``t7_top_port_eco.rst``
   * - R6
     - bank
     - sign-off run, PASS
     - +4.9
     - 0
     - +1.9
     - 0
     - 0
     - 62.3%
     - 21,831
     - R5's layout, with the bank testbench, ``m1_mutants.rst``
   * - I1
     - top
     - sign-off, ``--only ir``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - T3's layout, the pads' rows of points as sources: 5.33% VDD, 5.14% VSS, ``i1_ir_sources.rst``
   * - R7
     - bank
     - sign-off run, PASS
     - +15.1
     - 0
     - +7.8
     - 0
     - 0
     - 55.1%
     - 21,502
     - the outline of RTL freeze, ``r7_bank_freeze_outline.rst``
   * - R8
     - bank
     - sign-off run, PASS
     - +15.5
     - 0
     - +7.2
     - 0
     - 0
     - 55.1%
     - 21,499
     - the freeze outline in the flow, 17 M6 pins a rail, ``r8_bank_freeze.rst``
   * - B1
     - both
     - port budgets
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - port budget document, section Check against the placed contexts
   * - V3
     - both
     - netlist checks, routed
     - -501.2
     - 
     - -14.3
     - 
     - 
     - 
     - 
     - ``v3_routed_netlists.rst``
   * - V4
     - both
     - netlist checks, signed off
     - -151.0
     - 
     - +5.7
     - 
     - 
     - 
     - 
     - R8 and T7, ``v4_signed_off_netlists.rst``
   * - R9
     - bank
     - timing views
     - +9.0
     - 0.0
     - +4.9
     - 
     - 
     - 55.1%
     - 21,513
     - ``t8_top_grt_trial.rst``
   * - T8
     - top
     - global route, stopped
     - -8,741.5
     - -69,594.9
     - -5.9
     - 
     - 
     - 19.7%
     - 67,407
     - ``t8_top_grt_trial.rst`` (fault of the views)
   * - T9
     - top
     - clock tree (figures); global route crashed after hold repair
     - -7.9
     - -26.1
     - +4.5
     - 0
     - 
     - 18.8%
     - 63,182
     - ``t9_top_clock_balance.rst``
   * - T10
     - top
     - clock tree (figures); global route stopped in hold repair
     - -8.7
     - -30.8
     - +4.5
     - 
     - 
     - 18.8%
     - 63,162
     - ``t9_top_clock_balance.rst``
   * - W1 bank
     - bank
     - ``SIGNOFF PASS dde_bank`` (part A of the whole run)
     - +9.9
     - 0
     - +5.9
     - 0
     - 0
     - 54.5%
     - 21,208
     - ``w1_whole_run.rst``
   * - W1 top
     - top
     - detailed route, 41 markers; repair and sign-off running
     - -1.0
     - -1.0
     - +11.0
     - 0
     - 41
     - 19.7%
     - 67,378
     - ``w1_whole_run.rst`` (global route figures)
   * - T11
     - top
     - placement (trial at 2 threads)
     - -16.4
     - -572.0
     - +10.8
     - 
     - 
     - 17.2%
     - 57,882
     - ``t11_top_tie_fanout.rst``
   * - W2 top
     - top
     - sign-off (FAIL on clock slew at TT, 15 pins), netlist and floorplan checks
     - +5.3
     - 0
     - +5.6
     - 0
     - 0
     - 19.7%
     - 66,169
     - ``w2_whole_run.rst``
   * - W3 top
     - top
     - sign-off (PASS), netlist and floorplan checks
     - +2.2
     - 0
     - +5.5
     - 0
     - 0
     - 19.7%
     - 66,201
     - ``w3_top_clock_leaves.rst``
   * - W4 bank
     - bank
     - whole run from an empty build: sign-off (PASS, ``--record``)
     - +9.9
     - 0
     - +5.9
     - 0
     - 0
     - 54.5%
     - 21,208
     - ``w4_whole_run.rst``
   * - W4 top
     - top
     - whole run from an empty build: sign-off (PASS, ``--record``)
     - +24.9
     - 0
     - +1.3
     - 0
     - 2, 0 after repair
     - 19.8%
     - 66,527
     - ``w4_whole_run.rst``
   * - Release 1.0
     - both
     - ``--release`` on W4's databases: PASS at both levels (30 and 29 checks)
     - +24.9, +9.9
     - 0
     - +1.3, +5.9
     - 0
     - 0
     - 19.8%, 54.5%
     - 66,527, 21,208
     - ``w4_whole_run.rst``, section Release 1.0
   * - W5 bank
     - bank
     - release 1.0 again from an empty build: sign-off (PASS, figures equal to
       W4's record)
     - +9.9
     - 0
     - +5.9
     - 0
     - 0
     - 54.5%
     - 21,208
     - ``w5_release_rebuild.rst``
   * - W5 top
     - top
     - release 1.0 again from an empty build: global route, W4's figures
       (detailed route not finished in the session)
     - +37.1
     - 0
     - -0.2
     - 
     - 
     - 19.8%
     - 66,527
     - ``w5_release_rebuild.rst``
   * - W6 bank
     - bank
     - release 1.0 again on a new machine: sign-off and ``--release`` (PASS,
       figures equal to W4's record), moved fast model
     - +9.9
     - 0
     - +5.9
     - 0
     - 0
     - 54.5%
     - 21,208
     - ``w6_release_rebuild.rst``
   * - W6 top
     - top
     - release 1.0 again on a new machine: sign-off and ``--release``
       (PASS, figures equal to W4's record); hand-off with the fast outputs from flat timing (check
       passes; release 1.0's model fails it)
     - +24.9
     - 0
     - +1.5
     - 0
     - 2, 0 after repair
     - 19.8%
     - 66,527
     - ``w6_release_rebuild.rst``
   * - C1
     - both
     - CI steps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``c1_chain_length.rst``
   * - M1 to M3, F1
     - both
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``m1_mutants.rst``

Run V1 is ``make verify`` on the synthesized netlists of commit 52cfe0d and on
a netlist written from run P3's database. Latency read 10 cycles for every bank
with 24 same-cycle pairs, the four-state run had every control output known
from core edge 8 and ring edge 4, and the SLVT share was 0.0% of 168,908 cells.
Flat timing without parasitics gave +109.4 ps setup at SS in ``func`` and
-8.93 ps hold at FF at ``u_bucket_high.u_macro/addr_in[7]`` in every bank,
before any hold repair. The scan shift run failed on all 15 bank chains,
because each ``scan_out`` port is also driven by the buffer that followed its
RTL tie and the scan step removes only the tie. Each check was also run on bad
inputs (``make verify-selftest``) and rejected them.

Layout pictures of the placed levels are in ``img/``. The top's utilization
counts only its own cells over the core less the eight banks, and is not held
to the partitions' 56%.

Run V2 is ``make verify`` on the routed bank of run R5 and the top's netlist
written from run T1's global-route database, described in ``t1_top_route.rst``.
``signoff.csv`` holds the figures of the sign-off runs, written by the
``record`` check of ``signoff run``: the bank's from R8, the top's from T7.
T3's setup and hold are sign-off's, from the top's own registers and the
banks' timing models. V3's and V4's are flat timing's, functional setup at
SS and the worst hold at FF.
