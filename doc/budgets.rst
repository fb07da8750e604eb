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
     - 470
     - 5000
     - Top-level scan ports (``scan_en`` at the south edge, the chains at the
       north edge)
   * - ``scan_in[14]``
     - in
     - ``ring_clk``
     - 470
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
clock pins and the spine registers of that pair. The tap is balanced to the
bank's registers through the insertion delay of the bank's timing model. The
insertion delay therefore falls out of every budget, and what remains between
a spine register and a bank port register is skew, taken as 30 ps either way.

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
untimed. The bank's budget is then the same 470 ps as its core ports and the
top's is 100 ps, which leaves the top 370 ps for the same route. ``scan_en`` is
held by case analysis in both modes of sign-off, so its budget applies only in
flow runs that leave it free. Chain 14 of the bank and chain 37 of the top
hold the ``ring_clk`` flops, and their ports are timed against ``ring_clk``
with the same budgets.
