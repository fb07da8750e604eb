P2 and P3: bank placement and the scan enable
=============================================

Run P2 placed the bank at ``QUEUE_DEPTH`` 24 with 15 chains, in the CI trial
of run C1. Its setup report read:

::

    scene slow: worst setup slack -230.6 ps, setup TNS -371077.1 ps
    [INFO RSZ-0094] Found 4014 endpoints with setup violations.
        final | ... | -208.351 | ... | compare_entry\[137\]_reg/SE

The flow leaves ``scan_en`` free so that shift paths get hold repair. At 941
ps its 470 ps budget and a tree to 4,326 SE pins fail setup at nearly every
flop, and timing repair spent itself on those endpoints. The real worst path,
the compare to the descriptor SRAM address, was left at -230 ps with its
flop's output unsized (298 ps slew). ``scan_en`` is held by case analysis in
both sign-off modes, so its setup paths do not exist there.

The placement stage now cuts setup from ``scan_en`` in the flow only, as the
clock tree and routing stages do, and keeps it free for hold. Run P3, the same
netlist and floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS (ps)
     - TNS SS (ps)
     - Worst hold FF (ps)
     - Utilization
   * - P2
     - -230.6
     - -371,077
     - -7.1
     - 53.1%
   * - P3
     - +6.0
     - 0
     - -8.8
     - 52.0%

Hold at FF is before the clock tree and is repaired after it.
