Floorplan
=========

The engine is built in two levels. The partition ``dde_bank`` is hardened once
and placed eight times in ``dde_top``, four pairs of banks mirrored across a
vertical spine that widens at the south edge into a foot band. Requests climb
the spine from the foot to the spine pair registers beside each pair and enter
the banks on their spine-facing edge. Results return the same way. This
document gives the outline of each level, the placement of macros and pins,
the power grid and the scan chains, with the derivation of each size. The flow
that builds them is ``make place`` (``flow/floorplan_*.tcl``,
``flow/pdn_*.tcl``, ``flow/place.tcl``), and ``make check-floorplan`` holds the
placed levels to the rules given here.

Figures marked *estimate* rest on an abstract of the bank that was written
from its placed database, without a clock tree or routing, or on the
typical-only SRAM models. The placement results are those of run P5 (see
`Placement results`_).

Bank partition
--------------

Outline
~~~~~~~

Utilization is counted as in the specification: standard-cell area, with taps,
clock and repair buffers and without fill, over the core area less the macros.
The floorplan stage sizes the core from the synthesized netlist:

.. math::

   A_\mathrm{planned} = (A_\mathrm{synth} + n_\mathrm{flop} \cdot 0.0729)(1 + g)

   A_\mathrm{core} = A_\mathrm{planned} / 0.56 + 4213

The term :math:`n_\mathrm{flop} \cdot 0.0729` is the scan swap, since an SDFHx1
is 0.3645 um2 against 0.2916 um2 for a DFFHQNx1. The allowance :math:`g` covers
the taps, the port and repair buffers, the clock tree and the hold buffers. It
was 12% up to run R7 and is 25% from run R8 on, the growth that the routed
bank of run R5 showed (see `Outline for RTL freeze`_). Run P5 measured 3.2% of
it at placement; the clock tree and hold repair take the rest.

The core height is fixed at 342 rows (92.34 um) and the width follows from the
area. The height is the SRAM column (84 um) with 4.2 um of rows above and below
it, 1.08 um of which is the macro halo. A taller bank would only widen the
spine (see `Die outline`_), because the height of the die is four bank heights
and the die must be 1.5 times as tall as it is wide. A margin of four rows
(1.08 um) on every side keeps the outer rails and their vias inside the die.

.. list-table:: Bank outline, run P5
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cell area, flops
     - 2,333.6 um2, 4,326 flops
   * - Planned cell area
     - 2,966.8 um2 (scan 315.4 um2, allowance 12%)
   * - Core area
     - 9,514 um2 (103.03 x 92.34 um)
   * - Die
     - 105.19 x 94.50 um
   * - Macro area
     - 4,213 um2 (two 16.72 x 84 um, two 16.72 x 42 um)

Macros
~~~~~~

The SRAM pins are all on the left edge of the macro, on M4. The macros are
found by their masters and placed in a column at the west side of the bank,
away from the spine:

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Place
   * - Outer bucket SRAM (the first ``fakeram_256x128`` by name)
     - MY, pins east
     - Flush with the west core edge
   * - Inner bucket SRAM
     - R0, pins west
     - 20 um east of the outer one, so the two pin edges face each other
   * - Descriptor SRAMs (``fakeram_256x64``)
     - MY, pins east
     - Stacked eight rows (2.16 um) apart, back to back with the inner bucket
       SRAM

The 20 um bucket channel between the two bucket SRAMs holds the 256-bit bucket
data register, the four SEC-DED decoders, the compare and the write-back logic,
which all connect to the 534 pins of the two faces. The queue, the input and
result registers and the ring node sit between the descriptor SRAMs and the
east edge. The narrow compare result reaches them through the rows above and
below the macros, and signals can also cross the SRAMs on M5 and M6.

Halos are 2.0 um on the sides of a macro and 1.08 um above and below it. Rows
inside a halo are cut. The outer SRAM is flush with the core edge and the back
to back macros abut, so no short row is left beside a macro. The two
descriptor SRAMs stand 2.16 um apart, because where they abutted the router
left an M4 spacing marker between their edge shapes (run R1). The gap lies
inside their halos and gets no row. The channel rows
are 16 um long and get their own taps. The rows above and below the channel
mouths carry a soft placement blockage, because every wire between the channel
and the rest of the bank passes there on M2 to M4.

Pins
~~~~

Every signal pin is on the east edge, which faces the spine in both
orientations, on M4. Along the edge the pins are grouped by the data flow, so
a bank placed MY presents the same order to its spine pair registers:

.. list-table::
   :header-rows: 1

   * - Pins
     - Span of the east edge (fraction of the core height, from the south)
   * - ``rsp_valid``, ``rsp_data``, ``req_free``
     - 0.10 to 0.30
   * - ``clk``, ``rst_n``
     - 0.30 to 0.40
   * - ``req_valid``, ``req_data``
     - 0.40 to 0.65
   * - ``dsc_valid``, ``dsc_slot``, ``dsc_data``
     - 0.65 to 0.88
   * - ``ring_*``, ``scan_*``
     - 0.88 to 0.98

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Purpose
   * - M1, M2
     - 0.018 um rails on every row
     - Standard cells
   * - M5
     - 0.12 um straps, VDD and VSS 0.192 um apart, 5.4 um pitch
     - Reach the rails and the SRAMs' M4 supply bars, three pairs over each SRAM
   * - M6
     - 0.288 um straps, VDD and VSS 0.096 um apart, 5.4 um pitch (10.8 um up to
       run R7)
     - The bank's supply pins, 17 for each rail

The static drop is 3% of the supply, divided as 1% inside a bank and 2% at the
top, since the two add. At 0.7 V the bank has 7 mV. Its power is taken as
25 mW (*estimate*): the SRAMs at 3.0 mW for each 256x128 and 1.8 mW for each
256x64, 9.6 mW in all, and the logic at no more than 15.4 mW. That is 36 mA, or
4.0 uA/um2 over the core. A rail of one net (M1 and M2 in parallel, 27.9 ohm/um
from the platform's RC) carries 2.1 uA/um between M5 straps 5.4 um apart, which
drops 0.2 mV. An M5 strap (3.8 ohm/um) carries 21 uA/um between M6 straps
10.8 um apart, which drops 1.2 mV. The bank thus drops about 1.4 mV, 0.2% of the
supply (*estimate*), which leaves room for the vias and for a logic power above
the estimate. The M5 pitch is set by the SRAMs, which need several straps across
their 16.72 um width, rather than by the drop.

The M6 pitch is set by the top's drop analysis, not by the bank's own drop.
That analysis joins the bank's whole current to the centre point of each of
its M6 supply pins (run I1), so twice as many pins halve the current at each
point; in a scratch analysis of the new floorplan the worst bank node of the
top fell by about a third with the pins alone (section Top level, Power grid).

Signals route on M2 to M6 and the clock on M4 to M6. The top has M7 above the
bank.

Top level
---------

Die outline
~~~~~~~~~~~

The top's cells are counted in three parts from the netlist: the spine pair
registers (cells under ``u_spine_pair<p>``), the DRAM link FIFO (``u_dix_link``)
and the rest, which is the front end, the merge unit, the registers and the top
ring node, for which the foot band is sized. Each part gets the scan swap and the
allowance, as in the bank (12% up to run T5, 25% from run T6 on). The floorplan stage then solves for the die:

* The foot band is as tall as the foot's planned area at 56% needs over the
  width of the core.
* The die is the foot band, four bank heights and four 5.4 um channels (one
  above the foot band and one between each two pairs) tall.
* The spine is as wide as makes the die 1.5 times as tall as it is wide, and
  never narrower than its wiring needs.

About 1,200 signals run north past pair 0: the two request lanes and the
descriptor broadcast, the results of six banks, the credits, the miss flits and
the scan chains of the banks above. Over a bank the top has only M7, so these
run in the spine on M3, M5 and M7. With about half of M3 left by the spine's
own cells and about 70% of M5 and 60% of M7 left by the power grid, there are
37 usable vertical tracks a micron, so the wiring needs 32.4 um. The aspect
ratio sets the spine wider than that, and its spare rows hold the long-hop
repeaters and the clock trunk.

.. list-table:: Top outline, run P5
   :header-rows: 1

   * - Item
     - Value
   * - Planned cells: foot, spine pairs, link FIFO
     - 7,587.1 um2, 450.9 um2, 518.0 um2
   * - Bank abstract
     - 105.19 x 94.50 um
   * - Foot band
     - 45.90 um
   * - Spine
     - 85.86 um
   * - Die
     - 298.40 x 447.66 um (1.50)

Banks and channels
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pair
     - West bank, R0
     - East bank, MY
     - South edge of the pair
   * - 0
     - ``u_bank0``
     - ``u_bank1``
     - 5.4 um above the foot band
   * - 1
     - ``u_bank2``
     - ``u_bank3``
     - 5.4 um above pair 0
   * - 2
     - ``u_bank4``
     - ``u_bank5``
     - 5.4 um above pair 1
   * - 3
     - ``u_bank6``
     - ``u_bank7``
     - 5.4 um above pair 2, flush with the north core edge

The banks are flush with the west and east core edges. The channels between
partitions are 5.4 um, within the specification's 10 um. They are plain: the
vertical halo of the banks is the channel height, so no row is left in them.
The tap cell placer leaves placement blockages over the halos. They are removed,
since the rows are cut, and the global placer would count them against every
fence.

The spine pair registers of pair ``p`` are fenced into the spine beside that
pair, and the DRAM link FIFO into the north end of the spine. The link fence is
as tall as twice the FIFO's planned area at 56% needs, because the spine's
repeaters and scan wires also pass there. The floorplan stage records the
fences as regions. The global placer diverges over groups that hold most of the
spine, and the detailed placer takes hours over them, so the placement stage
lifts the groups, places every cell, maps the fenced cells into their box in
their placed order and legalizes them there. Each fenced cell takes the place
that its rank among the fence's cells has, along x and along y alike, so the
fence fills evenly. Up to run W1 the stage mapped the cells' bounding box
linearly into the fence; a few cells far from the rest stretched that box, the
link FIFO filled only the southern half of its fence (67 to 77% of the area
there), and 37 of the top's 41 router markers in W1 lay in the band where the
link fence meets the fence of pair 3. The global placer has by then buffered
the nets where their cells lay before the move, so the stage then removes every
buffer that the resizer can remove, synthesis's too, and its design repair
buffers the nets as they lie in the fences. Both steps run only where a fence
exists, so the bank's placement is the same as before.

A fence names registers and clock gates, the only cells that keep their
instance path in the flat netlist. Before global placement, every gate whose
loads all lie in a fence joins it, repeated until no more join, so the logic
between a unit's registers is mapped in with them. Without this, the link
FIFO's counter and credit logic stayed where the unfenced global placement had
left it, about 220 um south of its registers, and a path from ``credits`` to
``fifo_count`` carried 360 ps of repeaters (runs P5 and R1).

Synthesis leaves one ``TIEHIx1_ASAP7_75t_L`` for the constant 1 that the top
drives into ``dsc_data[63]`` of every bank and, through a buffer, to
``match_data[47]``. On one net that tie fed eight bank pins up the whole die,
at up to 2.2 ns of slew against the 100 ps that the bank's views allow at
their inputs (run W1). Once the banks stand, the floorplan stage therefore
gives each load of a TIEHI a tie cell of its own, names the copies
``tiehi_N`` and leaves them to the global placer, which sets each beside its
load, and it stops if a tie cell drives more or less than one load (trial
T11). The TIELO cells drive only the placeholders of unused ``scan_out``
ports, which the scan step removes (section Scan chains).

The foot band is where the floorplan reserves room for the front end and the
merge unit, but placement does not hold them in it. The global placer keeps
them at the foot of the spine and in the spine's lower part, near the spine
pair registers. One run held them in the band by blocking the spine during
global placement. Their long nets to the spine then crossed the banks, where
the top has only M7, and repair put 9,253 buffers over the banks. Setup ended
at -413 ps against -10 ps in run P5, and the global route
overflowed.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Span (um from the die's centre line, west negative)
   * - ``clk``, ``rst_n``, ``scan_en``
     - South, M5
     - -3 to 3, at the foot of the spine
   * - ``s_axis_*``
     - South, M5
     - -75 to -4
   * - ``match_*``
     - South, M5
     - 4 to 60
   * - ``ring_*``
     - South, M5
     - The 20 um next to the south-west corner
   * - ``dix_*``
     - North, M5
     - -10 to 10, at the top of the spine
   * - ``scan_in*``
     - North, M5
     - The west part of the spine
   * - ``scan_out*``
     - North, M5
     - The east part of the spine

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Purpose
   * - M1, M2, M5
     - As in the bank
     - The top's own cells
   * - M6
     - As in the bank, at 10.8 um pitch
     - The top's own cells
   * - M7
     - 0.544 um straps, VSS and VDD 0.256 um apart, over the whole die, at the
       pitch that puts a pair astride each bank's centre line (10.41 um on the
       freeze outline)
     - Land on the banks' M6 supply pins
   * - M8
     - 1.6 um straps, VSS and VDD 2.4 um apart, 5.4 um pitch at the offset
       that brings every bank supply pin nearest to a strap of its net (10.8 um
       up to run T7, 21.6 um up to run T5)
     - Mesh; takes each bank pin's current off its M7 strap
   * - M9
     - 1.6 um straps, 10.8 um pitch (21.6 um up to run T5)
     - Mesh; the M9 straps are the top's supply pins

The drop analysis puts each bank's whole current on the centre point of each
of the bank's M6 supply pins (run I1), all on the bank's centre line. In run T5
the nearest V6 arrays stood 4.6 and 6.2 um away along a 0.288 um pin, and the
worst points of the die were these. ``flow/pdn_top.tcl`` therefore sets the
M7 pitch to the distance between the two columns' centre lines over the
smallest whole number of pitches no wider than 10.8 um, and the offset so
that a VSS strap stands 0.4 um west and a VDD strap 0.4 um east of every
centre line; it stops if pdngen put them elsewhere. The denser M8 and M9 mesh
spreads each bank's current over more straps on its way to the bumps.

Scratch analyses chose this grid. They are not sign-off figures and their
script is not in the repository: OpenROAD's ``analyze_power_grid`` on the top's
power grid stage of the freeze floorplan, VDD only, each bank at 23.7 mW, the
top's own cells left out, and the pads' rows of points as sources. The worst
bank node read 3.36% with the grid of run T5 and 1.46% with this one, both
with the bank's M6 pins at 5.4 um.

With M8 at 10.8 um, every other bank pin had no M8 strap of its net nearer
than 4.4 to 5.1 um, so its current ran that far along the 0.544 um M7 strap,
and the M8 straps that did cross a bank carried the bank's whole current
sideways to the M9 straps. In scratch analyses of run T7's power grid stage
(each bank at 23.6 mW, the top's cells left out, the pads' points of
``signoff/dde_top.power.toml`` as sources) VSS read 12.8 mV at ``u_bank2``,
which fell to 5.2 mV with M8's resistance set near zero, to 8.7 mV with
M7's and to 11.6 mV with V6's. The bank pairs stand 99.936 um apart, which is
no multiple of 5.4 um, so ``flow/pdn_top.tcl`` searches the M8 offset for the
smallest distance from the farthest pin to a strap of its net (1.704 um on
the freeze outline, at an offset of 1.28 um). M8 carries no signals, so the
top keeps its routing tracks, and M9 stays on the pitch that the bump points
are written for.

.. list-table:: Scratch drop at the worst bank node (not sign-off figures)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - M7 tracks over a bank taken by power
   * - M8 at 10.8 um (run T7)
     - 11.1 mV (1.59%)
     - 12.8 mV (1.84%)
     - 14.0%
   * - M8 at 5.4 um
     - 7.7 mV (1.10%)
     - 8.7 mV (1.24%)
     - 14.0%
   * - M7 at 5.205 um, M8 at 10.8 um
     - 9.9 mV (1.42%)
     - 11.6 mV (1.66%)
     - 26.8%

Sign-off read 1.70% and 1.994% on run T7, against 1.59% and 1.84% in the
scratch analysis of the same grid.

The V6 arrays between M6 and M7 use a cut pitch of 0.34 by 0.08 um, and the V8
arrays a cut pitch of 0.114 um, since the default arrays break the deck's cut
spacing. The platform gives M8 and M9 no resistance, so the flow sets them to
the extraction rules' 8.4e-3 and 8.9e-3 where it analyses timing or power.

The top has 2% of the supply, 14 mV. The die is taken at 260 mW
(*estimate*: eight banks at 25 mW and 60 mW for the top's cells), 371 mA at
0.7 V, or 2.8 uA/um2.

The chip feeds the engine through flip-chip bumps of 50 um pitch in both
axes, VDD and VSS alternating in a checkerboard and centred on the die, which
gives 6 by 9 bumps, 27 for each rail, and takes 14 mA for each bump. A bump's
pad is 25 um square and lands on every M9 strap of its rail that crosses it,
over the whole 25 um that the pad covers; that is two or three straps for
each pad, since a rail's straps stand 10.8 um apart. Sign-off takes a supply source as a
square of the strap's width around a point, so each pad is written as a row of
points 1.6 um apart along each such strap (15 or 16 a strap). Run T3 was
checked with one point a pad, at the pad's centre line, which puts a bump's
whole current through one 1.6 um square of M9. These points are sign-off's
supply sources for the IR drop check, listed in ``signoff/dde_top.power.toml``, which
``flow/util/bump_sources.py`` writes from the grid. ``make signoff-dde_top``
writes them again from the routed top and stops if they differ from the
committed list. A rail's bumps stand 70 um apart on the diagonal, so most of
the current crosses M8 and M9 between straps, and the drop is the check's
figure rather than a hand estimate.

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry power only.

The grid joins each M2 rail to each M5 strap that crosses it by a stack of
V2, V3 and V4 cuts with M3 and M4 enclosures, and the grid generator puts an
M3 fill shape beside each stack's V3 enclosure, which reaches 1 nm past it.
Run W4's detailed route left two markers there, a short and a spacing on M3
between a signal wire and a VSS stack. The marker repair stage
(``flow/route_fix.tcl``) takes off such a stack (its four shapes) where a
marker lies between one signal net and the stack, and keeps the rail and the
strap; the strap still meets the rails above and below every 0.54 um. It
checks the window around the marker with the router's own check before and
after, and stops if the marker stays or a new one comes. The static drop
check of the top judges the grid with those stacks taken off.

Bank views for the top
~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the routed bank's LEF abstract with
``write_abstract_lef`` (occupied layers bloated, so the top sees M1 to M6
blocked over a bank) and a Liberty model for each of the slow, fast and
typical corners with ``write_timing_model``, one corner a session, since with
two corners loaded the fast view takes the slow corner's clock-to-output. The
SDC is read with ``::writing_timing_model`` set, which leaves out
``set_driving_cell``, because the model would count the clock port's driver
into every arc. Every stage of the top reads these views, from the floorplan
on, since the placed bank's abstract has no clock tree behind its clock pin.
``make abstract`` still writes views of the placed bank (``BANK_ABSTRACT_STAGE``)
for trials of the top ahead of the bank's routing.

Scan chains
-----------

Every DFFHQN flop is swapped for the SDFH of the same drive and threshold
voltage by an odb script right after the floorplan, with SE on ``scan_en``. Both
cells have only QN, so the functional inversion is unchanged. A flop that has no
scan twin stops the flow.

After global placement the flops of each level are stitched by
location into chains of at most 350 flops, on the ``scan_in`` and ``scan_out``
ports that the RTL declares:

* Each chain holds the flops of one clock, ``clk`` or ``ring_clk``. A clock gets
  as many chains as its length limit needs, and the remaining ports go to the
  clock whose chains are longest.
* A clock's flops are split into groups of equal size by recursive bisection of
  their bounding box, and each group is ordered as a serpentine through bands of
  five rows.
* A chain never ends on a synchronizer's first stage: the ``capture`` register of
  a ``dde_sync2``, or any flop whose data comes through buffers only from another
  clock's flop or from a port. Such a flop is moved one place up.
* The ``ring_clk`` chains take the last of a level's own ports: chain 14 of
  the bank and chain 37 of the top. The constraints time those ports against
  ``ring_clk`` and the others against ``clk``.
* A bank's chains stay in the bank. At the top, ``scan_in`` and ``scan_out`` bits
  ``SCAN_TOP_CHAINS + 15 b + k`` connect straight to chain ``k`` of ``u_bank<b>``,
  as the RTL connects them, and the first ``SCAN_TOP_CHAINS`` bits carry the top's
  own flops.

When a port moves from its RTL tie to a chain, the tie and the buffer that
synthesis put between the tie and the port are removed with the net.

Each chain inverts at every flop, since SI enters the QN stage. The stage writes
``build/<level>/scan_chains.txt`` for the scan shift simulation: a line
``chain N clock C length L in scan_in[N] out scan_out[N]`` followed by the flops
from scan-in to scan-out, one a line, by their database names (brackets
escaped), or a line ``chain N partition u_bank<b> ...`` for a chain that passes
into a bank.

.. list-table:: Chains, run P5
   :header-rows: 1

   * - Level
     - Flops
     - Chains
     - Longest
   * - ``dde_bank``
     - 4,326
     - 15
     - 304
   * - ``dde_top`` own flops
     - 11,435
     - 38
     - 307

Bank chains pass through 120 further top-level ports, 158 in all.

Placement results
-----------------

Run P5 is ``make place`` on the netlists whose SHA-256 begins ``3ed3600e3a65``
(``dde_bank``) and ``ae43a17efcae`` (``dde_top``), with 4 threads a stage, the top
with the abstract and timing views of the bank's placed database. Each level has
one timing-driven global placement (target density 0.70), the scan stitch, port
buffers, ``repair_design``, legalization and setup repair with 20 ps of margin,
at the slow (WC) and fast (BC) corners with LVT and RVT cells. A repair buffer
that lands on a macro is moved to the macro's side that faces the middle of the
die before legalization, since repair places buffers on the straight route of a
long net, which can cross a bank. SLVT cells are
not used. Clocks are ideal, and ``scan_en`` is left free so that shift paths
get hold repair, with its setup paths cut in the flow, since both sign-off
modes hold it by case analysis. Setup is read at the slow corner with the SDC's
5% OCV derates, and the overflow from a global route that is not kept.

.. list-table:: Run P5
   :header-rows: 1

   * - Figure
     - ``dde_bank``
     - ``dde_top``
   * - Cells, cell area
     - 17,289, 2,734 um2
     - 61,939, 9,257 um2
   * - Utilization, cells over core less macros
     - 51.6%
     - 17.6% (not held to 56%)
   * - Utilization, cells and macros over core
     - 73.0%
     - 67.3%
   * - Worst setup, TNS at SS
     - +23.5 ps, 0
     - -10.2 ps, -17.2 ps
   * - Worst hold at FF, before the tree
     - -10.2 ps
     - +11.2 ps
   * - Global route overflow
     - 0
     - 0
   * - LVT share, SLVT share
     - 26.5%, 0%
     - 24.7%, 0%
   * - Placement stage time, 4 threads
     - 62 s
     - 375 s

The top's two failing endpoints are the link FIFO's count register
(``u_dix_link.fifo_count``). Its registers are fenced at the north end, but the
counter's gates have no instance path in the flat netlist, so the placer puts
them between the registers and the foot. Top timing rests on the bank's
abstract and is an *estimate*.

The layout pictures are ``build/dde_bank/reports/4_place.png`` and
``build/dde_top/reports/4_place.png``.

Outline for RTL freeze
----------------------

The floorplan sizes a bank from its synthesized cell area and 0.0729 um2 for
each flop's scan swap, with a growth allowance for taps, the clock tree,
repair and hold buffers, at 56% utilization. The allowance was 12%. The routed
bank of run R5 holds 3,303.0 um2 of cells against 2,648.9 um2 in the scan
netlist, a growth of 24.7%, and its utilization is 62.3%. Hold buffers for the
scan-shift paths (2,271) are the largest part of the growth.

The outline for RTL freeze therefore takes 25%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bank
     - Top
   * - Planned cell area
     - (2,333.6 + 315.4) x 1.25 = 3,311.2 um2
     - foot band 6,768.3 x 1.25 = 8,460.4 um2
   * - Core
     - 3,311.2 / 0.56 + 4,213 = 10,125.9 um2, 109.728 x 92.340 um
     - 299.268 x 450.090 um
   * - Die
     - 111.888 x 94.500 um, 10,573 um2
     - 301.428 x 452.250 um (1.50), 136,321 um2
   * - Foot band, spine
     - 
     - 50.49 um, 75.492 um

The top's die follows from the bank's width, the foot band at 56% of its
planned area, and the 1.5:1 aspect ratio, by the loop in
``flow/floorplan_top.tcl``; the figures are those that the floorplan stages
of runs R8 and T6 printed, the first runs on this outline. An earlier hand
derivation of the same loop from an older synthesis of the top (a foot band
of 6,774.2 um2) gave 301.644 x 452.520 um. Runs up to R7 and T5 used the
outline with 12% (bank die 105.192 x 94.500 um, top die 298.404 x 447.660
um). RTL freeze is declared with this outline (*Celesta-DDE engine
specification*, section RTL freeze).

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` in OpenROAD's
Python on each level's ``4_place.odb`` (or on a DEF given with ``--def``). It
prints both utilization formulas and fails on any of these, or on a missing or
unreadable file, an unparsed line or a crash:

* Bank utilization by the specification's formula outside its range at
  placement: at most 56%, and at least 56% over one plus the floorplan's
  allowance (read from ``flow/floorplan_bank.tcl``), less three points, since
  the placed bank has not yet grown by the allowance; 41.8% to 56% with 25%.
  With ``--routed`` the script reads the bank's ``6_final.odb`` and checks
  only its utilization against the specification's tolerance, 55.0% to 57.0%
  (*Celesta-DDE engine specification*, section Floorplan), with
  ``make check-floorplan-routed``.
* A cell inside a macro halo, or no keep-out across the bucket channel's mouths.
* A bank signal pin off the east edge, or a top pin off its edge (table above).
* A bucket SRAM pair that does not face across exactly 20 um, descriptor SRAMs
  that are not back to back with the inner bucket SRAM, an even bank not west in
  R0 or an odd bank not east in MY, a pair out of order or pair 3 not at the
  north edge. ``place_macro`` moves each bank so that its pins, on M4, land on
  the top's M4 tracks (48 nm pitch): the banks of run W2 moved 6 to 42 nm from
  the positions that the floorplan asks for, and pair 3's top edge came to
  stand 18 nm above the core's top. The check therefore holds pair 3's top
  edge within one M4 track pitch of the core's top. With the 5 nm of every
  other item it failed W2's placement; with 48 nm it passes it, and it fails
  a copy of that database with pair 3 moved 0.1 um down (top at 451.088 um
  against 451.170 um).
* A channel between partitions wider than 10 um or holding rows, or a fenced
  cell outside its fence.
* A flop without scan, a chain longer than 350 flops, a chain that mixes clocks,
  ends on a synchronizer's first stage, forks, or mixes a bank's chain with top
  flops, or a chain list that differs from the netlist.
* A signal pin or global route above the level's top layer in the
  specification's limits (M6 for the bank, M7 for the top), or supply straps and
  pins that do not end on the specified supply layer (M6, M9).

On run P5 the check passed all 20 items of the bank and all 19 of the top.
Earlier, with 12 bank chains in the RTL, it failed the bank's chain length
(386 flops). To show that it fails on a bad input, the bank's DEF was copied
with the pin ``req_valid`` moved to the west edge and checked with ``--def``:

.. code-block:: text

   FAIL pin side: 237 pins, 1 off the spine-facing east edge, first req_valid on ['west']
   check_floorplan dde_bank: 18 passed, 2 failed

The second failure in that trial was the chain length of the same earlier
netlist. A missing database fails as ``FAIL check_floorplan: RuntimeError:
missing build/dde_bank/4_place.odb``.

The routed window was tried on a copy of run R8's ``6_final.odb`` from which
300 buffers (27.4 um2) had been removed:

.. code-block:: text

   utilization, cells over core less macros: 3230.9 / (10132.3 - 4213.4) = 54.6%
   FAIL utilization: 54.6% within 55.0% to 57.0% (routed)
   check_floorplan dde_bank: 0 passed, 1 failed

Run R8's routed bank itself passes at 55.1%.
