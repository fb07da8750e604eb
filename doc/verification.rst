Netlist verification
====================

The engine is signed off level by level with ``signoff``, which simulates the
testbench on each netlist and times each level with the other as a model. A
few requirements need both levels at once, the scan chains of the layout, or
a count over the cells, and are checked by the scripts below. They run on the
netlists under ``build/`` through the make targets of ``flow/mk/verify.mk``,
on the synthesized netlists by default and on the placed or routed ones when
the make variables name them. The targets build none of their inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - Target
     - Script
     - Checks
     - Passes when
   * - ``verify-latency``
     - ``scripts/latency_netlist.sh``
     - Anchor-to-result latency of each bank, in netlist simulation
     - All eight banks read one latency, at most 11 cycles
   * - ``verify-scan``
     - ``scripts/scan_shift.sh``
     - Shift through every chain of both levels
     - Every scan_out repeats its scan_in after exactly the chain's length
   * - ``verify-four-state``
     - ``scripts/four_state.sh``
     - Control outputs after reset, from unknown flops and SRAMs
     - No control output is unknown once reset has acted, and a beat goes through
   * - ``verify-flat-timing``
     - ``scripts/flat_timing.sh``, ``scripts/flat_timing.tcl``
     - Setup at SS and hold at FF over both levels, in func and shift modes
     - No negative slack, no unconstrained endpoint, every loaded net annotated
   * - ``verify-slvt``
     - ``scripts/slvt_share.py``
     - Share of SLVT cells
     - At most 35% of the standard cells

``make verify`` runs the five targets, prints the end of each log, and closes
with a line that counts the passed and failed ones. Every script fails on a
missing tool or file, a line of a log that it cannot parse, a crash or a time
limit, and prints ``PASS`` or ``FAIL`` as its last line. ``make
verify-selftest`` gives each script bad input, which it must reject.

.. list-table:: Bad input in ``verify-selftest``
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Input that must fail
   * - Latency
     - Bench logs with one bank at 10 to 11 cycles, all at 12, a bank missing,
       a bank line cut short, ``BENCH FAIL``, one bank at 11 and the rest at
       10, and an empty log
   * - Scan shift
     - The bank's chain list with two flops swapped, and its chain table with
       chain 0 inverted the wrong way and chain 1 one flop too long
   * - Four-state
     - The engine with every bank replaced by a module of ports only, whose
       outputs float
   * - Flat timing
     - Logs with a negative slack, a bank missing or without endpoints, a
       slack that does not parse, unconstrained endpoints, no closing line
       and a hold line in a setup session, and a run whose SPEF files do not
       exist
   * - SLVT share
     - Netlists with half their cells SLVT, with an instance without a name,
       and with a module that no file defines

.. list-table:: Make variables
   :header-rows: 1
   :widths: 28 34 38

   * - Variable
     - Default
     - Read by
   * - ``VERIFY_TOP_NETLIST``
     - ``build/dde_top/1_synth.v``
     - latency, four-state, flat timing, SLVT
   * - ``VERIFY_BANK_NETLIST``
     - ``build/dde_bank/1_synth.v``
     - latency, four-state, flat timing, SLVT
   * - ``SCAN_STAGE``
     - ``4_place``
     - scan, as ``build/LEVEL/$(SCAN_STAGE).odb``
   * - ``FLAT_TOP_NETLIST``, ``FLAT_BANK_NETLIST``
     - the two netlists above
     - flat timing
   * - ``FLAT_PARASITICS``
     - ``--no-parasitics``
     - flat timing, ``--spef PATTERN`` once the levels are routed
   * - ``SLVT_FILES``
     - both netlists, the top first
     - SLVT, netlists or databases
   * - ``VERIFY_OUT``
     - ``build/verify``
     - every target, for its builds and logs

For the routed levels, for example:

.. code-block:: sh

   make verify VERIFY_TOP_NETLIST=build/dde_top/6_final.v VERIFY_BANK_NETLIST=build/dde_bank/6_final.v \
     SCAN_STAGE=6_final FLAT_PARASITICS="--spef build/{level}/6_final.spef" \
     SLVT_FILES="build/dde_top/6_final.odb build/dde_bank/6_final.odb"

Cell models
-----------

The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have
the same functions, so each script writes renamed copies of the RVT models
into its output folder at run time (``tests/netlist/common.sh``).

Icarus takes the kit's sequential models as they are. Its table primitives
start unknown, which the scan and four-state benches rely on. They also switch
with no delay, so in the scan bench, which runs the clock tree as built, a
flop on a deeper clock branch than the flop before it took that flop's new
value on the same edge: on run T7 (and on T6's routed database) three top
chains that cross branches of 20 and 27 cells came out one to three flops
short. The scan script therefore asks ``kit_models`` for 50 ps from clock to
output in the 17 flip-flops of the kit (not the latches or clock gates), in
copies written at run time; the count is checked, and a kit file cut short
(7 flip-flops) was rejected. Verilator 5.046
builds the same primitives so that a flop takes the new value of the flop
before it on the same edge, which collapses every shift register, and a run
of the latency case on the synthesized netlists then failed its first ring
write. Verilator runs therefore take the flops, scan flops and clock gate from
``tests/netlist/sequential_cells.v``, with the combinational cells still from
the kit.

Latency
-------

The testbench run ``+test=latency`` is built by Verilator on the whole engine
in gates: the top netlist, the bank netlist for all eight instances, the SRAM
models from ``models/`` and the cell models. Flops and SRAM words start from
random values (``+verilator+rand+reset+2``, seed 1). The case holds
same-cycle pairs to banks 0 and 1, to banks 6 and 7 (the farthest pair) and
across pairs, single anchors to every bank and a hit in every bank, with no
bank conflict. For each bank the bench prints the least and greatest latency,
counted from the issue edge (the acceptance edge plus the front-end depth of
8) to the edge that presents the result.

The script passes when all eight bank lines parse, every bank reads one value
with its least equal to its greatest, the value is the same in every bank and
at most 11 cycles, a same-cycle pair left in one match beat, and the bench
ends with ``BENCH PASS``. ``--log FILE`` judges an existing log.

Scan shift
----------

The chains are stitched at placement, so the script reads each level's
database (``build/LEVEL/$(SCAN_STAGE).odb``) in OpenROAD and writes its
netlist (``tests/netlist/scan_netlist.tcl``). It traces every chain from its
``scan_out`` port back to ``scan_in`` through buffers, inverters and SDFH flops
(QN to SI), and the flops met must be those of the chain list
``build/LEVEL/scan_chains.txt``, in the same order. SDFH has only QN, so every
flop inverts, and the trace gives each chain's length and whether its output
is inverted. A top chain through a bank (top port ``SCAN_TOP_CHAINS +
SCAN_BANK_CHAINS * b + k`` for bank ``b`` chain ``k``, as the chain list gives
it) takes the length and inversion of bank chain ``k`` from the bank's own
trace, together with the buffers and inverters at the top.

The bench ``tests/netlist/scan_tb.sv`` holds ``scan_en`` high, clocks ``clk``
and ``ring_clk`` together at 10 ns, and shifts a pseudo-random sequence of
twice the longest chain plus 32 bits into every ``scan_in``, a different one
for each chain. Every flop starts unknown in Icarus, so each ``scan_out`` must
stay unknown for exactly the chain's length and then repeat its sequence,
inverted where the trace says so. The bank level runs first on the bank
netlist alone, then the top with every chain of both levels. With
``--bank-only`` the script runs the bank level alone and says so.

The flip-flops shift only with the 50 ps from clock to output that the script
gives their models (see `Cell models`_), because the chains cross clock
branches of 20 to 27 cells and zero-delay flops race across them. The
simulation therefore proves the connectivity and order of the chains, not
their timing. Shift timing is left to sign-off and to flat timing, which times
shift mode with setup at SS and hold at FF in all eight placed contexts of the
bank.

The trace also warns of a net that still carries the name of a port it was
moved off. ``write_verilog`` writes such a net as the port, so the netlist
then drives that port twice.

Four-state reset
----------------

``tests/netlist/four_state_tb.sv`` runs in Icarus on the whole engine in gates,
where every flop, latch and SRAM word starts unknown. Both resets are low from
time 0: the core reset for 32 edges of ``clk``, the ring reset for 8 edges of
``ring_clk``. Edge 0 is the first rising edge with the reset low, as in the
engine interface. The bench samples the outputs just before every rising edge.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Outputs
     - Rule
   * - ``s_axis_tready``, ``match_valid``, ``dix_valid``, ``dix_ready``
     - Known from the sample after core edge 8 to the end, and low while
       ``rst_n`` is low
   * - ``ring_out_frame``
     - Known from the sample after ring edge 4 to the end, and low while
       ``ring_rst_n`` is low
   * - ``match_data``, ``dix_data``
     - Known whenever their valid is high

Once ``s_axis_tready`` rises (within 400 cycles), the partner returns two
credits and the bench sends one TLAST beat of four bytes, 0x10, 0xaa, 0xbb and
0x07. Its fingerprint at byte 3 is the four bytes themselves, 0x10aabb07, so
with the reset value of ANCHOR it is the only anchor, in bank 7. The match
beat must carry ``{1, 0, 22'd3, 24'd0}`` in slot 0 and zero in slot 1, and the
miss flit must read 0x10aabb07_00000003, both within 100 cycles.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, one session for each mode and
corner, four side by side: func and shift, setup at SS and hold at FF. It reads
the kit's NLDM libraries of the corner for all three Vt flavours and the
fakeram views, then the bank netlist and the top netlist, and links
``dde_top`` flat. With ``--spef PATTERN`` it reads the top's SPEF and the
bank's SPEF once for each of ``u_bank0`` to ``u_bank7`` (``-path``), where
``{level}``, ``{corner}`` and ``{tag}`` in the pattern become ``dde_top`` or
``dde_bank``, ``slow`` or ``fast``, and ``SS`` or ``FF``. ``make signoff`` points
it at the netlists and the per-corner SPEF files that sign-off writes under
``build/signoff/LEVEL/``. All files of a corner go into one named parasitic
set, because an unnamed ``read_spef`` replaces the one before it. Clocks are
then propagated (``::clock_tree_built``). With ``--no-parasitics`` wires are
not counted and clocks are ideal, and the script says so in its output.

The SDC is ``constraints/dde_top.func.sdc`` or ``dde_top.shift.sdc``, with
their 5% derates and the 10% on the SRAMs. OpenSTA passes no clock edge
through an ICG whose SE is held at 1, and in shift mode that left 26,887
endpoints unconstrained, so shift mode leaves ``scan_en`` free
(``::scan_en_free``). The functional paths are then timed at the shift clock
as well. The SDC counts the shift budget of ``scan_en`` from ``clk`` alone, and
its paths to the SE pins of the ``ring_clk`` flops then met the 941 ps bound
between the two clocks and failed by up to 2.95 ns (run V2). In shift mode
the script therefore adds the same budget against ``ring_clk`` and cuts the
``clk``-launched paths of ``scan_en`` into ``ring_clk`` flops and the reverse, so
that each chain takes ``scan_en`` on its own clock. On run V2's netlists shift
then passed with +354.9 ps setup at SS and +0.2 ps hold at FF, and a ``ring_clk`` flop's SE pin was timed
against ``ring_clk`` at +6,281 ps.

The slack of every register data pin, SRAM input and output port is read and
grouped by context: the endpoints inside each ``u_bankN``, the top's own, and
all. A session passes when every context has endpoints and no negative slack,
no endpoint is unconstrained, and, with parasitics, no driver of a net with a
load is left without them.

Port budgets
------------

``scripts/port_budgets.sh`` (``make verify-budgets``) reads the same netlists
and parasitics as flat timing and measures, in each of the eight placed
contexts, the time spent outside the bank on every port against its budget
(*Port budgets of the bank partition*, section Check against the placed
contexts). It runs only with parasitics.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells by Vt flavour (cell names
ending in ``_R``, ``_L`` and ``_SL``) in netlists or OpenROAD databases. The
top comes first and each hardened block after it, and a block counts once for
each instance. Tap, fill and decap cells and the SRAMs are left out. It fails
above 35% SLVT, on an instance of a module that no file defines, and on a
statement that it cannot parse.

Runs
----

The synthesized netlists are those of the chain counts in the package (15
bank chains, 38 top chains). The placed bank is the run whose list has 15
chains of 303, 304 and 82 flops. The placed top is an earlier run with 12 bank
chains, from the database that the floorplan check also read.

.. list-table:: Runs on the current netlists
   :header-rows: 1
   :widths: 16 30 54

   * - Check
     - Netlists
     - Result
   * - Latency
     - ``1_synth.v`` of both levels
     - PASS, 10 cycles in every bank, 24 same-cycle pairs in one match beat
   * - Latency
     - Both levels written from ``4_place.odb``
     - PASS, 10 cycles in every bank
   * - Four-state
     - ``1_synth.v`` of both levels
     - PASS. Outputs known from core edge 8 and ring edge 4, ``s_axis_tready``
       rose at edge 289 after the reset, the result 18 cycles after the beat
   * - Four-state
     - Both levels written from ``4_place.odb``
     - PASS, the same edges
   * - Flat timing
     - ``1_synth.v`` of both levels, no parasitics
     - FAIL on hold at FF, before any hold repair (below). No endpoint
       unconstrained in either mode
   * - Scan shift
     - Bank ``4_place.odb``
     - FAIL, all 15 chains (below)
   * - Scan shift
     - Top ``4_place.odb``
     - Not run. The database and ``scan_chains.txt`` come from different
       placement runs, and the trace stops on 158 listed chains against 124
       ports
   * - SLVT share
     - ``1_synth.v`` of both levels, both levels placed
     - PASS, 0.0% of 168,908 and of 179,780 cells

Run V2 takes the bank's final netlist and database of run R5 and the top's
netlist and database at global route of run T1 (``VERIFY_OUT=build/verify_t1``).

.. list-table:: Run V2
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result
   * - Scan shift
     - PASS, all 158 chains shift, the longest 307 flops
   * - Four-state
     - PASS, outputs known from core edge 8 and ring edge 4, the result 18
       cycles after the beat
   * - SLVT share
     - PASS, 0.0%
   * - Flat timing, no parasitics
     - FAIL. func passes (setup +131.2 ps at SS, hold +0.2 ps at FF in every
       context). shift fails by -2.52 to -2.95 ns at the SE pins of the
       ``ring_clk`` flops, which ``scan_en`` reaches through the 941 ps bound
       between ``clk`` and ``ring_clk`` while the script leaves it free
   * - Latency
     - First FAIL, in the Verilator build: the cell models had no ICGx4, to
       which the clock tree stage swaps every gate. With the model added to
       ``tests/netlist/sequential_cells.v``, PASS: 10 cycles in every bank,
       the farthest pair (banks 6 and 7) included, and 24 same-cycle pairs

.. list-table:: Flat timing of the synthesized netlists, ideal clocks, worst slack in ps
   :header-rows: 1

   * - Mode
     - Check
     - All
     - Top
     - Each bank
   * - func
     - setup, SS
     - 109.4
     - 109.4
     - 119.1
   * - func
     - hold, FF
     - -8.9
     - -6.6
     - -8.9
   * - shift
     - setup, SS
     - 452.6
     - 452.6
     - 528.7
   * - shift
     - hold, FF
     - -8.9
     - -6.6
     - -8.9

The hold misses are at ``u_bucket_high.u_macro/addr_in[7]`` in every bank and
at ``u_front.u_ingress.beat_data[0]_reg/D`` at the top, which placement and
the clock tree stage are meant to repair.

The scan chains of the placed bank trace as listed, but each ``scan_out``
port is also driven by the buffer of its RTL tie. The scan step moves the port
onto the chain's last net and removes the tie cell only when it drives the
port itself, so the buffer behind the tie stays on a net that keeps the
port's name, and ``write_verilog`` writes that net as the port:

.. code-block:: text

   dde_bank: warning: net scan_out[0] is off its port but written as the port, driven by _24450_
   chain 0 (length 303): 174 errors from cycle 303

In simulation every 1 then reads unknown at ``scan_out``. With those 15
buffers taken out of the written netlist by hand, all 15 bank chains shift.
The earlier placed top has the same buffers on its 28 own ports. With its
chain list traced again from its own database (the flow's list had been
rewritten) and the buffers of both levels taken out, all 124 of its chains
shifted. Flat timing of those placed levels with ``estimate_parasitics
-placement`` SPEF counted the same buffers, 28 at the top and 12 in each bank,
as 124 loaded drivers without parasitics. That run had no clock tree, so only its SPEF reading and
annotation check were exercised. Routed SPEF does not exist yet.

Run V3 takes both routed levels, runs R5 and T3, with sign-off's netlists and
extractions for flat timing and the port budgets. Latency, four-state, scan
shift and SLVT share pass. Flat timing fails on functional setup at the scan
inputs of banks 0 to 2 (-501.2 ps) and on shift-mode hold at the scan enable
of ``u_ring_reset_sync.capture_reg`` (-14.3 ps), and the port budgets miss on
22 figures. The record of run V3 gives the figures and causes.

Run V4 takes both signed-off levels, R8 and T7 (``make verify-routed``).
Latency (10 cycles in every bank, 24 same-cycle pairs), four-state and SLVT
share (0.0%, 9 of 219,021 cells) pass. Scan shift first failed on three top
chains, a race of the zero-delay models (above), and passes with the
flip-flops' delay: 158 top chains and 15 bank chains. Flat timing fails on one
functional setup path, -151.0 ps from the top's ``scan_in[38]`` to a scan
input in bank 0; every other context and mode passes. The port budgets miss
on 16 figures over both modes. The record of run V4 gives the figures and
causes.
