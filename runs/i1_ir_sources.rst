Run I1: the top's static IR drop with the bump pads as sources
================================================================

What was run
------------

``signoff run signoff/dde_top.toml --only ir -j 3`` on the routed top of run
T3 (its layout and power figures unchanged), with the supply sources of commit
``81a0418``: each bump's 25 um pad written as rows of points 1.6 um apart
along every M9 strap of its rail under the pad, 405 points for VDD and 465
for VSS, in place of T3's one point a pad (27 and 31 points). The run is no
sign-off (``--only``); it ends ``SIGNOFF PARTIAL``.

Result
------

.. list-table::
   :header-rows: 1

   * - Rail
     - T3, one point a pad
     - I1, the pads' rows of points
     - Worst point in I1
   * - VDD
     - 8.62% (60.3 mV)
     - 5.33% (37.3 mV)
     - ``u_bank2`` at (53.676, 198.968) um
   * - VSS
     - 8.46% (59.2 mV)
     - 5.14% (36.0 mV)
     - ``u_bank2`` at (53.676, 198.584) um

Excerpt of the run's output::

    fail drop/VDD: 5.3309 % (at most 2), 37.3 mV at u_bank2 (53.676, 198.968)
    fail drop/VSS: 5.1449 % (at most 2), 36 mV at u_bank2 (53.676, 198.584)
    note: static, with ideal supplies: VDD at the 405 points of power.sources; VSS at the 465 points of power.sources

Both limits are still missed, by the banks. The limit is the specification's
2% for the top, the bank having the other 1% of the 3%.

Where the drop is
-----------------

The worst points are the banks' own nodes, at each bank's centre line
(x = 53.676 um for the west banks, 244.728 um for the east ones). The
resistive network that OpenROAD's ``analyze_power_grid`` builds for the top
was written out with ``write_pg_spice`` from T3's routed top in a scratch
session (not kept in the repository) and read at bank 4. The bank's whole
current, 33.8 mA at the 23.7 mW that sign-off gives each bank, enters one node
(``ITermNode_M1_53676_298856``), which is joined by 1 mOhm links to one point
of each of the bank's nine M6 VDD pins: the point on the bank's centre line.
From there the current runs along the pin, 0.288 um of M6 at 1.32 ohm/um, to
the nearest V6 arrays of the top's M7 straps, 4.6 and 6.2 um away (6.06 and
8.19 ohm in the network), and then up a few M7 straps to the M8 and M9 mesh.
The bank's real current enters its pins at every V6 array along them, since
its own M5 straps join the pins every 5.4 um; the network puts it all on one
point of each pin. In the bank's own sign-off run its drop is 0.77% (run R6),
with every pin shape as a source.

Trials of the grid
------------------

To choose the next grid, the top's grid was rebuilt by ``pdngen`` on T3's
routed top in scratch sessions, with other strap pitches, and analysed with
OpenROAD's ``analyze_power_grid`` (VDD only, each bank at 23.7 mW, the top's
cells at 12.7 mW spread evenly, the pads' rows of points as sources, the
layer resistances that sign-off's IR log lists). These trials are not a
sign-off figure and their script is not in the repository; they order the
choices only.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst bank node
     - Worst top cell
   * - as in T3 (M7 10.8 um, M8 and M9 21.6 um pitch)
     - 5.2%
     - 1.4%
   * - M7 at 5.4 um
     - 4.1%
     - 1.4%
   * - M7 at 10.614 um, straddling each bank's centre line
     - 4.3%
     - 1.4%
   * - the same, M8 at 10.8 um
     - 3.0%
     - 0.8%
   * - the same, M8 and M9 at 10.8 um
     - 2.4%
     - 0.5%
   * - M7 at 5.4586 um straddling the centre lines, M8 and M9 at 10.8 um
     - 2.1%
     - 0.5%

A denser M8 and M9 mesh and M7 straps on the banks' centre lines take the
banks from 5.2% to about 2.1% in the trials; none of them reaches 2%. Wider
M6 supply pins at the bank, which carry the current along the pin, need a new
bank layout. Neither is in run T5, which keeps T3's grid; the grid goes with
the next floorplan of both levels (the outline of RTL freeze).
