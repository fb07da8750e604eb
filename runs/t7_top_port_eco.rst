Run T7: the top's port paths and port-register clocks by ECO
=============================================================

What was run
------------

``make build/dde_top/6_final.gds THREADS=8`` on run T6's routed database
(``runs/t6_top_freeze.rst``), after commit ``6fb329b`` changed the ECO and
final stages (``flow/eco.tcl``, ``flow/finish.tcl``, ``flow/port_clock.tcl``).
Make reran the bank's ECO and final stages too, since they share the scripts:
the bank's ECO again found nothing to mend and wrote the same database, and
its final database came out byte for byte as R8's, so the bank's views and
GDS did not change. The top's ECO, final and GDS stages took 7 min 37 s
(05:27 to 05:35). Then ``make signoff-dde_top SIGNOFF_CORES=14
SIGNOFF_ARGS=--record`` from commit ``6fb329b`` (05:38 to 06:15).

Causes of T6's misses
---------------------

- The port budgets in the SDC count from the mean clock arrival at the
  registers, which ``at_mean_arrival`` takes when the SDC is read. T6's ECO
  and final stages read the SDC before the extracted SPEF, so they counted
  from a register (``u_spine_pair3.g_side[0].return_free_reg``) 41 ps later
  at SS than sign-off's (``u_merge.g_half[1].g_row[15].matched[10]_reg``).
  The ECO read +31.9 ps at the output ``dix_data[62]`` where sign-off read
  -8.8 ps, and +32.7 ps of hold at ``dix_credit`` where sign-off read
  -1.0 ps. Read in the other order, the same database gives -24.5 ps setup
  and -0.3 ps hold before the repair (``5_3_eco.rpt``). The bank's final
  stage in that order reads +15.5 ps, sign-off's figure for R8, where it
  read +12.1 ps before.
- Port skew: the leaf buffer that ``flow/clock_leaves.tcl`` gave
  ``u_merge.g_half[0].g_row[6].issued_reg`` (BUFx4, LVT, 42.7 ps at SS)
  put that port register 50.5 ps after the mean, against 47.05 ps.

ECO (``build/dde_top/reports/5_3_eco.rpt``)
-------------------------------------------

All changes are swaps of threshold-voltage flavour, which keep every cell's
footprint and every wire::

    before
    scene slow: worst setup slack -24.5 ps, setup TNS -184.2 ps, worst hold slack 26.8 ps
    scene fast: worst setup slack 144.8 ps, setup TNS 0.0 ps, worst hold slack -0.3 ps
    slew: 0 pins over the limit after the swaps
    port registers: 523
    port clock round 1: clkbuf_leaf_0 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, 0 up from u_merge.g_half\[0\].g_row\[6\].issued_reg at +50.5 ps from the mean of clk at slow (limit 47.05)
    port clock round 2: clkbuf_3_5__f_clknet_tap_pair1_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, 1 up from u_merge.g_half\[0\].g_row\[6\].issued_reg at +45.2 ps from the mean of clk at slow (limit 47.05)
    port clock round 3: clkbuf_2_2_0_clknet_tap_pair1_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, 2 up from u_merge.g_half\[0\].g_row\[6\].issued_reg at +40.3 ps from the mean of clk at slow (limit 47.05)
    port clock: 0 port registers beyond 85% of the limit after the swaps
    hold round 1: hold12724 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, for u_dix_link.credit_pulse_reg/D at -0.3 ps (setup slack 145.1 ps)
    hold round 2: hold12725 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, for u_dix_link.credit_pulse_reg/D at +3.7 ps (setup slack 129.2 ps)
    hold: 0 endpoints under 5.0 ps after the swaps
    threshold-voltage swaps for setup, 0 cells changed in footprint or place
    after, no new wires
    scene slow: worst setup slack 5.3 ps, setup TNS 0.0 ps, worst hold slack 26.8 ps
    scene fast: worst setup slack 145.9 ps, setup TNS 0.0 ps, worst hold slack 5.7 ps

The resizer's setup swaps changed six cells (its log). Clock figures of the
final stage (``6_clock.rpt``)::

    clock     corner registers    mean ps     min ps     max ps     ports  port low ps port high ps
    clk       slow       11357      602.2      558.9      641.4       490        -29.4         36.0
    clk       fast       11357      369.6      341.7      404.3       490        -15.7         31.2
    ring_clk  slow          84      453.7      446.4      506.4        33         -6.8         52.7
    ring_clk  fast          84      275.2      269.2      311.4        33         -5.9         36.2

The ``ring_clk`` limit is 500 ps (5% of 10 ns).

Sign-off
--------

The run ended::

    SIGNOFF PASS dde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of its items::

    setup/func/SS         0.005328 ns (at least 0), u_merge.g_half[1].select[6]_reg/QN to u_merge.miss_flit[31]_reg/D
    output_setup/func/SS  0.010589 ns (at least 0), u_dix_link.dix_data[31]_reg/QN to dix_data[31]
    hold/func/FF          0.005742 ns (at least 0), u_spine_pair1.g_side[0].request_data[38]_reg/QN to u_merge.g_half[0].g_row[5].matched[16]_reg/SI
    port_skew/func/SS/clk 0.036019 ns (at most 0.04705), u_merge.g_half[0].g_row[6].issued_reg/CLK at 0.6382, mean 0.6022; 0 of 559 port registers over
    port_skew/func/FF/clk 0.031204 ns (at most 0.04705), u_merge.g_half[0].g_row[6].issued_reg/CLK at 0.4008, mean 0.3696; 0 of 559 port registers over
    slew/func/TT          45.761 ps (at most 60), u_top_ring_node.hold_data[3]_reg/CLK; 0 of 11441 pins over
    ir drop/VDD           1.7034 % (at most 2), 11.9 mV at u_bank5 (244.404, 303.464)
    ir drop/VSS           1.9941 % (at most 2), 14 mV at u_bank2 (57.024, 203.192)

Notes that the command printed: the deck ran on 286 of the die's 1,426 DRC
windows (``--seed`` draws others), and 181,619 markers lie in 17 rules that
stock blocks break too and are not judged; ASAP7 has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins; the banks are timed by their
Liberty views, not flat. Power 201.7 mW with the eight banks. The top's rows
of ``runs/signoff.csv`` are from this run.

What stays thin: VSS drop at 1.994% against 2%, setup +5.3 ps and hold
+5.7 ps. The placement, clock tree and global route stages still read the SDC
before any parasitics are estimated (see *Clock structure*, section Port
registers at the routed top); that fix waits for the next run of the whole
top.
