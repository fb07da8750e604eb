V3: netlist checks on both routed levels
========================================

Run V3 is the project's netlist checks on the routed bank of run R5 and the
routed top of run T3. The latency, four-state, scan shift and SLVT checks read
each level's ``6_final.v`` and ``6_final.odb``. Flat timing and the port
budgets read the netlists that sign-off wrote (``layout/final.v``) and its
extractions at SS and FF, the bank's read once for each of the eight
instances, with no driver left unannotated and no endpoint unconstrained.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Latency
     - PASS, 10 cycles in every bank, 24 same-cycle pairs
   * - Four-state
     - PASS, control outputs known from core edge 8 and ring edge 4,
       ``s_axis_tready`` high at edge 289 after the core reset
   * - Scan shift
     - PASS, 15 bank chains (longest 304 flops) and 158 top chains (longest
       307)
   * - SLVT share
     - PASS, 0.0% (19 of 220,547 cells)
   * - Flat timing
     - FAIL, see below
   * - Port budgets
     - FAIL, 22 figures over their budget in the two modes

Flat timing, worst slack by context in ps:

.. code-block:: text

   func  setup slow all -501.2 top 2.2 u_bank0 -501.2 u_bank1 -326.6 u_bank2 -26.8 u_bank3 11.9 u_bank4 11.7 ...
   func  hold  fast all 0.2 top 0.2 u_bank0 1.9 ... u_bank7 1.9
   shift setup slow all 172.4 top 172.4 u_bank0 273.8 ... u_bank7 273.8
   shift hold  fast all -14.3 top -14.3 u_bank0 1.9 ... u_bank7 1.9

The functional setup misses in banks 0 to 2 all end on scan inputs
(``u_bank0/data_payload[72]_reg/SI``) and start at the top's ``scan_in``
ports. The flow set a false path on them for setup, since they carry no data in
functional mode, while sign-off times them with the 100 ps budget of that
mode, and the route from the north edge to pairs 0 and 1 was never repaired.
Sign-off, which times the bank through its Liberty model, sees the same path
at -39.9 ps. The shift-mode hold miss is at the scan enable of
``u_ring_reset_sync.capture_reg``, a ``ring_clk`` flop, where flat timing
leaves ``scan_en`` free and sign-off holds it by case analysis.

The port budget misses repeat those of run B1 (*Port budgets of the bank
partition*, section Check against the placed contexts). Setup in functional
mode misses on ``scan_in`` in banks 0 and 1 (708.8 and 629.6 ps against 470),
on ``rst_n`` in banks 5 to 7 (480.6 to 498.6 ps) and on ``dsc_valid`` in bank 7
(470.9 ps). The last two come from the merged reset and descriptor-valid
registers of the pairs. Hold misses by 2.5 to 10.0 ps on ``req_free`` and
``rsp_*`` in banks 0, 1 and 3, and on ``scan_in`` in bank 6, where the whole
paths pass.

The flow of the head repairs the top's scan inputs for setup and keeps each
pair's reset register. Neither change has reached a routed top yet.
