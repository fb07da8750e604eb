Run R7: the bank on the outline of RTL freeze
==============================================

What was run
------------

The bank from floorplan to GDS, its views and its whole sign-off run, on a
clone of commit ``81a0418`` with one line changed in
``flow/floorplan_bank.tcl``: ``set growth 0.25`` in place of ``0.12``, the
allowance that the specification's section RTL freeze derives from run R5.
This gives the freeze outline, a bank die of 111.888 x 94.500 um (10,573 um2)
and a core of 109.728 x 92.340 um. The flow at this commit still plans with
0.12, so ``make`` does not build R7; the change goes in with the next floorplan
of the top, which must be laid out around the wider bank. Everything ran at
three threads (``make ... THREADS=3``), beside the top's run T5.

``make signoff-dde_bank SIGNOFF_CORES=3 SIGNOFF_ARGS=--record`` ended::

    SIGNOFF PASS dde_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 / R6 (outline with 12%)
     - R7 (freeze outline)
   * - Die
     - 105.192 x 94.500 um
     - 111.888 x 94.500 um
   * - Utilization, cells over the core less the SRAMs (flow's final report)
     - 62.3%
     - 55.1% (3,259.2 um2 over 5,918.9 um2)
   * - Cells at the final stage
     - 21,831
     - 21,502
   * - Setup at SS (sign-off)
     - +4.9 ps
     - +15.1 ps
   * - Hold at FF (sign-off)
     - +1.9 ps
     - +7.8 ps
   * - Detailed route
     - 0 markers
     - 0 markers (546, 12, 0 in its last passes)
   * - Static IR drop (sign-off, limit 1%)
     - 0.77%
     - 0.47% (3.3 mV)
   * - Power (sign-off, TT workload)
     - 23.7 mW
     - 23.6 mW
   * - Mutants, all and control
     - 100%, 95%
     - 100%, 95%
   * - Coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
   * - Clock slew, port skew at SS
     - 
     - 27.4 ps, 34.0 ps

Stage figures from the flow's reports: placement 46.2% and +20.9 ps setup,
the tree +1.2 ps setup and +4.1 ps hold at FF, global route 55.1% and
+14.5 ps, the ECO stage found no miss on the extracted wires.

Misses
------

The project's floorplan check on the placed bank (``scripts/check_floorplan.py
--level dde_bank``, run on R7's build) passes 19 items and fails one:
``utilization: 46.2% within 50% to 56%``. The check's floor of 50% at
placement was set for the 12% allowance; with 25% planned, the placed bank
stands at 46.2% and the routed one at 55.1%. The floor has to follow the
allowance before the change can go into the flow, or ``make check`` fails.
