Integration of the Celesta-DDE engine
=====================================

The engine is taken into a chip as the hard macro ``dde_top``, a die about 1.5
times as tall as it is wide, in which the partition ``dde_bank`` is placed
eight times in four pairs mirrored across a central spine. The floorplan stage
solves the outline from each netlist: at RTL freeze the top die is
301.428 x 452.250 um and a bank 111.888 x 94.500 um (*Celesta-DDE engine
specification*, section RTL freeze). The protocols behind the ports are given in *Interface of
the Celesta-DDE engine*. Both levels pass the ``signoff`` command in the whole
run W4, with ``--release`` too, and release 1.0 is W4's databases; the project's flat timing across both levels passes, and one port
budget figure misses (below). Slack, power, IR drop and clock insertion
are recorded in *Runs*.

Deliverables
------------

``make`` writes its results under ``build/LEVEL/`` (``dde_top`` or
``dde_bank``) from the committed files. The default target stops at placement.
``make final`` takes both levels through the clock tree, routing, the repair on
extracted wires and fill, ``make gds`` writes the layouts and ``make views``
the bank's views. Every stage of the top reads the routed bank's views, which
any target of the top therefore builds first. ``make signoff`` runs the
``signoff`` command on both levels and the project's checks on the routed
netlists, and ``make handoff`` then gathers what the chip team receives under
``build/handoff/dde_top`` and ``build/handoff/dde_bank``: the GDS, the LEF
abstract, the Liberty models at SS, FF and TT, the final netlist, sign-off's
SPEF, the sign-off constraints and the scan chain table of each level, with
the top's model compared against flat timing and the flat timing summary
(*Hand-off views*). The top's abstract has its pins where *Floorplan*,
section Pins, places them, obstructions on M1 to M7 and the M8 and M9
supply straps as pins.

=============================  =====  ======================================================
File in ``build/LEVEL/``       Level  Content
=============================  =====  ======================================================
``1_synth.v``                  both   Synthesized netlist, the top with ``dde_bank`` as a
                                      black box
``6_final.v``                  both   Final netlist with scan, without fillers and taps
``6_final.def``, ``.odb``      both   Final layout after fill
``6_final.spef``               both   Parasitics, one extraction read for every corner
``6_final.sdc``                both   Constraints as the flow read them, not for sign-off
``6_final.gds``                both   Layout, cells taken from the library GDS
``scan_chains.txt``            both   Scan chain list, written at placement
``reports/6_*``                both   Final timing, clock arrival, DRV, placement check and
                                      a layout picture
``views/dde_bank.lef``         bank   Abstract for the top
``views/dde_bank_CORNER.lib``  bank   Timing model, ``CORNER`` slow (SS), fast (FF) or
                                      typical (TT), with each output's late arrival
``abstract/dde_bank*``         bank   Abstract and slow and fast models of the placed bank,
                                      for trials of the top only (``make abstract``)
=============================  =====  ======================================================

The sign-off constraints are not built. They are ``constraints/dde_top.func.sdc``
and ``dde_top.shift.sdc``, and the partition's ``dde_bank.*.sdc``. The top's
GDS holds the routed bank's layout, with the bank's vias renamed
``dde_bank_*``. The SRAM cells ``fakeram_256x128`` and ``fakeram_256x64`` are
written empty in both layouts, since the platform has no layout for them, and
must be merged by the chip team.

Ports
-----

Every top-level pin is on M5. Spans are measured from the die's vertical centre
line, west negative. The ring ports are synchronous to ``ring_clk``, the scan
ports to the clock of their chain and all other ports to ``clk``.

====================  =============================  ========================  ======================
Interface             Inputs                         Outputs                   Edge, span (um)
====================  =============================  ========================  ======================
Core clock, reset     ``clk``, ``rst_n``                                       South, -3 to 3
Ingress stream        ``s_axis_tdata[127:0]``,       ``s_axis_tready``         South, -75 to -4
                      ``s_axis_tkeep[15:0]``,
                      ``s_axis_tlast``,
                      ``s_axis_tuser[7:0]``,
                      ``s_axis_tvalid``
Match stream          ``match_ready``                ``match_data[95:0]``,     South, 4 to 60
                                                     ``match_valid``
DRAM-index link       ``dix_credit``                 ``dix_data[63:0]``,       North, -10 to 10
                                                     ``dix_valid``,
                                                     ``dix_ready``
Register ring         ``ring_clk``, ``ring_rst_n``,  ``ring_out_data[7:0]``,   South, the 20 um next
                      ``ring_in_data[7:0]``,         ``ring_out_frame``        to the SW corner
                      ``ring_in_frame``
Scan enable           ``scan_en``                                              South, -3 to 3
Scan chains           ``scan_in[157:0]``             ``scan_out[157:0]``       North, in west and
                                                                               out east of centre
====================  =============================  ========================  ======================

The DRAM-index partner resets with ``rst_n``, returns its initial credits only
after it has seen ``dix_ready`` fall and rise again, and never holds more than
255 credits outstanding. Its round trip from ``dix_ready`` to ``dix_credit``
is bounded in *Interface of the Celesta-DDE engine*, section DRAM-index link.

Clocks and constraints
----------------------

``clk`` runs the core at 941 ps (1.0625 GHz) and ``ring_clk`` the register ring
at 10 ns, asynchronous to each other. In shift mode both run at 10 ns. ``clk``
feeds a trunk up the spine that is tapped beside each pair, and ``ring_clk`` has
its own tree from the south-west corner (*Clock structure*). The insertion
delay of the built trees is recorded in *Runs*.

The chip constrains the engine with ``dde_top.func.sdc`` and
``dde_top.shift.sdc``. Each sets the core period, the value of ``scan_en`` and
the scan budget, and reads ``dde_top.common.sdc`` from its own folder. The
common file takes ``at_mean_arrival`` from the SDC helpers of the ``signoff``
command and reads only where that command is installed. Sign-off sets only
``::clock_tree_built``, once the tree is built, to propagate the clocks, and
``scan_en`` is then held by case analysis at 0 in ``func`` and at 1 in
``shift``. The flow sets ``::scan_en_free`` to give shift paths hold repair,
and the bank's views set ``::writing_timing_model``, which drops the driving
cells. ``6_final.sdc`` was written by the flow in ``func`` only, with ``scan_en``
free and after the extracted parasitics were read (so its reference pins are
those of the mean arrival on the wires), and must not replace the two files.

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty. Cell and net
delays take a 5% OCV derate, and the SRAMs 10%, because their views have a
typical corner only. Setup is signed off at SS, 0.63 V, 100 C and hold at FF.

A budget is the part of the cycle spent outside the engine. It is counted from
the mean clock arrival at the engine's registers and holds as given only when
the neighbouring registers are clocked at that arrival, which includes the
engine's insertion delay. The minimum is 0 ps on all ports.

==========================================  ============  =========  ==========  =========
Ports                                       Clock         func (ps)  shift (ps)  Load (fF)
==========================================  ============  =========  ==========  =========
``s_axis_*``, ``match_*``                   ``clk``       380        380         4
``dix_*``                                   ``clk``       470        470         10
``ring_in_*``, ``ring_out_*``               ``ring_clk``  4,500      4,500       10
``scan_en``, scan ports of ``clk`` chains   ``clk``       100        3,000       4
Scan ports of ``ring_clk`` chains           ``ring_clk``  100        3,000       4
==========================================  ============  =========  ==========  =========

Each input is taken as driven by a ``BUFx2_ASAP7_75t_R`` (pin Y), and the
ports outside the table (``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``) as
loaded with 4 fF. The stream budgets assume that the parser and the delta
encoder abut the engine. A larger load or a weaker driver than assumed moves
the engine's side of each path, which must then be timed again. The budget
of ``scan_en`` applies only in runs that leave it free.

The crossings between ``clk`` and ``ring_clk`` are bounded by
``set_max_delay 941 -ignore_clock_latency`` in each direction and have no hold
relation. A chip SDC should keep these exceptions, since declaring the two
clocks as asynchronous clock groups instead would leave the crossings
unbounded.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be driven asynchronously.
Each enters a two-flop synchronizer (``dde_sync2``), ``u_core_reset_sync`` at
the foot on ``clk`` and ``u_ring_reset_sync`` at the south-west corner on
``ring_clk``. The SDC gives each port an input delay of 0, a bound of 941 ps to
its synchronizer and no hold check. Past the synchronizer the reset is
synchronous, because ASAP7 scan flops have no asynchronous reset, and each
clock must run while its reset is low. The core reset reaches the banks through
one register per pair, and the DRAM-index link at the north edge takes it from
the register of pair 3, like the banks of that pair. The foot holds it for at
least four cycles after a shorter pulse. Every ring node synchronizes the core
reset into the ring domain and refuses accesses while the core is in reset.
Either reset can be asserted alone, and the cycles at which the ports settle
and accept traffic again are given in *Interface of the Celesta-DDE engine*,
section Resets. In short, counting edges of the port's own clock from the first
one that samples the reset low or high:

=====================================  ===========================================  =====================================
Port                                   ``rst_n`` low alone                          ``ring_rst_n`` low alone
=====================================  ===========================================  =====================================
``s_axis_tready``                      no beat accepted from edge 2; rises within   unaffected
                                       320 cycles of the release, once every bank
                                       has swept its 256 buckets
``match_valid``                        low from edge 8 at the latest                unaffected
``dix_valid``, ``dix_ready``           low from edge 8 at the latest;               unaffected
                                       ``dix_ready`` rises within 8 cycles of the
                                       release, and no ``dix_credit`` counts while
                                       it is low
``ring_out_frame``, ``ring_out_data``  frames still pass; every access refused      ``ring_out_frame`` low from edge 4;
                                                                                    the frame on the ring is lost; a
                                                                                    frame starting at edge 2 after the
                                                                                    release or later is taken
``scan_out``                           follows the chains (no reset on scan flops)  follows the chains
=====================================  ===========================================  =====================================

Power
-----

The engine has one domain, with the nets ``VDD`` and ``VSS`` at 0.7 V nominal.

=====  ==========  ===================================  ======================================
Layer  Direction   Width, VDD to VSS, pitch (um)        Role
=====  ==========  ===================================  ======================================
M1-M2  horizontal  0.018 on every row                   Standard cells, both levels
M5     vertical    0.12, 0.072, 5.4                     Rails and the SRAMs' M4 supply bars
M6     horizontal  0.288, 0.096, 5.4 (10.8 at the top)  Supply pins of ``dde_bank``
M7     vertical    0.544, 0.256, 10.41                  Top only, lands on the banks' M6 pins
M8     horizontal  1.6, 0.8, 5.4                        Top mesh
M9     vertical    1.6, 0.8, 10.8                       Supply pins of ``dde_top``
=====  ==========  ===================================  ======================================

Signals route on M2 to M6 in a bank and M2 to M7 at the top. M8 and M9 carry
power only, across the whole die. The chip's grid must connect to every one of
the top's M9 straps, which are its only supply pins and stand 10.8 um apart for
each net, either from above through V9 or by continuing them at the same places
and pitch. A grid at twice that pitch would feed only half of the straps that
sign-off's drop figure assumes. The banks are fed only from the top's M7
through V6 arrays of 0.34 x 0.08 um cut pitch, and the V8 arrays use 0.114 um,
because the default arrays break the deck's cut spacing.

The platform gives M8 and M9 no resistance. The flow sets them to the
extraction rules' 8.4e-3 and 8.9e-3, and a chip-level analysis of the grid or
of timing must do the same. The specification allows a static drop of 3% of
the supply inside the engine, 1% in a bank and 2% at the top. The drop of the
chip's grid ahead of the M9 pins is not part of it. The die is estimated
at 260 mW (*Floorplan*, section Power grid).

Scan
----

The engine has full scan. Every flop is swapped for the SDFH of the same drive
and threshold voltage, and every clock gate is an ICG with SE on ``scan_en``.
The top has 158 chains of at most 350 flops. Bits 0 to 37 carry the top's own
flops, and bit 38 + 15b + k passes straight through chain k of ``u_bank<b>``.
A chain stays within one partition and one clock and does not end on the
first stage of a synchronizer.

The scan step puts the ``ring_clk`` chain of each level on its last own port.
The top's chain 37 and each bank's chain 14 (top bits 52, 67, 82, 97, 112, 127,
142 and 157) therefore shift on ``ring_clk`` and all other chains on ``clk``.
The tester runs both clocks at 10 ns with ``scan_en`` high. An own port that
no chain needs is wired straight from ``scan_in`` to ``scan_out``.

Chain lengths in run W1, from the chain lists that the placement stage wrote
(``make handoff`` gathers them in ``build/handoff/LEVEL/scan_chains.txt``):

=======================  ============  ============  ==========================
Top chains               Holds         Clock         Flops a chain
=======================  ============  ============  ==========================
0 to 36                  top flops     ``clk``       306 or 307 (11,357 in all)
37                       top flops     ``ring_clk``  84
38 + 15b + k, k 0 to 13  bank b        ``clk``       303 or 304
38 + 15b + 14            bank b        ``ring_clk``  82
=======================  ============  ============  ==========================

A bank holds 4,326 scan flops and the top 11,441 of its own, so a shift of the
longest chain takes 307 cycles of the 10 ns tester clock.

The chain list ``build/LEVEL/scan_chains.txt`` has a line
``chain N clock C length L in scan_in[N] out scan_out[N]`` for each chain of own
flops, followed by its flops from scan-in to scan-out by database name, and a
line ``chain N partition u_bank<b> ...`` or ``chain N empty ...`` for the
others. SDFH has only the QN output and SI enters the QN stage, and a chain
therefore inverts at every flop. Its polarity follows from the length and any
inverters on its wires, as the scan shift check traces them (*Netlist
verification*, section Scan shift).

Bank abstract
-------------

One abstract, ``views/dde_bank.lef``, serves all eight banks, the even ones
west of the spine in R0 and the odd ones east of it in MY. Every signal pin is
on M4 on the edge that faces the spine in both orientations, grouped along it
by data flow (*Floorplan*, section Bank partition, Pins), and the supply pins
are the M6 straps. The occupied layers are bloated. The top sees M1 to M6
blocked over a bank and crosses it on M7 alone.

The Liberty models are written from the routed bank and its SPEF, one corner a
session, because with several corners loaded the fast view gets the slow
clock-to-output. They read ``dde_bank.func.sdc`` without ``set_driving_cell``,
which the model would otherwise count into every arc, with propagated clocks,
and with ``scan_en`` free so that the shift arcs are kept. The clock tree path
arcs on ``clk`` carry the earliest and latest register's insertion delay
without a port driver, and a comment at the head of each view gives the mean
clock arrival at the bank's registers at that corner, from which the top
places each pair's bank clock buffer (*Clock structure*, section Banks). A new
bank view therefore needs a new top clock tree. These views give every output
its late arrival, at FF too. The fast models handed off for both levels give
each output transition its early arrival at FF instead, the top's taken from
flat timing of both levels, so that a hold analysis with the top's model
never sees an output change later than the layout does (*Hand-off views*,
section Top timing model). The port budgets have been measured
in the eight placed contexts of the routed top of run W4: every hold figure
is met, and one functional-mode setup figure misses (*Port budgets of the
bank partition*, section Check against the placed contexts).

Known limits
------------

The open items stand in ``signoff/pending``, all of them open.

* The bank of the whole run W4 (the same databases as W1) passes its
  sign-off run, with ``--record`` and with ``--release`` (+9.9 ps setup,
  +5.9 ps hold, 0.47% IR drop), at 54.5% utilization against the
  specification's 55.0% to 57.0%.
* The top of run W4 passes its sign-off run with ``--record`` (+24.9 ps
  setup, +1.3 ps hold, 1.17% and 1.34% of static IR drop on VDD and VSS
  against 2%, clock slew 43.9 ps at TT against 60, no router marker after
  the marker repair). Its hold margin is thin: the worst hold paths run
  between ``u_front.u_rabin`` registers through two RVT XOR cells, on clock
  branches that share only the trunk's first buffer.
* Two VSS via stacks of the top's grid, from an M2 rail to the M5 strap at
  x = 174.88 um (y = 184.14 and 186.84 um), are taken off by the marker
  repair, where signal wires ran against them (run W4).
* Flat timing with sign-off's extraction of W4 passes in both modes in all
  eight contexts (functional +18.0 ps setup and +1.3 ps hold, shift
  +146.1 ps and +1.3 ps).
* The port budgets of W4: every hold figure is met (at least +14.3 ps); the
  functional-mode setup figure of bank 0's ``scan_out[14]``, the ring
  chain's output on ``ring_clk``, reads 478.9 ps against 470 ps, where the
  scan ports carry no data (*Port budgets of the bank partition*).
* Pair 3's banks stand 18 nm above the core's north edge, where
  ``place_macro`` puts their pins on the top's M4 tracks; the floorplan
  check allows one M4 track pitch (48 nm) there.
* The latency, scan shift, four-state and SLVT checks pass on the routed
  netlists of W4.

* Area left unused by the floorplan: the foot band beside the spine has
  held no cells since run P5, where the front end and the merge unit
  settle at the foot and in the lower spine without a fence; the top's own
  cells fill 19.4% of the core less the banks in T6 (18.8% after the clock
  tree in trial T10), against the partitions' 56%. The die is set by the
  eight banks and the channels between them, not by the top's logic.

These limits follow from the flow itself:

* The top's Liberty model, written by ``write_timing_model`` with the banks'
  models, holds scalar checks at its pins. On W2 its input setup checks
  differ from flat timing by up to 254.3 ps at ``scan_en`` in shift mode
  (flat the larger), and by 4,740.1 ps at ``scan_in[157]`` (the model the
  larger, a check raised to the bank's shift budget; *Hand-off views*), so
  the chip should time the engine's ports with the netlists and SPEF where a
  figure is close.
* Each SPEF is one extraction, read for every corner.
* The bank's fast view that the top's layout reads gives each bank output its
  late arrival at FF, so the top's own hold repair sees those outputs change
  too late. Flat timing and sign-off, which read the netlists, judge hold
  across the bank's edge. Moving that view to the early arrival changes an
  input of every stage of the top.
* The bank's handed-off fast model, read in place of the bank's netlist in
  the top, put the outputs of two ring nodes 7.7 and 11.1 ps after flat
  timing (run W6; *Hand-off views*, section Check against flat timing). The
  cause is not traced. The top's fast model does not depend on it, since its
  outputs are taken from flat timing.
* The SRAM views are typical only and their cells are empty in the GDS.
* Flat timing of shift mode leaves ``scan_en`` free, because OpenSTA passes no
  clock through an ICG whose SE is held at 1 (*Netlist verification*, section
  Flat timing).
