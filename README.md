# Celesta-DDE dedup engine

Celesta-DDE is the chunk fingerprint and anchor matcher of the WAN optimizer
ASIC, one engine for each 100GbE port. It takes an AXI4-Stream of 16 bytes per
cycle, computes a degree-32 Rabin fingerprint at every byte position, cuts
content-defined chunks between 2 KB and 16 KB, samples anchors, and looks them
up in an on-chip index of eight banks. Results return in anchor order on a
96-bit match stream, and misses go to the DRAM-resident index over a 64-bit
credit link. The design is built in ASAP7 for 1.0625 GHz (941 ps) in two
levels: the top `dde_top` and the partition `dde_bank`, hardened once and
placed eight times, mirrored across a central spine, with 32 SRAMs in all.

![The top level, routed (run T7)](runs/img/dde_top_routed.png)

## Status

Figures come from the runs named in each row: R8 (the bank on the freeze
outline, from floorplan to its whole sign-off run, flow of commits `3494477`
to `e75e7be`), T6 (the top on the freeze outline, from floorplan to GDS
against R8's views, flow of commits `3494477` to `46b67b7`), T7 (T6's routed
top through the ECO stage of commit `6fb329b`, to GDS and its whole sign-off
run), V4 (the project's checks on R8 and T7), T3, T5, V3, B1 and I1 (earlier
top runs and checks, named where used), all on the RTL of commit `009c02b`,
the last to change it.

Both levels are **signed off by `signoff`**: run R8 ends
`SIGNOFF PASS dde_bank` (27 checks, +15.5 ps setup, +7.2 ps hold, 0.37% IR
drop, 55.1% utilization; `runs/r8_bank_freeze.rst`), and run T7 ends
`SIGNOFF PASS dde_top` (29 checks, from commit `6fb329b`; +5.3 ps setup,
+5.7 ps hold, port skew 36.0 ps against 47.05 ps, IR drop 1.70% VDD and
1.99% VSS against 2%, 0 router markers, DRC and LVS as the command runs
them; `runs/t7_top_port_eco.rst`). T7 is T6's routed top with threshold-
voltage swaps alone: the ECO stage now reads the extracted wires before the
SDC, whose port budgets count from the mean clock arrival when it is read
(T6's ECO had counted from a register 41 ps later than sign-off's, which hid
an output setup miss of -8.8 ps and an input hold miss of -1.0 ps), and
swaps port-register clock buffers and hold-path cells.

The project's own checks on the signed-off levels (run V4,
`runs/v4_signed_off_netlists.rst`): latency, four-state, scan shift and SLVT
share pass; flat timing across both levels fails on one functional-mode path
into a bank's scan input (-151.0 ps), and the port budgets miss on 16
figures. Both stand in `signoff/pending`.

**Open at the head, not yet through a whole run.** After V4 the flow changed
so that the top meets the bank's port budgets and the flow times ports from
sign-off's reference (run records `runs/t8_top_grt_trial.rst` and
`runs/t9_top_clock_balance.rst`): the bank's timing views carry the budgets,
a 100 ps input slew limit and the bank's mean register arrival at each
corner; the clock tree and global route stages read the SDC once the wires
are estimated; the top sets each bank pair's clock and each pair's bank reset
register against the mean clock arrival at SS and FF; hold repair keeps the
bank's input port nets free, and at the top a last step puts delay cells
ahead of the port buffers where the resizer stops; the top repairs setup at
global route to 45 ps; the bank's functional budget on its scan inputs is
550 ps; and the top's M8 straps stand every 5.4 um. Trials T8 to T10 took the
top to its clock tree stage (T10: -8.7 ps setup, +4.5 ps hold) and into
global route. The figures in this README still come from R8, T7 and V4. The
whole run from a clean checkout that the closure needs, W1 from commit
`13be637`, is split over two sessions (`runs/w1_whole_run.rst`): its bank
ends `SIGNOFF PASS dde_bank` (+9.9 ps setup, +5.9 ps hold, 0.47% IR drop) at
54.5% utilization, under the specification's 55.0% to 57.0%, which stands in
`signoff/pending`; its top was taken to global route in the same session and
continues, with sign-off of the top and the netlist checks, in the next.

The flow at the head answers T5's misses: both levels plan with the 25%
allowance of RTL freeze; the bank has twice the M6 supply pins; the top's M7
straps stand astride every bank's centre line and its M8/M9 mesh is at
10.8 um; registers far from their clock leaf get a leaf buffer of their own;
and a stage after detailed routing reroutes the nets at the router's markers
(it had none to repair in R8 or T6).

**RTL freeze** is declared as of commit `009c02b`: the first whole pass of
both levels called for no change to the RTL. A change to the RTL now needs a
reason from a report, a review or a failing test, named in its commit. The
outlines that 56% utilization gives for the frozen RTL are a bank die of
111.888 x 94.500 um (10,573 um2, core 10,125.9 um2) and a top die of
301.428 x 452.250 um (136,321 um2), derived in the specification, section
RTL freeze; runs R8 and T6 are laid out on them.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 941 ps, slack >= 0 | bank +15.5 ps; top +5.3 ps at sign-off, +10.6 ps at the outputs (T7; -8.8 ps at `dix_data[62]` in T6); flat timing across both levels **-151.0 ps** on one functional-mode path from the top's `scan_in[38]` to a scan input in bank 0, +5.3 ps at the top's own registers, +22.0 ps or more in the other banks (-501.2 ps on T3) | R8, T7, T6, V4 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank +7.2 ps; top +5.7 ps at sign-off in both modes (T7; -1.0 ps at `dix_credit` in T6); flat timing +5.7 ps in both modes (on T3 -14.3 ps in shift mode) | R8, T7, T6, V4 |
| Sustained rate | 16 bytes per cycle | 16.0 (`bench_bytes_per_cycle`) | testbench workload run |
| Anchor-to-result latency, no conflicts | at most 11, equal for every bank, in netlist simulation | 10 cycles for every bank on both signed-off netlists; 24 same-cycle pairs | V4 |
| Utilization of a partition | 56% | 55.1% in the routed bank of R8, which the top of T6 uses (62.3% in R5, which T5 used) | R8, R5 |
| Outline | about 1.5:1 | 301.43 x 452.25 um (1.50), channels between partitions 5.4 um | T6 floorplan |
| Bank bucket channel | 20 um | 20.000 um | floorplan check |
| Scan | at most 350 flops a chain, chains per partition | 158 top chains and 15 bank chains shift on both signed-off levels, the longest 307 flops | V4 |
| SLVT share | at most 35% of cells | 0.0% (9 of 219,021 cells) | V4 |
| Routing layers | bank M6, top M7, M8 and M9 power | bank routed on M2 to M6, 0 markers (R8); top M2 to M7, 0 markers after 15 passes (T6, unchanged by T7's swaps); both levels' routing, DRC and LVS checks of sign-off pass | R8, T6, T7 |
| Static IR drop | 1% bank, 2% top | bank 0.37% (2.56 mV); top 1.70% VDD (11.9 mV), 1.99% VSS (14.0 mV) at sign-off with the pads' 945 points a rail as sources (T7), from 5.33% in T5 | R8, T7 |
| Power | | bank 23.6 mW, top 201.7 mW with its eight banks (an *estimate*: the SRAMs have a typical view only) | R8, T7 |
| Clock | skew at port registers within the bank's limit | bank insertion 301.4 ps at SS, port skew 35.0 ps; top `clk` insertion 602.2 ps mean at SS, port registers -29.4 to +36.0 ps from the mean, sign-off's port skew 36.0 ps against 47.05 (50.5 ps in T6); register clock slew 45.8 ps at TT against 60 | R8, T7 |
| Cells | about 186,000 (21,000 a bank, 18,000 top) | 237,267: 21,499 a routed bank, 65,275 at the routed top | R8, T7 |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 86.7%, 100%; bank 100% and 95% with the bank testbench, 96.7% and 95% with the top-level bench alone | testbench, R8 |
| Coverage | 90% of lines and branches | top 99.8%, 99.4%; bank 100%, 99.5% | testbench, R8 |
| Port budgets in the placed contexts | the budgets of the port budget document | **16 figures miss** on the signed-off levels (scan_in into banks 0 and 1, rst_n into banks 6 and 7 in setup; up to 14.8 ps of hold on req_*, dsc_* and scan_in in banks 0, 1, 2 and 6, where the whole paths pass); 22 on T3 | V4, V3 |

What is closed: the specification and interface, the reference model, two
protocol models, the full RTL, the self-checking testbenches of the top and
the bank, constraints for both modes at both levels, synthesis, the bank from
floorplan to GDS on the freeze outline with its views and its whole sign-off
run, which passes (R8), and the top on the same outline from floorplan to
GDS without a router marker (T6) and through the ECO stage to its whole
sign-off run, which passes (T7). The latency, four-state, scan shift and SLVT
checks pass on the netlists of R8 and T7 (V4).

What is open: flat timing across both levels (one functional-mode path,
-151.0 ps, from the top's `scan_in[38]` through the bank's own 706 ps hold
delay cell on its scan input) and the port budgets (16 figures, V4); the
placement, clock tree and global route stages read the SDC before any
parasitics are estimated, so their repairs count the port budgets from a
register chosen without wires (fixed in the ECO and final stages only, since a
fix there changes the route). Each stands in `signoff/pending` or in the
records under `runs/`.

## Layout

| Level | Picture | Record |
|---|---|---|
| `dde_bank`, routed (R8) | ![bank](runs/img/dde_bank_routed.png) | `runs/r8_bank_freeze.rst` |
| `dde_top`, routed (T6, with T7's swaps) | ![top](runs/img/dde_top_routed.png) | `runs/t6_top_freeze.rst`, `runs/t7_top_port_eco.rst` |

## Use

The flow needs the tools installed on this machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, Rumur for
the protocol models, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which judges
every level and is the only sign-off of this project.

| Command | What it does |
|---|---|
| `make check` | The test command, run by CI: model checks, the testbench with coverage and mutants, the bank through placement with the floorplan check, and early sign-off of both levels |
| `make synth-dde_bank`, `make synth-dde_top` | Synthesis |
| `make place-dde_bank` | Floorplan, power grid, scan and placement of the bank |
| `make views`, `make gds-dde_bank` | The bank to GDS, with its LEF abstract and Liberty models for the top |
| `make gds-dde_top` | The top to GDS, against the bank's views |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the netlist and floorplan checks on the routed netlists |
| `make verify` | Netlist latency, scan shift, four-state, flat timing and SLVT scripts, and with parasitics the port budgets in the placed contexts |
| `make model` | The two Murphi protocol models, outside CI |
| `python3 model/generate_cases.py` | Regenerates the testbench cases |

`build/` holds every result and is rebuilt by `make` from the committed files.
A stage reruns when the content of its inputs changes.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The engine, its units, pipeline, memories, clocks, resets, test and floorplan |
| `doc/interface.rst` | Ports, formats, ordering rules and registers, enough to verify from |
| `doc/design_review.rst` | Failing cases found in the plan, their fixes and the tests that cover them |
| `doc/protocol_models.rst` | The Murphi models of the credit protocol and the bank pipeline |
| `doc/budgets.rst` | Port budgets of the bank partition |
| `doc/floorplan.rst` | Outlines, macros, pins, power grid and scan chains with their derivation |
| `doc/clocks.rst` | Clock trees of both levels and their figures |
| `doc/verification.rst` | The netlist checks and their results |
| `doc/integration.rst` | Hand-off views, ports, constraints, power and scan for chip integration |
| `runs/index.rst` | The table of runs and a record of each run that decided something |
