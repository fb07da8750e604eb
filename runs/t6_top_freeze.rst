Run T6: the top on the freeze outline
=====================================

What was run
------------

``make gds-dde_top`` on a new machine with an empty ``build/``, after bank run
R8 (``runs/r8_bank_freeze.rst``), whose routed views it reads. Flow of
commits ``3494477`` to ``46b67b7``. Every top stage up to the detailed route
and the marker repair ran at 14 threads: the pinned thread count of the
detailed route is a target-specific variable in ``flow/mk/route.mk``, which
make passes on to the stages that it builds on the way; the ECO and the final
stage ran at the flow's eight. The whole run took from 23:23 to 03:56.

Changes against T5
------------------

- the outline of RTL freeze: die 301.428 x 452.250 um, foot band 50.49 um,
  spine 75.492 um, banks of 111.888 x 94.500 um (floorplan log);
- the bank's M6 supply pins at 5.4 um (17 a rail), from R8;
- the top's M7 straps at 10.410 um pitch and 3.494 um offset, a VSS and a VDD
  strap 0.4 um either side of every bank's centre line (57.024 and
  244.404 um), checked by the power grid stage; M8 and M9 at 10.8 um;
  ``signoff/dde_top.power.toml`` written again from this grid (945 points
  for each rail);
- leaf clock buffers (``flow/clock_leaves.tcl``): 7 registers, the
  ``ring_clk`` synchronizer among them at 151.9 um from its leaf driver and
  162.0 ps of estimated slew at SS;
- a stage after detailed routing that reroutes the nets at the router's
  markers (``flow/route_fix.tcl``).

Figures so far
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - placement (``4_place.rpt``)
     - -21.0 ps (ideal clocks)
     - +10.8 ps
     - 56,009 cells, 16.9% of the core less the banks, 552 s
   * - clock tree (``5_cts.rpt``)
     - +6.2 ps
     - +4.9 ps
     - 61,481 cells; bank insertion delay 217.2 ps from R8's slow view; taps
       delayed by 1 to 6 BUFx4 of 28.3 ps; 1,863 s
   * - global route (``5_1_grt.rpt``)
     - +2.2 ps
     - +10.6 ps
     - 65,275 cells, 0 overflow (M3 at 31.6% the fullest layer), no slew,
       capacitance or fanout miss; 3,419 s
   * - detailed route (``5_2_route.rpt``)
     - 
     - 
     - 0 markers after 15 passes (37,442 after the first, 11,415 after the
       third, 83 after the eleventh, 58 after the fourteenth); 10,022 s
   * - marker repair (``5_2_fix.rpt``)
     - 
     - 
     - nothing to repair, so the stage's reroute has not yet run on real
       markers
   * - ECO on the extracted wires (``5_3_eco.rpt``)
     - -24.5 ps before, +5.3 ps after threshold-voltage swaps
     - +5.7 ps
     - no slew miss, no cell moved, no new wire
   * - final (``6_final.rpt``)
     - +5.3 ps
     - +5.7 ps
     - 65,275 cells, 19.4% of the core less the banks

Clock figures of the final stage (``6_clock.rpt``, extracted wires, SDC
drivers and derates):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Mean insertion
     - Range
     - Port registers from the mean
   * - ``clk`` SS
     - 11,357
     - 602.2 ps
     - 558.9 to 652.7 ps
     - -29.4 to +50.5 ps (490)
   * - ``clk`` FF
     - 11,357
     - 369.6 ps
     - 341.7 to 406.0 ps
     - -15.7 to +36.3 ps
   * - ``ring_clk`` SS
     - 84
     - 453.7 ps
     - 446.4 to 506.4 ps
     - -6.8 to +52.7 ps (33)

Register clock slew at SS on the ECO's extracted wires, read in a scratch
OpenSTA session (not a sign-off figure; sign-off judges 60 ps at TT): at most
49.0 ps, at ``u_spine_pair3.g_side[1].return_valid_reg/CLK``, over 11,441
register clock pins. T5's synchronizer, now behind its own leaf buffer, is not
among the fifteen worst. The banks' own clock pins read up to 363.5 ps
(``u_bank6/ring_clk``) and 96.4 ps (``u_bank3/clk``) in the same session;
those pins are the bank views' inputs, not registers.

Scratch drop analyses of this layout (not sign-off figures; OpenROAD's
``analyze_power_grid``, VDD, the pads' points as sources): with each bank at
23.6 mW and the top's cells left out, the worst bank node read 1.55%
(10.9 mV) on the power grid stage's database. With the top's cells added at
the timer's default activity on the global route database (65.2 mW for the
top's own cells, about five times what sign-off's workload gave the top's
cells in T5), the worst point was a foot-band cell at (139.7, 31.1) um with
5.61%, and the banks' nodes stayed at 1.55%. Which of the two binds at
sign-off's workload is not known until its ir check runs.

Sign-off
--------

``make signoff-dde_top SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` from commit
``368c46c`` (03:57 to 04:42), with the top's rows of T5 taken out of
``signoff/pending``, ended::

    SIGNOFF FAIL dde_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are the top's rows of ``runs/signoff.csv``. Now passing, against
T5: routing, lvs and drc (the deck ran on 286 of 1,426 windows), ir (both
rails within 2%; the check printed the 945 points of each rail as sources)
and register clock slew. Failed::

    fail output_setup/func/SS: -0.008812 ns (at least 0), u_dix_link.dix_data[62]_reg/QN to dix_data[62]; 1 of 330 endpoints miss
    fail hold/func/FF: -0.001038 ns (at least 0), dix_credit to u_dix_link.credit_pulse_reg/D; 1 of 24360 endpoints miss
    fail hold/shift/FF: -0.001038 ns (at least 0), dix_credit to u_dix_link.credit_pulse_reg/D; 1 of 24360 endpoints miss
    fail port_skew/func/SS/clk: 0.05048 ns (at most 0.04705), u_merge.g_half[0].g_row[6].issued_reg/CLK at 0.6527, mean 0.6022; 1 of 559 port registers over

The port skew miss comes from the leaf clock buffers: ``issued_reg`` of
row 6 is a port register that the clock tree stage gave its own buffer for
40.8 ps of estimated slew, and the buffer's delay put its clock 50.5 ps after
the mean. The slack misses are port paths that the flow's ECO, which reads
its register paths at +5.3 ps and +5.7 ps, does not repair on the routed top.
All four are in ``signoff/pending``. Power: 201.7 mW with the eight banks.
