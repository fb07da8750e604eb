P4 and P5: the top's foot band
==============================

The plan puts the front end and the merge unit in a foot band across the
south of the die. An earlier top placement held them there by blocking the
spine during global placement. Their long nets to the spine registers then
crossed the banks, repair put 9,253 buffers on them, worst setup at SS fell to
-413 ps and global route overflowed.

Run P5 leaves that logic free. It settles at the foot and in the lower part of
the spine, and only the named spine pair and DRAM link registers are fenced:
the fences are lifted for global placement, because the global placer diverges
over them and the detailed placer took hours, and the fenced cells are then
mapped into their boxes in placed order. The foot band is sized at 56% for
the foot's planned cells (45.90 um), which gives a die of 298.40 x 447.66 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Top netlist
     - WNS SS (ps)
     - TNS SS (ps)
     - Overflow
   * - P4
     - 28 chains of its own
     - -36.6
     - -3,992
     - not recorded
   * - P5
     - 38 chains of its own
     - -10.2
     - -17.2
     - 0

The two failing endpoints of P5 are in the DRAM link FIFO's counter, whose
gates are not fenced with its registers because the flat netlist gives them no
instance path. The top's timing rests on a bank abstract and timing model
written from the bank's placed database, so it is an estimate.
