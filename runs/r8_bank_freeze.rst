Run R8: the bank on the freeze outline, in the flow
===================================================

What was run
------------

``make route-dde_bank``, then ``make views gds-dde_bank``, on a new machine
with an empty ``build/``, at the flow's eight threads, with the flow of
commits ``3494477`` to ``e75e7be``: the 25% allowance of the outline for RTL
freeze and the bank's M6 supply pins at 5.4 um (17 for each rail, 9 before).
The stage that repairs router markers ran and had none to repair. Then::

    make signoff-dde_bank SIGNOFF_CORES=3 SIGNOFF_ARGS=--record

which ended::

    SIGNOFF PASS dde_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are the bank's rows of ``runs/signoff.csv``. The routed
floorplan check, ``scripts/check_floorplan.py --level dde_bank --routed``,
printed::

    utilization, cells over core less macros: 3258.3 / (10132.3 - 4213.4) = 55.1%
    PASS utilization: 55.1% within 50.0% to 56% (routed)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - Source
   * - Die, core
     - 111.888 x 94.500 um, 109.728 x 92.340 um
     - floorplan stage log
   * - Utilization, cells over the core less the SRAMs
     - 55.1% (3,258.3 um2 over 5,918.9 um2)
     - final report, routed floorplan check
   * - Cells
     - 21,499
     - final report
   * - Global route
     - +2.6 ps setup, +2.7 ps hold (estimate)
     - ``5_1_grt.rpt``
   * - Detailed route
     - 0 markers (5,644 after the first pass)
     - ``5_2_route.log``, ``5_2_fix.rpt``
   * - ECO on the extracted wires
     - +12.1 ps setup, +7.2 ps hold: no change
     - ``5_3_eco.rpt``
   * - Setup at SS, hold at FF (sign-off)
     - +15.5 ps, +7.2 ps
     - slack
   * - Clock, ``clk`` at SS
     - 301.4 ps mean insertion (258.2 to 324.9 ps); port registers -15.8 to
       +23.0 ps from the mean; sign-off's port skew 35.0 ps against 47.05
     - ``6_clock.rpt``, clocks
   * - Clock slew at TT
     - 26.6 ps worst of 4,326 pins, limit 60
     - clocks
   * - Static IR drop
     - 0.37% on VDD (2.56 mV), 0.37% on VSS, limit 1%
     - ir
   * - Power, TT workload
     - 23.6 mW
     - power
   * - Mutants, all and control
     - 100%, 95%
     - mutants
   * - Coverage, lines and branches
     - 100%, 99.5%
     - coverage

The top of run T6 reads this bank's views (``build/dde_bank/views``); their
slow view gives an insertion delay of 217.2 ps from its clock tree path arcs,
as the top's clock tree stage printed.
