Port budgets of the bank partition
==================================

The bank's ports are registered on both sides of the partition edge. A request
or descriptor leaves a spine register that stands beside the bank's pair, and
a result or credit returns to a spine return register beside the same pair.
The long wire between the foot and a pair lies inside the top, between the
sampler and the spine registers, so every one of the eight placed banks sees
the same short hop and one set of budgets serves all of them.

A budget is the part of the cycle that is spent outside the bank. It is counted
from the mean clock arrival at the bank's registers, and the bank keeps the
rest of the period less the 30 ps setup uncertainty. The minimum is 0 ps on
every port. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every port
carries 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 6 10 12 12 30

   * - Port
     - Dir
     - Clock
     - Functional (ps)
     - Shift (ps)
     - Outside the bank
   * - ``rst_n``
     - in
     - ``clk``
     - 470
     - 470
     - Reset distribution register of the pair
   * - ``req_valid``, ``req_data[66:0]``
     - in
     - ``clk``
     - 470
     - 470
     - Spine request register
   * - ``dsc_valid``, ``dsc_slot[8:0]``, ``dsc_data[63:0]``
     - in
     - ``clk``
     - 470
     - 470
     - Descriptor register of the pair, shared by both banks
   * - ``req_free``
     - out
     - ``clk``
     - 470
     - 470
     - Spine return register
   * - ``rsp_valid``, ``rsp_data[45:0]``
     - out
     - ``clk``
     - 470
     - 470
     - Spine return registers and the enable of their clock gate
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - 6000
     - 6000
     - Ring reset synchronizer at the south-west corner
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - 6000
     - 6000
     - Output register of the previous ring node
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - 6000
     - 6000
     - Input register of the next ring node, or the top's ``ring_out`` ports
   * - ``scan_en``, ``scan_in[13:0]``
     - in
     - ``clk``
     - 550
     - 5000
     - Top-level scan ports (``scan_en`` at the south edge, the chains at the
       north edge)
   * - ``scan_in[14]``
     - in
     - ``ring_clk``
     - 550
     - 5000
     - Top-level scan port at the north edge
   * - ``scan_out[13:0]``
     - out
     - ``clk``
     - 470
     - 5000
     - Top-level scan ports at the north edge
   * - ``scan_out[14]``
     - out
     - ``ring_clk``
     - 470
     - 5000
     - Top-level scan port at the north edge

Clock insertion
---------------

The top's clock trunk is tapped beside each pair, and the tap feeds both bank
clock pins and the spine registers of that pair. Each pair's bank clock
buffer is set so that the bank's registers arrive at the top's mean clock
arrival at SS and at FF, through the mean register arrival that each of the
bank's timing views records (*Clock structure*, section Banks). The insertion
delay therefore falls out of every budget, and what remains between a spine
register and a bank port register is skew, taken as 30 ps either way. In the
clock tree stage of trial T10 the banks stood 6.8 to 16.7 ps before the top's
mean at SS and from 3.8 ps before to 13.4 ps after it at FF.

Core ports
----------

The period is 941 ps, so 911 ps are left after the setup uncertainty. A spine
register stands within half the spine width (about 40 um) of the bank's edge,
and the bank's pins spread along its 94.5 um spine edge, so the hop is at most
about 140 um long. At the platform's wire estimate of 32 ohm and 0.17 fF per um
that route has about 4.5 kohm and 24 fF, an Elmore delay near 55 ps, and with
its driver it takes under 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share of the cycle at SS
     - Request (ps)
     - Result (ps)
     - Source
   * - Clock-to-output of the spine request register
     - 65
     -
     - ``DFFHQNx1_ASAP7_75t_L`` and its output inverter
   * - Hop between spine and bank edge
     - 100
     - 100
     - Wire estimate above
   * - Enable setup of the spine return clock gate
     -
     - 64
     - ``ICGx1_ASAP7_75t_R``
   * - Skew between spine and bank registers
     - 30
     - 30
     - Clock insertion above
   * - Needed outside the bank
     - 195
     - 194
     -
   * - Budget outside the bank
     - 470
     - 470
     -
   * - Left inside the bank (911 less the budget)
     - 441
     - 441
     -

The even split leaves both sides more room than they need. Outside, 470 ps
covers the hop with about 275 ps to spare. Inside, the first synthesis of the
bank (ideal clocks, SS) needed at most 330 ps from an input, on the path from
``rst_n`` through the ring node's access strobe to the error-injection
register, and about 175 ps from ``dsc_valid``, which selects the input
register's source and enables its clock gate. Its outputs come straight from
registers and took at most 130 ps.

Register ring
-------------

The ring clock has a period of 10,000 ps. With 6,000 ps outside in both
directions, each node keeps 3,970 ps inside, and a hop between two nodes may
take 6,000 + 6,000 - 10,000 = 2,000 ps of wire. The longest ring route is
``ring_rst_n`` from the south-west corner to pair 3, about 500 um. The top's
own ring ports keep the specification's 4,500 ps. Its ``ring_out`` ports are
driven straight from bank 1, which leaves 10,000 - 30 - 3,970 - 4,500 =
1,500 ps for the route from bank 1 to the corner.

Scan ports
----------

In shift mode both clocks run at 10,000 ps. The bank takes 5,000 ps outside on
its scan ports and the top gives its own scan ports 3,000 ps, so the top has
2,000 ps for the route between the north edge and any bank. In functional mode
the scan ports carry no data and are constrained only so that no port is left
untimed. The bank's budget on its scan outputs is then the same 470 ps as its
core ports, and on its scan inputs (and ``scan_en``) 550 ps. The top's is
100 ps, which leaves the top 450 ps for the route from its north edge to a
bank's scan inputs.

The scan input budget was 470 ps until the closure runs, which left the top
370 ps for that route. Pair 0 stands at the foot of the die, about 400 um
from the north edge, and in trial T10 the top's global-route repair, with
the bank's views carrying the budget, could bring ``u_bank1/scan_in[5]`` to
no more than +6.0 ps at SS, short of its 45 ps margin. The bank had
122.6 ps of setup slack left on its own scan input paths at 470 ps (the
routed bank R9 on its extracted wires; the worst is ``scan_in[0]`` through the
port buffer and a 166 ps HB4xp67 hold cell into
``u_queue.g_entry[3].entry[29]_reg/SI``). The budget was therefore moved by
80 ps to the top, with both levels rebuilt to it. The bank's flow does not
repair setup from its scan inputs, so its layout does not change with the
budget, and its slack there falls to about +42 ps. ``scan_en`` is
held by case analysis in both modes of sign-off, so its budget applies only in
flow runs that leave it free. Chain 14 of the bank and chain 37 of the top
hold the ``ring_clk`` flops, and their ports are timed against ``ring_clk``
with the same budgets.

Check against the placed contexts
---------------------------------

``scripts/port_budgets.sh`` (``make verify-budgets``) measures the time spent
outside the bank on every port of the eight instances and compares it with the
budgets above. The top's netlist and the bank's netlist are linked flat, the
top's SPEF is read once and the bank's SPEF once for each instance, and the
top's own ``func`` and ``shift`` constraints are timed with propagated clocks,
setup at SS and hold at FF. ``scan_en`` is left free in ``shift`` mode, as in
the flat timing check. The 941 ps bounds between ``clk`` and ``ring_clk`` are
cut for this check, because every budget lies within one clock.

The reference is the mean clock arrival at the flip-flops of the instance on
the port's clock, each flip-flop taken midway between its early and late
arrival at the corner of the session. SRAMs and clock gates are not counted.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Dir
     - Measured at
     - Time outside the bank
   * - in
     - First leaf loads inside the instance, the bank's input buffers
     - Latest arrival from the launching edge less the reference (earliest
       for hold)
   * - out
     - Driver inside the instance, the bank's output buffer, with the required
       time taken through the loads outside the instance only
     - Period plus the reference less 30 ps less the required time (for
       hold, the reference plus 8 ps less the hold required time)

Both points lie just inside the partition edge, so the bank's own stub of each
port net is counted outside. The outside register's clock is taken late at
launch and early at capture. The required time at an output carries the
reconvergence credit of its worst path, while an input's arrival carries none.
A port is not measured when no path of its clock reaches it. These are
``rsp_data[39:24]``, which the top leaves open, ``dsc_data[63]``, which the
top ties high, and ``scan_en`` in ``func``, where it is held by case analysis.
The check fails on a port over its budget, on a group or instance without a
measured port, on a missing file, on an unparsed line and on a session that
does not finish.

Run B1 is the top at global route of run T3 with placement-estimated
parasitics, the routed bank of run R5. The top's netlist and SPEF were written
from T3's ``5_1_grt.odb`` after ``estimate_parasitics -placement``, and the
bank's extraction serves both corners. The references came out at 615 to
639 ps on ``clk`` and 467 to 503 ps on ``ring_clk`` at SS, and at 376 to
406 ps and 293 to 325 ps at FF.

.. list-table:: Run B1, setup at SS in ``func``, worst time outside the bank (ps)
   :header-rows: 1

   * - Bank
     - ``rst_n``
     - ``req_*``
     - ``dsc_*``
     - ``req_free``
     - ``rsp_*``
     - ``ring_*``
     - ``scan_*``
   * - Budget
     - 470
     - 470
     - 470
     - 470
     - 470
     - 6,000
     - 470
   * - 0
     - 458.8
     - 254.5
     - 243.5
     - 44.9
     - 177.2
     - 657.8
     - **503.7**
   * - 1
     - 452.1
     - 240.4
     - 300.5
     - 42.0
     - 167.5
     - 4,890.0
     - **582.5**
   * - 2
     - 404.7
     - 219.6
     - 265.4
     - 122.1
     - 146.8
     - 648.2
     - 370.8
   * - 3
     - 379.3
     - 167.7
     - 280.5
     - 87.3
     - 122.7
     - 591.3
     - 440.2
   * - 4
     - 465.7
     - 258.5
     - 348.2
     - 162.0
     - 158.5
     - 744.5
     - 367.2
   * - 5
     - **496.0**
     - 274.7
     - 461.5
     - 186.6
     - 143.8
     - 729.7
     - 351.9
   * - 6
     - **520.5**
     - 205.9
     - **484.0**
     - 344.2
     - 262.2
     - 776.5
     - 319.4
   * - 7
     - **512.4**
     - 207.1
     - **491.0**
     - 384.7
     - 247.1
     - 796.5
     - 350.4

.. list-table:: Run B1, hold at FF in both modes, least time outside the bank (ps), minimum 0
   :header-rows: 1

   * - Bank
     - ``rst_n``
     - ``req_*``
     - ``dsc_*``
     - ``req_free``
     - ``rsp_*``
     - ``ring_*``
     - ``scan_*``
   * - 0
     - 168.1
     - 7.5
     - 21.7
     - **-3.1**
     - **-5.6**
     - **-2.3**
     - 193.2
   * - 1
     - 175.4
     - 6.0
     - 35.4
     - **-4.8**
     - **-7.7**
     - 35.2
     - 184.0
   * - 2
     - 123.3
     - 8.1
     - 16.1
     - 30.2
     - 16.4
     - 76.3
     - 101.4
   * - 3
     - 120.4
     - 2.0
     - 27.7
     - 30.9
     - 8.3
     - 44.9
     - 129.6
   * - 4
     - 152.7
     - 11.6
     - 25.4
     - 55.7
     - 25.5
     - 45.4
     - 16.9
   * - 5
     - 162.2
     - 19.2
     - 35.9
     - 68.6
     - 23.9
     - 75.5
     - 51.4
   * - 6
     - 210.9
     - 10.0
     - 14.7
     - 138.2
     - 49.1
     - 36.2
     - **-13.7**
   * - 7
     - 208.8
     - 6.8
     - 28.0
     - 160.0
     - 48.5
     - 58.6
     - **-1.2**

In ``shift`` mode setup gave the same figures on the core and ring ports, and
3,488 to 3,800 ps on the scan ports against 5,000 ps. Bank 1's ``ring_*``
figure is its ``ring_out`` ports, which reach the top's own ports and so
include the top's 4,500 ps.

In ``func`` run B1 misses on 14 figures in banks 0, 1 and 5 to 7, and
``shift`` repeats all of them except the two setup misses on ``scan_in``:

* ``rst_n`` in banks 5 to 7 and ``dsc_valid`` in banks 6 and 7. Synthesis
  merged the four pairs' reset distribution registers, and likewise their
  ``dsc_valid`` registers, into those of pair 0
  (``u_spine_pair0.bank_rst_n_reg`` and ``u_spine_pair0.dsc_valid_reg``),
  so pairs 1 to 3 take both signals along the spine through a chain of
  buffers. The short hop assumed above does not hold for these two signals.
  The whole paths still meet setup, by +14.6 ps at bank 6's uncorrectable
  error clock gate and by +38.5 ps at ``u_bank7/input_item[27]_reg``.
* ``scan_in`` in ``func`` in banks 0 and 1, where the route from the top's
  scan inputs takes more than the 370 ps left after the top's own 100 ps.
  The whole path from ``scan_in[63]`` to ``u_bank1/newest[10]_reg`` misses
  setup by 188.8 ps in this mode, in which the scan ports carry no data.
* Hold on ``req_free`` and ``rsp_*`` in banks 0 and 1, on
  ``ring_in_data[7]`` in bank 0 and on ``scan_in`` in banks 6 and 7, by 1.2
  to 13.7 ps. The outside path is shorter than the delay of the capturing
  register's clock after the reference. The whole paths through the worst
  port of each group meet hold by +24.8 to +50.9 ps.

Run W2 is the first check of a routed top against these budgets: the bank
of the whole run W1 and the top of W2, both from sign-off's netlists and
extractions, by ``make verify-routed``. ``make budget-table BUDGET_RUN=W2``
writes its figures, the worst of the eight contexts for each port group and
mode, to ``doc/budget_figures.rst`` (generated by ``scripts/budget_table.py``;
the table is not hand-edited). Every setup figure meets its budget in both
modes. Twelve hold figures miss, the same in both modes: ``rsp_*`` out of
banks 0 to 5 and 7, by 8.5 to 24.8 ps, and ``req_free`` out of banks 1 and 4
to 7, by 4.5 to 16.7 ps. Both are outputs of the bank, whose hold figure is
the outside path less the delay of the top's capturing clock after the
bank's mean; flat timing of the same run in functional mode meets hold on
every path, by +3.8 ps at the least. The check runs as::

   make verify-budgets FLAT_TOP_NETLIST=build/signoff/dde_top/layout/final.v \
     FLAT_BANK_NETLIST=build/signoff/dde_bank/layout/final.v \
     FLAT_PARASITICS='--spef build/signoff/{level}/parasitics/{tag}.spef'
