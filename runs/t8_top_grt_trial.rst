Run T8: port budgets in the flow, bank to views and top to global route
=====================================================================

What was run
------------

``make BUILD=/var/cache/dde/dev views`` (bank, 8 threads), then
``make THREADS=14 .../dde_top/5_1_grt.odb`` on the working tree that became the
commit of this record, started 11:05 and stopped at 14:25 by the global route
stage's setup floor. Not run: the bank's sign-off, the top's detailed route and
everything after it, flat timing and the port budget check. The bank is called
R9 here; it reached its timing views only.

Causes found
------------

Flat timing of V4 failed by -151.0 ps from ``scan_in[38]`` into
``u_bank0``'s scan input, 706 ps of it in the bank's hold cell ``hold5587``
(HB4xp67). In the bank alone that cell takes 111 ps at SS and 44 ps at FF,
and the path meets hold at FF by 51.7 ps with it (16.5 ps without it on the
clock tree database). The top drove the bank's pin over 400 um of wire with
no repeater: 314 ps of wire delay and 951 ps of slew at the cell's input.
A scratch session on V4's flat netlists and SPEF read slews over 100 ps at
903 bank input pins, up to 1,740 ps (``dsc_data[63]``). The bank's timing
views carry scalar checks taken with ideal edges and no slew limit, so
neither the top's repair nor its sign-off saw these wires.

The views also gave the top whatever the bank leaves unused. ``dsc_valid``
needed 94.8 ps of setup and 128.7 ps of hold after the bank's clock pin, where
the 470 ps budget and the 0 ps hold budget ask for 206.1 and 226.9 ps counted
from the mean register arrival (232.8 ps at SS). The top therefore met its own
sign-off and missed 16 budget figures (V4). The ``rst_n`` path into banks 6
and 7 goes 135 um south to an inverter and back (``_40576_`` at y = 245 um,
the pair 3 register at 380 um), which only the budget exposes.

The clock tree, global route and ECO stages read the SDC before any wires
existed, so ``at_mean_arrival`` chose its reference register on unestimated
clock wires. On T7's databases, read once as the stage did and once with the
clocks read first and the wires estimated before the whole SDC
(``port_reference_report`` of ``flow/common.tcl``):

.. list-table::
   :header-rows: 1

   * - Database, order
     - ``clk`` reference from the mean at SS / FF (ps)
     - Port setup (ps)
     - Port hold (ps)
   * - T7 ``5_cts``, SDC first (as run)
     - +50.5 / +43.6
     - -64.4
     - +15.4
   * - T7 ``5_cts``, wires first
     - +0.2 / 0.0
     - -6.1
     - +16.7
   * - T7 ``6_final``, extracted SPEF first
     - +0.1 / 0.0
     - +9.8
     - +6.6

The tree stage had picked the leaf-buffered port register that later
failed T6's port skew, so its repair worked 50 ps away from sign-off's target.

Changes
-------

- Bank views (``flow/views.tcl``): each input's setup and hold check against
  its own clock is raised to the budget where the budget binds harder, and
  every data input gets a 100 ps slew limit.
- The flow reads the clocks first, estimates the wires and then the whole
  SDC, in the clock tree repair session (now ``flow/cts_repair.tcl``) and at
  global route. The SDC's port constraints moved to ``LEVEL.ports.sdc`` so
  that the clocks can be read alone. The bank's ``set_load`` names its signal
  ports, since on supply ports a second read crashed the timer.
- Hold repair leaves the bank's input port nets alone, so that the port's
  own buffer comes first.
- The top repairs setup at global route to 45 ps and again below 25 ps.
- The top's M8 straps stand every 5.4 um (``flow/pdn_top.tcl``). A scratch
  drop analysis of the grid stage (not sign-off) read 1.84% on VSS before and
  1.24% after, with the same bank currents.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Port reference and port paths
   * - R9 bank, clock tree
     - +1.2 ps
     - +4.1 ps
     - ``clk`` +0.2 ps from the mean, port setup +13.2, hold +5.4 ps
   * - R9 bank, global route
     - +22.0 ps
     - +3.1 ps
     - ``clk`` -0.1 ps, port setup +29.7, hold +13.6 ps
   * - R9 bank, final
     - +9.0 ps
     - +4.9 ps
     - 55.1% utilization
   * - T8 top, clock tree
     - -8,737.2 ps
     - -13.8 ps
     - ``clk`` +0.3 ps from the mean
   * - T8 top, global route
     - -8,741.5 ps
     - -5.9 ps
     - stopped below the floor

The top's setup miss is a fault of the new views: the bank's ``rst_n`` pin
also has a check against ``ring_clk`` (a crossing inside the bank, bounded at
941 ps), and the view raised it to a ``ring_clk`` budget, 9,450 ps of setup::

    Startpoint: u_spine_pair3.bank_rst_n_reg (clocked by clk)
    Endpoint: u_bank7 (clocked by ring_clk)
     941.00  941.00   max_delay
    -9450.35 -8509.35   library setup time
            -8741.52   slack (VIOLATED)

The views now raise only the checks against the pin's own clock (checked in a scratch views session on
R8's database: ``rst_n`` keeps -1.7 ps of setup against ``ring_clk``). T8's
other figures were read through this fault and are not yet a judgement of the
change; the top must run again to global route before detailed routing. The
hold miss of -5.9 ps at ``u_bank6/scan_in[1]`` was left by the top's hold
repair in both stages and is not explained yet.

Second trial on the fixed views
-------------------------------

The same build folder was run again from the bank's views (rewritten by the
fixed ``flow/views.tcl``) through the top's clock tree stage, from commit
``0eff6bd``, 14 threads. Its global route had not finished when this record
was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Port reference and port paths
   * - clock tree, before repair
     -
     -
     - ``clk`` -0.4 ps from the mean, port setup -94.6, hold -59.3 ps
   * - clock tree (``5_cts.rpt``)
     - -14.5 ps
     - -12.8 ps
     - port setup +9.9 ps, port hold -12.8 ps at ``u_bank6/scan_in[8]``

The setup miss is inside the top (T6's tree stage read +6.2 ps). The hold miss
lies at a bank's scan input, whose hold check the views now raise to the
budget. As at ``u_bank6/scan_in[1]`` in the first trial, the top's hold repair
left it unrepaired. Why it does so has not been found yet.
