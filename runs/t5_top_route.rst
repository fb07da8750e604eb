Run T5: the top on the head's flow, from the clock tree to GDS
================================================================

What was run
------------

``make build/dde_top/6_final.gds`` on a clone of commit ``3e85346`` (pulled to
``d098da3`` before detailed routing, which changes no stage input), in a build
folder copied from run T4: the bank's stages are those of run R5 (their
inputs' checksums written again by hand for ``cts.tcl``, ``route.tcl`` and
``eco.tcl``, whose changes are the top's alone), and the top's placement is
T4's. The stages that ran: the clock tree (8 threads), global route
(8 threads), detailed route (12 threads), the ECO stage, the final stage and
the GDS. The flow's changes against T3 and T4:

- the top's reset synchronizers move beside their input buffers before the
  clock tree is built, not after;
- global-route repair keeps a 40% slew margin at the top (20% in the bank);
- the top's ECO stage swaps the driver of each net over the slew limit to a
  faster threshold voltage, without moving a cell;
- from T4: the scan inputs are repaired for setup, and each pair's reset
  register is kept by synthesis.

Figures from the flow's reports
-------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - clock tree (``5_cts.rpt``)
     - +1.8 ps
     - +4.6 ps
     - 62,208 cells; 1,508 s
   * - global route (``5_1_grt.rpt``)
     - +13.1 ps
     - +10.0 ps
     - 0 overflow, 65,631 cells, no slew, capacitance or fanout miss; 2,642 s
   * - detailed route
     - 
     - 
     - 15 passes, 3 h 31 min at 12 threads: 36,909, 12,194, 11,598, 1,665,
       666, 401, 255, 223, 214, 203, 122, 82, 18, 9, 7 markers
   * - ECO, before (extracted wires)
     - -9.4 ps, TNS -41.1 ps
     - +1.9 ps
     - 0 pins over the slew limit, so no slew swap
   * - ECO, after threshold-voltage swaps
     - +3.2 ps
     - +1.9 ps
     - 0 cells moved, no new wires
   * - final (``6_final.rpt``)
     - +3.2 ps
     - +1.9 ps
     - 65,631 cells; no slew, capacitance or fanout miss

The seven markers left by the router: three end-of-line keep-outs, one
end-of-line spacing, two metal spacings and one short
(``reports/5_2_route_drc.rpt``). Run T3, on the flow before these changes,
reached 0 markers in its 13th pass.

The clock slew at ``u_ring_reset_sync.capture_reg/CLK``, read at SS on the
final stage's extracted wires in a scratch OpenSTA session (the same reading
gave 168.9 ps on T3's final top), is 92.9 ps; six ``clk`` register pins read
60.8 to 79.1 ps. Sign-off's clock slew limit is 60 ps, judged at TT.

Sign-off
--------

``make signoff-dde_top SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on T5, about
65 minutes, wrote ``runs/signoff.csv``'s ``dde_top`` rows and ended::

    SIGNOFF FAIL dde_top (not signed off): 23 passed; failed: drc, lvs; open: routing, ir, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - T3
     - T5
   * - slack
     - open, -39.9 ps on ``scan_in[45]``
     - pass: setup +3.2 ps at SS, hold +1.9 ps at FF, shift setup +140.6 ps
   * - electrical
     - open, 3 pins up to 373.7 ps
     - pass, worst 287.4 ps at SS against 320
   * - clocks
     - open, 166 ps at TT
     - open, 89.7 ps at TT at ``u_ring_reset_sync.capture_reg/CLK``, 5 of
       11,441 pins over 60 ps
   * - ir
     - open, 8.62% / 8.46%
     - open, 5.33% / 5.15% (the pads as sources), at bank 2's node
   * - routing
     - pass
     - open, the router's 7 markers
   * - lvs
     - pass
     - fail, one short: VSS to ``clknet_0_u_dix_link.g_entry[12].entry_clk``
       on M4 at (158.7, 424.4) um, the router's short marker
   * - drc
     - pass (270 of 1,350 windows)
     - fail, 2 M4.S.1 markers at (169.67, 425.28) um, the router's M4 spacing
       marker (270 of 1,350 windows)
   * - power
     - 202.1 mW
     - 202.2 mW

lvs and drc were not in ``signoff/pending`` when the run started, since the
router's markers had not been traced to them, so the verdict is FAIL rather
than OPEN; both are listed now. All three come from the router's markers, which
the next run must repair on the routed database by a scripted stage (the
nets' wires destroyed and routed again) before the final stage. The flat
timing and port-budget checks have not been run on T5.
