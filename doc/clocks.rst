Clock structure
===============

The engine has two clocks. ``clk`` runs the core at 941 ps and is balanced
across both levels, so that a bank's registers and the spine registers that
talk to it see one clock. ``ring_clk`` runs the register ring at 10 ns and is
asynchronous to ``clk``, so its tree only needs to be short. Both enter the
bank on its spine-facing edge and the top on its south edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Bank sinks
     - Top sinks
   * - ``clk``
     - 941 ps
     - 30 ps, 8 ps
     - 4,244 registers, 39 clock gates, 4 SRAMs
     - 11,351 registers, 147 clock gates, 8 banks
   * - ``ring_clk``
     - 10 ns
     - 30 ps, 8 ps
     - 82 registers
     - 84 registers, 8 banks

Both levels build their trees in ``flow/cts.tcl``, which finds every object it
needs by query: the clock gates by their cell, the SRAMs and banks as block
macros, the pairs from the banks' names and places, and the spine from the
banks' inner edges. Clock nets are estimated with the resistance of M5 (19
ohm/um, against the platform's average of 51) and routed on M4 to M6 in the
bank and M4 to M7 at the top.

Bank partition
--------------

Register tree
~~~~~~~~~~~~~

The tree builder runs from the ``clk`` pin with the settings below. LVT
buffers keep the insertion delay low, which matters because the top has to
match it (see `Top level`_). Every clock gate's output gets a subtree of its
own, and the tree builder then balances the gated subtrees against the free
registers by adding delay buffers to the early branches.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Root buffer
     - BUFx16f_ASAP7_75t_L
   * - Tree buffers
     - BUFx4, BUFx8 and BUFx12f, LVT
   * - Sink clusters
     - 16 sinks, 30 um across
   * - Level balancing
     - on, across clock gates

Synthesis maps every clock gate to ICGx1 RVT. Driving the subtree root from
that cell left the gated registers up to 140 ps behind the free ones at the
slow corner. The flow swaps all 39 gates to ICGx4 LVT before the tree is built,
which brought the spread of the registers' arrival at the slow corner from
280-420 ps to about 320-355 ps in the same placement.

SRAM clocks
~~~~~~~~~~~

The tree builder would put the four SRAM clock pins on a macro tree of their
own, balanced only among themselves. The SRAM clock pins are therefore taken
off ``clk`` before the tree is built. Afterwards each SRAM gets a BUFx8 of its
own, placed just outside the macro halo beside its clock pin, and fed from the
point of the register tree (above every clock gate, within 80 um) whose
arrival plus the new buffer and its wire best meets the mean arrival at the
registers. The first choice uses an estimate of that extra delay, and the
estimate is corrected from the measured arrival before the choice is made
again. In the final run the registers' mean late arrival at SS was 326 ps
after the tree, and the four SRAM clocks arrived at 330, 330, 336 and 339 ps.

Timing repair after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets count from the mean arrival of the built tree. Setup is
repaired with a 10 ps margin and hold with a 5 ps margin at both corners.
These flow-only settings apply in the stages from the tree on:

- ``scan_en`` is left free in the flow so that the shift paths get hold
  repair, but it is held constant in every sign-off mode. The scan ports
  matter for setup only in shift mode, at 10 ns, so the paths from
  ``scan_en`` and ``scan_in*`` get no setup repair.
- The SRAM clock pins carry 12 ps of hold uncertainty on top of the SDC's
  8 ps, since their views are typical only and signoff derates them by 10%.
- At the top, ``top_hold_targets`` in ``flow/common.tcl`` adds two hold
  targets that the SDC leaves out, in the clock tree, global route and ECO
  stages. Each bank output's earliest clock-to-output arc at FF is set to the
  bank's mean register arrival, which its view records, plus half the
  early-to-late spread at the bank's clock pin, with the banks' cell derate
  lifted: the output then changes where the port budget check counts from,
  the budget's 0 ps minimum (*Port budgets of the bank partition*). The
  views give the outputs their real clock-to-output, 120 to 170 ps later, so
  the repair had passed 12 figures that the check put at -4.5 to -24.8 ps in
  run W2. And ``scan_en`` is timed on ``ring_clk`` as the flat check times it
  in shift mode, with a minimum of -25 ps: the flat check's reference counts
  the banks' registers too and stood 17.7 ps before the top's own at FF in
  W2, where it read -2.8 ps at ``u_ring_reset_sync.capture_reg/SE`` and the
  top alone +14.9 ps. On W2's routed top, in a session of its own at 1
  thread, the 12 outputs then read -13.7 to -34.9 ps (the check's figure
  less the SDC's 8 ps hold uncertainty, which the figure leaves out, and
  about 1 ps of the bank's stub), ``scan_en`` to that pin -10.1 ps, and 174
  endpoints stood under 0 ps at FF (518 under the global route's 12 ps
  margin), against none without the targets. The clock tree repair was then
  run with the targets at 1 thread on the tree of run W3
  (``5_cts_clock.odb``, built at commit ``2fbd73d``): it inserted 2,004 hold
  cells (W3's own stage: 1,971), setup stayed at +2.8 ps at SS and hold at
  +4.8 ps at FF, and 62,230 cells (W3: 62,005). With the targets read on
  each database, the 12 outputs went from -36.8 to +6.4 ps on W3's own
  ``5_cts.odb`` to +6.4 to +49.3 ps, ``scan_en`` to the synchronizer from
  +9.7 to +48.3 ps, and the endpoints under 0 ps at FF from 198 to none.
  Global route then ran on that database with the targets, also at 1 thread
  (110 min): no overflow, setup +30.6 ps at SS and hold +9.0 ps at FF
  (W3's own stage: +33.2 and +10.5 ps), 66,406 cells (W3: 66,201). With
  the targets, on the placement estimate, the 12 outputs read +20.7 to
  +66.6 ps, ``scan_en`` to the synchronizer +27.0 ps, and no endpoint stood
  under 0 ps at FF. Detailed route, the ECO and the flat checks of a top
  built with the targets are still to run.
- Hold repair may use the HB delay cells, which the platform's ``*xp*``
  pattern bars. Most hold misses are scan shift paths from QN straight to SI,
  between registers of different gated subtrees. With buffers alone the
  repair stopped at the resizer's buffer limit (RSZ-0060) after 3,586 cells.
- At the top, the resizer's hold repair leaves some endpoints at the banks'
  inputs (RSZ-0064): in T8 it put one HB4xp67 between the top's scan input and
  its port buffer, and stopped at -12.7 ps. A delay cell after the port buffer
  would drive the bank's pin and its wire against the 100 ps slew limit of the
  bank's views. ``mend_hold`` in ``flow/common.tcl`` therefore puts an HB cell,
  sized to the shortfall, ahead of the buffer that drives each endpoint still
  under the margin, where the endpoint's setup slack is at least twice the
  cell's delay plus 30 ps, for up to three rounds, in the clock tree stage.
  It makes the cells in the database, since ``insert_buffer`` crashed in the
  detailed placer on the global route's database (a scratch session on trial
  T9's). On T8's clock tree database a first version, with ``insert_buffer``, took the worst hold
  slack from -12.8 to +4.5 ps with 14 cells (a scratch session, not a flow
  stage).

The first stage of the ring node's core reset synchronizer takes ``rst_n``
from outside, with the port's 470 ps budget counted from the mean arrival of
``clk`` and a bound of 941 ps in all. It is fed straight from the port's input
buffer and placed beside it. That path went from -7 ps after the tree to
+83 ps at sign-off. The top's two reset synchronizers (``rst_n`` into
``clk``, ``ring_rst_n`` into ``ring_clk``) are moved the same way, before the
tree is built, so that the tree reaches them where they stand. In run T3 they
were moved after the tree, and the ``ring_clk`` one stood 170 um from its leaf
buffer, with 166 ps of clock slew against 60 ps and a shift-mode hold miss of
14.3 ps at its scan enable in flat timing. The bank still moves its own after
the tree, as in its routed run R5, whose clock checks pass.

Setup at the slow corner came out 30 to 40 ps worse on the extracted layout
than on the global route's estimate, so the repair after global routing works
to a setup margin of 25 ps in the bank and a slew margin of 20% in the bank and
40% at the top, where three pins of T3 stood over the limit on the extracted
wires. The hold repair that follows costs setup, so setup is repaired again
when it falls below 15 ps in the bank (in the bank's first attempt at the whole
run W1, hold repair took it from +25.2 to +3.6 ps). At the top the extracted
wires read 43.6 ps (W2) and 42.3 ps (W3) worse for setup than the estimate, and
the stage ended at +30.5 and +33.2 ps after hold repair, so the ECO's
threshold-voltage swaps made the margin (+5.3 and +2.0 ps). The top now
repairs setup to 60 ps at this stage and again to
65 ps when hold repair leaves it under 55 ps, so that the extracted wires start
near +10 ps. In run W4, the first top routed with these margins, the stage
ended at +37.1 ps and the extracted wires read +32.9 ps, so the ECO needed no
setup swap and the final top reads +24.9 ps. The
top's ECO stage also swaps the driver of each net over the slew limit to a
faster threshold voltage (R to L to SL), without moving a cell.

Bank clock figures
~~~~~~~~~~~~~~~~~~

Measured on the final bank of run R5 (``build/dde_bank/reports/6_clock.rpt``),
from extracted parasitics with the SDC's drivers and derates. An arrival is
taken midway between the early and the late arrival at the corner, and the
insertion delay is the mean over the registers. The port registers are those
reached from a port, other than scan and clock ports, through logic alone.

.. list-table:: Bank clock arrival, ps (run R5)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (insertion)
     - Earliest
     - Latest
     - Port registers
     - Port registers against the mean
   * - ``clk``
     - SS
     - 4,244
     - 285.0
     - 258.3
     - 306.8
     - 420
     - +0.6 to +20.8
   * - ``clk``
     - FF
     - 4,244
     - 164.6
     - 147.6
     - 179.8
     - 420
     - +1.7 to +14.3
   * - ``ring_clk``
     - SS
     - 82
     - 87.2
     - 86.1
     - 92.5
     - 36
     - -1.0 to +5.2
   * - ``ring_clk``
     - FF
     - 82
     - 47.4
     - 46.3
     - 51.5
     - 36
     - -1.0 to +4.1

Sign-off read the same mean at SS (285 ps), 48.5 ps of skew, port skew of
25.0 ps (the limit is 30 ps) and 33.1 ps of clock slew (the limit is 60 ps).

The bank's timing views carry the insertion delay as clock tree path arcs on
``clk``. They are written without the port's driving cell and so read lower
than the table. On the rising edge they are 187.8 and 249.3 ps at SS, 143.3
and 189.9 ps at TT and 118.1 and 157.5 ps at FF (shortest and longest).

Top level
---------

Trunk and taps
~~~~~~~~~~~~~~

``clk`` enters at the foot of the spine. A trunk of BUFx16f LVT buffers runs up
the centre of the spine, one at the middle of the foot band and one level with
each pair's clock pins, about 100 um apart. Each trunk buffer feeds the next
one and a tap buffer (BUFx12f) beside it. The registers and clock gates of the
top are divided into bands by their height: the foot band below the first
pair, and one band for each pair from the bottom of its banks to the bottom of
the next. Each band hangs on its own tap, and the tree builder builds the
tree below each tap.

The tree builder also gives each trunk segment a tree of its own, two
buffers deep, which put about 85 ps on every hop (run R1). Those buffers are
removed in the tree's own session, so each trunk buffer drives its tap and
the next hop straight.

The taps then start at different points of the trunk and carry trees of
different depth. Each tap is delayed by BUFx4 cells at its root until the mean
arrival of its registers at SS meets that of the latest tap, so the bands
differ only by what remains inside each tree.

Banks
~~~~~

The banks' clock pins are taken off ``clk`` before the tree is built, as the
SRAMs are in the bank. Each pair then gets one BUFx8 in the spine between its
two clock pins, fed from the point of the trunk or tap trees that makes the
banks' registers arrive with the top's: at the mean arrival of the top's
registers less the bank's insertion delay, at SS and at FF. The top's mean is
the one that the SDC's ``at_mean_arrival`` counts the budgets from
(``mean_clock_arrival``), which takes the clock gates with the flip-flops and
stood 9 ps before the flip-flops' own mean at SS in trial T9. The insertion
delay of each corner is the mean clock arrival at the bank's registers, which
``flow/views.tcl`` writes as a comment at the head of that corner's view.
Among the tree points within 80 um, the one whose worse miss over the two
corners is least is chosen, and the choice is made again from the measured
arrival up to three times. These arrivals are taken without the SDC's
derates, since the budgets count from the mean of the early and late
arrivals.

Run T8 set the branches on the slow corner alone, on late (derated) arrivals,
against the middle of the two clock tree path arcs, which was 16 ps short of
the bank's mean at SS. After its clock tree stage the banks' registers arrived
after the top's mean by 17 to 30 ps at SS and by 15 to 36 ps at FF. That put
hold misses on every bank input that the top feeds from one of its own input
ports, down to -12.8 ps at ``u_bank6/scan_in[8]``, which the timing repair did
not mend (see Timing repair below).

The trunk reaches the last pair last. If it reaches that pair too late to
meet the target, the common target of the taps is raised until it can.

Bank reset registers
~~~~~~~~~~~~~~~~~~~~

Each pair's ``bank_rst_n`` register drives both banks' ``rst_n``, whose budget
counts from the banks' mean. In T7 and T8, pair 3's stood 110 ps after the
register mean at SS, behind a tap delay, the tree builder's own delays and a
leaf buffer, and ``rst_n`` into banks 6 and 7 missed its budget (501.5 and
509.4 ps against 470 in V4). After the banks, each of the four registers is
taken off its leaf and hung on a BUFx8 of its own beside it, fed from the
tree point that meets that mean at SS and FF, as the banks are.

``ring_clk``
~~~~~~~~~~~~

The tree builder builds ``ring_clk`` from its pin at the south-west corner,
over the top ring node's registers and the eight banks' ``ring_clk`` pins.

Leaf buffers at the top
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds every register's clock pin to a 60 ps slew at TT. In run T5 the
``ring_clk`` reset synchronizer read 89.7 ps there, and four ``clk``
registers more than 60 ps: the tree builder had hung them on leaf nets whose
driver stood far away (164 um for the synchronizer in a scratch trial of the
freeze floorplan). After the macro clock pins are hung, and before timing
repair, ``flow/clock_leaves.tcl`` gives each of the top's registers whose
clock pin stands more than 120 um from its leaf driver, or whose clock slew
reads more than 40 ps at SS on the placement estimate, a BUFx4 of its own
beside it, fed from the same leaf net. The long wire then ends on the
buffer's input, which the limit does not cover, and the register sees the
buffer's edge. The buffer makes that register's clock later by its delay;
timing repair follows. In the scratch trial (the freeze floorplan against the
placed bank's views) 12 registers were selected: the synchronizer, four
``match_data`` output registers, one ``ring_out_data`` register and six spine
pair registers. A reach of 40 um had selected 33, most of them port registers
whose slew read about 12 ps, and was not kept.

Port registers at the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification holds every register on a port path to a clock arrival
within 5% of the period (47.05 ps for ``clk``) of the mean over all the
registers of its clock, at every corner. In run T6 one port register,
``u_merge.g_half[0].g_row[6].issued_reg``, came 50.5 ps late at SS: the leaf
buffer that ``flow/clock_leaves.tcl`` gave it (BUFx4, 42.7 ps at SS) made its
clock later. The ECO stage (``flow/eco.tcl``) now takes each port register
beyond 85% of that limit and swaps the buffer that drives its clock pin one
threshold-voltage flavour faster (or slower, for an early register); where
that buffer has no faster flavour left it takes the next buffer up the tree.
The swaps keep every cell and wire in place. On T6's routed database (run T7)
three rounds swapped the leaf buffer and the two buffers above it to SLVT
(+50.5, +45.2 and +40.3 ps before each round), and the latest port register
of ``clk`` now stands +36.0 ps from the mean at SS (``6_clock.rpt``).

The port budgets of the SDC count from the mean clock arrival at the time the
SDC is read (``at_mean_arrival``). Up to run T6 the ECO and final stages read
the SDC before the extracted SPEF and so counted from a register chosen
without wires, 41 ps later than sign-off's at SS; the ECO read +31.9 ps at
the output ``dix_data[62]`` where sign-off read -8.8 ps. Both stages now read
the SPEF first. The placement, clock tree and global route stages still read
the SDC before any parasitics are estimated, so their repairs count the port
budgets from a register chosen on ideal or unestimated wires; that changes
their results and waits for the next run of the whole top.

Top clock figures
~~~~~~~~~~~~~~~~~

Run T1 built the top's tree against bank run R2's views, whose clock tree
path arcs give an insertion delay of 218.5 ps. The figures below come from
the tree stage's log with placement parasitics and are *estimates*.

.. list-table:: Top taps at SS, ps (run T1, estimate)
   :header-rows: 1

   * - Tap
     - Registers
     - Mean arrival after the tree
     - BUFx4 cells added
   * - foot
     - 1,506
     - 625.0
     - 1
   * - pair 0
     - 4,438
     - 585.9
     - 2
   * - pair 1
     - 3,607
     - 554.4
     - 3
   * - pair 2
     - 272
     - 511.3
     - 5
   * - pair 3
     - 1,528
     - 508.0
     - 5

Each BUFx4 added 28.3 ps, and the register mean came to 640.4 ps. The pair
branches reached the banks' clock pins at 414.6, 414.0, 431.1 and 416.6 ps
against a target of 421.9 ps (640.4 less 218.5). The registers arrive 350 to
545 ps after their tap's input, since the tree builder balances every tap's
tree to the deepest gated subtree with delay buffers (100 in all). Inside the
pair 3 tap, two registers of the DRAM-index link arrive 104 ps apart, which is
the largest part of the worst setup path at global route (-59.1 ps).
Flat timing of the clock across both levels has not been run with parasitics.

Flow
----

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``make cts-LEVEL``
     - ``flow/cts.tcl``
     - ``5_cts.odb``
   * - ``make route-LEVEL``, first stage
     - ``flow/route.tcl``
     - ``5_1_grt.odb``: global route with repair, kept under another name and
       failed below the 3% floor
   * - ``make route-LEVEL``
     - ``flow/detail_route.tcl``
     - ``5_2_route.odb``: detailed route, at most 15 passes at the top
   * - ``make final-LEVEL``, first stage
     - ``flow/eco.tcl``
     - ``5_3_eco.odb``: the routed database repaired on its extracted wires,
       by threshold-voltage swaps alone where they suffice; at the top, which
       is never routed again here, swaps alone: drivers over the slew limit
       and port-register clock buffers one flavour faster, cells on hold
       paths under 5 ps one flavour slower where 40 ps of setup slack remain
       (cells after the launching register or input port only, never the
       clock tree that launches; a round that lowers the worst slack is
       swapped back), then the resizer's swaps for setup
   * - ``make final-LEVEL``
     - ``flow/finish.tcl``
     - ``6_final.odb``, ``.def``, ``.v``, ``.sdc``, ``.spef``
   * - ``make views``
     - ``flow/views.tcl``
     - ``views/dde_bank.lef`` and a Liberty model for each of slow, fast
       and typical
   * - ``make gds-LEVEL``
     - ``flow/gds.py``
     - ``6_final.gds``, ``reports/6_final.png``

Each stage reruns when the content of its inputs changes. Detailed routing
starts only when global routing has no overflow and the worst setup slack at
the slow corner is within 3% of the period. The bank's views are written from
the routed bank, one corner a session, from the SDC with
``::writing_timing_model`` set (no driving cells) and ``scan_en`` free, so that
the models keep their shift arcs.
