Hand-off views
--------------

The chip team receives ``dde_top`` as a hard macro, with the views of
``dde_bank`` for timing the top with the netlists. ``make handoff`` writes them
under ``build/handoff/`` from the routed databases, the bank's views and the
outputs of the ``signoff`` run that already exist. It builds none of them: the
sources enter checksums (``*.inputs``) and are never prerequisites, so the
target never starts a flow stage, and a missing source stops it. Each level's
folder holds a ``README`` that repeats the notes below.

=======================  ==============================  ===================================================
File                     Level                           Content
=======================  ==============================  ===================================================
``LEVEL.gds``            both                            Copy of ``6_final.gds``. The top holds the cell
                                                         ``dde_bank``, placed eight times
``LEVEL.lef``            both                            Abstract (bank: ``views/dde_bank.lef``)
``LEVEL_CORNER.lib``     both                            Timing model, ``CORNER`` slow, fast or typical
``LEVEL.v``              both                            ``6_final.v``, with scan, the banks as instances
``LEVEL_TAG.spef``       both                            Sign-off's extraction, ``TAG`` SS, FF or TT
``sdc/``                 both                            ``constraints/LEVEL.*.sdc``
``scan_chains.txt``      both                            Chain table from ``scan_chains.txt``
``liberty_vs_flat.txt``  top                             The top's model against flat timing
``flat_timing.txt``      in ``build/handoff/``           Worst endpoint of each context, mode and corner
=======================  ==============================  ===================================================

The three SPEF files of a level are one extraction and are identical. The top's
SPEF holds its own nets, with each bank as an instance, and timing with the
netlists reads the bank's SPEF once for each bank under its instance path. The
constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival`` and read only
where it is installed. The summary of flat timing reads the logs of
``scripts/flat_timing.sh`` from ``FLAT_TIMING_DIR`` (by default
``build/verify_routed/flat_timing``).

Top abstract
~~~~~~~~~~~~

``write_abstract_lef -bloat_occupied_layers`` is run on the top's
``6_final.odb`` with the bank's abstract loaded. It gives ``VDD`` and ``VSS``
pins on the M9 straps alone and blocks M1 to M9 over the whole die. The M8 and
M9 obstructions are therefore replaced by the supply straps of both layers,
taken from the database, as pin shapes, once the DEF shows that no signal net
is routed above M7. The step stops unless the pins are the netlist's 659 ports,
on M5, at the edges and spans of *Floorplan*, section Pins (the ring ports
within 20 um of the core's west edge, which lies 1.08 um inside the die), the
obstructions cover M1 to M7, and each supply net has pins on M8 and M9. On the
top of run W2 the abstract has 83 ``VDD`` and 84 ``VSS`` straps on M8 (at
5.4 um), and 27 and 28 on M9 (T7: 41 and 42 on M8).

Top timing model
~~~~~~~~~~~~~~~~

``write_timing_model`` is run once for each corner, on ``6_final.odb`` with the
bank's handed-off model of the same corner, sign-off's SPEF and
``dde_top.func.sdc``, read with ``::writing_timing_model`` (no port drivers),
``::clock_tree_built`` and ``::scan_en_free``, so the shift arcs exist. A
loaded driver without parasitics stops the step. The model has 659 signal pins
and the plain input pins ``VDD`` and ``VSS``, as the bank's models do.

``write_timing_model`` gives every output the late arrival of its
clock-to-output, at every corner. The slow and typical models keep it. In the
fast models of both levels each output's ``cell_rise`` and ``cell_fall``
tables are moved so that their value at 0 fF is the early arrival of that
transition at FF with the SDC's derates, and they keep their slope with load
(``flow/early_outputs.tcl``). The step stops if an output has no early path.
The bank's arrivals are taken in a session with the routed bank, sign-off's FF
extraction and ``dde_bank.func.sdc``, read as for the model. The top's are
taken from flat timing (``flow/handoff/fast_outputs.tcl``): both signed-off
netlists linked flat, sign-off's FF extraction of each level, the bank's once
for each instance, and ``dde_top.func.sdc`` read as for the model, without
port drivers and with ``scan_en`` free, so the earliest path of either mode
counts. Taken in the model's own session, through the banks' moved fast
models, the arrivals at the outputs that a bank drives lay up to 11.1 ps after
flat timing (run W6; section Check against flat timing). The flow's own fast view of the
bank, ``views/dde_bank_fast.lib``, which the top's layout read, keeps the late
arrival.

The model must be read with these properties in mind, all measured on the
top of run T7 with the bank views of run R8:

* The setup and hold constraints of the inputs carry neither the 5% derates nor
  the clock uncertainty of the SDC. With both removed, STA of the top over the
  bank's models gives the model's figures to 0.1 ps.
* ``set_load`` on a port does not count on a net with extracted parasitics, so
  the output tables hold the top's delay at the load they are read at.

Check against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``liberty_vs_flat.txt`` compares the model with flat STA of both signed-off
netlists (``build/signoff/LEVEL/layout/final.v``) and sign-off's SPEF, set up as
in ``scripts/flat_timing.tcl``, on 20 ports: the setup (SS) and hold (FF)
constraint of an input to its first registers and the clock-to-output of an
output from its last, in both modes. Each sampled port is timed against its
clock at the port with a delay of 0, once with the SDC and once with its derates
and uncertainties removed (nominal). The ``scan_en`` port is sampled in shift
mode only, since ``func`` holds it by case analysis. The step stops, and leaves
its table in the work folder, when a clock-to-output arc of the fast model lies
after the flat early arrival of its output, with the SDC or nominal.

The top of run W6, the routed databases of release 1.0 built again, gave
these differences, flat less model, over 23 input and 16 output figures in
each column, from ``make handoff`` after the top's sign-off run
(``runs/w6_release_rebuild.rst``):

=========================  ==========================================  ======================================
Arc                        With the SDC (ps)                           Nominal (ps)
=========================  ==========================================  ======================================
Input setup, SS            -4,737.9 to +258.3                          -4,801.9 to 0.0
Input hold, FF             -34.4 to +37.8                              -73.8 to 0.0
Clock-to-output, SS        +16.6 to +59.4                              -8.0 to +3.7
Clock-to-output, FF        -0.0 to +0.0                                +14.7 to +32.2
=========================  ==========================================  ======================================

The fast outputs equal the flat early arrival with the SDC, as they are
taken from it, and lie 14.7 to 32.2 ps before the nominal one. The bank's
handed-off fast model is the bank alone: read at the top in place of the
bank's netlist, it put the outputs driven by the ring nodes of ``u_bank1``
and ``u_bank7`` (``ring_out_frame``, ``scan_out[157]``) 7.7 and 11.1 ps after
flat timing in run W6, while the bank-driven ``scan_out[38]`` lay 5.7 ps
before it. The cause is not traced. A hold analysis that reads the bank's
model in a top netlist should allow for it, or read the bank's netlist.

Where the first registers are the top's own, the input constraints agree in
nominal to 0.1 ps, and the clock-to-output at SS of the top's own last
registers agrees to 8.0 ps (W2: 4.4 ps). The figures with the SDC differ from these by the
derates and the uncertainty. The extremes at the inputs are the scan inputs
that pass into a bank. In run W2, the model's setup check at ``scan_in[157]``, the ring
chain of bank 7, is 4,843.9 ps in ``func`` against 103.8 ps flat: the bank's
view raises the setup check of its ring chain's scan input to the shift
budget in both modes (*Port budgets of the bank partition*), and the top's
model carries that check out to its port. ``scan_in[38]`` gives -135.0 ps in
nominal setup and -74.5 ps in nominal hold. A chip-level analysis with the
model must therefore add the engine's derates and uncertainty to the input
checks, and should time the scan inputs that pass into a bank with the
netlists.

Run times
~~~~~~~~~

On the build of run W6, with four threads, ``make handoff-dde_bank
handoff-dde_top`` took 8 min 37 s, with the bank's part up to date: 13 s for the top's copies and GDS check, 17 s for its
abstract, 315 s for its three timing models with the flat fast outputs and
168 s for the check against flat timing.

On the build of the whole run W4, with four threads, ``make handoff`` took
5 min 14 s: 12 s for the top's copies and GDS check, 17 s for its abstract,
152 s for its three timing models and 127 s for the check against flat
timing. Its flat timing summary has 0 of 36 figures negative.

On the build of run W2, with four threads, ``make handoff`` took 5 min 14 s:
13 s for the top's copies and GDS check, 17 s for its abstract, 154 s for
its three timing models and 126 s for the check against flat timing.

On the build of runs R8 and T7, with four threads, the first run of
``make handoff`` took 5 min 26 s and failed in the check against flat timing,
where ``scan_en`` was retimed against ``ring_clk``. A second run, of that check
and the flat timing summary alone, took 3 min 1 s, and a third, after a change
to the table's layout alone, took 2 min 34 s (152 s for the check) with the same
figures. The steps took:

=================================  ==========
Step                               Time (s)
=================================  ==========
Copies and GDS check, bank         3
Scan chain tables                  0
Copies and GDS check, top          11
Top abstract                       20
Top timing models, three corners   159
Check against flat timing          179
Flat timing summary                1
=================================  ==========
