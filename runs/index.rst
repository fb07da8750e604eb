Runs
====

Each row is one run of the flow or of the sign-off checks. Slack is at SS with
the specification's 5% derates and uncertainty, ideal clocks before the tree,
and hold at FF. A record is kept of each run that changed a decision.
Placement-stage hold is before the clock tree and is repaired after it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 9 10 8 9 7 6 10 13

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Util.
     - Cells
     - Record
   * - S1
     - both
     - synthesis
     - -97, -89
     - 
     - 
     - 
     - 
     - 
     - 14,519, 47,446
     - ``s1_first_synthesis.rst``
   * - P1
     - bank
     - placement
     - +18.5
     - 0
     - -7.0
     - 0
     - 
     - 51.6%
     - 17,180
     - ``QUEUE_DEPTH`` 16, 12 chains
   * - P2
     - bank
     - placement
     - -230.6
     - -371,077
     - -7.1
     - 0
     - 
     - 53.1%
     - 17,507
     - ``p3_scan_enable.rst``
   * - P3
     - bank
     - placement
     - +6.0
     - 0
     - -8.8
     - 0
     - 
     - 52.0%
     - 17,531
     - ``p3_scan_enable.rst``
   * - P4
     - top
     - placement
     - -36.6
     - -3,992
     - +10.7
     - 
     - 
     - 17.5%
     - 61,096
     - 28 and 12 chains, bank abstract from P1
   * - C1
     - both
     - CI steps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``c1_chain_length.rst``
   * - M1, M2
     - top
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``m1_mutants.rst``

Layout pictures of the placed levels are in ``img/``. The top's utilization
counts only its own cells over the core less the eight banks, and is not held
to the partitions' 56%.
