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

![The top level, routed (run T5)](runs/img/dde_top_routed.png)

## Status

Figures come from the runs named in each row: R6 (the bank's sign-off run, on
its layout of run R5, flow of commit `4fee765`), T3 (the top from the clock
tree to GDS and its whole sign-off run, flow of commits `607f6db` to
`aa4c3d6`, against the views of bank run R5), V3 (the netlist checks on both
routed levels), B1 (the port budgets on T3's global route), I1 (sign-off's IR
check alone on T3's layout, with the sources of commit `81a0418`) and R7 (the
bank on the freeze outline, a clone of commit `81a0418` with a 25%
allowance), all on the RTL of commit `009c02b`, the last to change it.

The bank is **signed off** (`SIGNOFF PASS dde_bank`, run R6). The engine is
**not signed off**: both levels reach GDS, and the top's whole sign-off run
(T3) ends `SIGNOFF OPEN dde_top`: 25 checks pass and four are open, each in
`signoff/pending` with its figure. The
top's setup misses by 39.9 ps on one path, from `scan_in[45]` to bank 0's scan
input, in functional mode, where the flow had left the scan inputs
unrepaired. The static IR drop is 8.6% against 2% with one source point a
bump, and 5.3% with the bumps' pads as sources (run I1): the worst points are
the banks' nodes, where the analysis puts each bank's whole current on the
centre of its M6 supply pins. Three data pins and three `ring_clk` pins break
their slew limits. The top routed without a router marker and passes drc,
lvs, routing, hold, equivalence and the gate simulations. The flow at the head
repairs the scan inputs, keeps each pair's reset register, moves the top's
reset synchronizers before the clock tree, keeps a 40% slew margin at the
top's global route and swaps slew-limited drivers in the top's ECO. Run T5 of
the top on that flow (commit `3e85346`) reached global route at +13.1 ps
setup and +10.0 ps hold with no overflow, and GDS after 15 detailed-route
passes with **7 router markers** left, +3.2 ps setup and +1.9 ps hold in the
flow's final report and no slew miss (record `runs/t5_top_route.rst`). Its
whole sign-off run ends `SIGNOFF FAIL dde_top`: slack (+3.2 ps setup,
+1.9 ps hold) and electrical now pass; lvs (one short) and drc (one M4
spacing) fail on two of the router's seven markers, which also open routing;
ir (5.33%) and clocks (89.7 ps at the `ring_clk` synchronizer) stay open.

The bank on the outline of RTL freeze (run R7, a 25% allowance on a clone of
commit `81a0418`, not yet the flow's default) routed at 55.1% utilization
with no marker and passed its whole sign-off (`SIGNOFF PASS dde_bank`,
+15.1 ps setup, +7.8 ps hold). The top has not been laid out around it.

**RTL freeze** is declared as of commit `009c02b`: the first whole pass of
both levels called for no change to the RTL. A change to the RTL now needs a
reason from a report, a review or a failing test, named in its commit. The
outlines that 56% utilization gives for the frozen RTL are a bank die of
111.888 x 94.500 um (10,573 um2, core 10,125.9 um2) and a top die of
301.644 x 452.520 um (136,500 um2), derived in the specification, section RTL
freeze. The layouts of runs R5 and T3 still use the earlier outline.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 941 ps, slack >= 0 | bank +4.9 ps; top +3.2 ps (T5), **-39.9 ps** in T3 on `scan_in[45]` in functional mode; flat timing (on T3) **-501.2 ps** on the same scan inputs into banks 0 to 2, +2.2 ps at the top's own registers, +11.7 ps in banks 3 to 7 | R6, T5, T3, V3 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank +1.9 ps; top +1.9 ps (T5), +0.2 ps (T3); flat timing +0.2 ps in functional mode, **-14.3 ps** in shift mode at a `ring_clk` flop's scan enable | R6, T5, T3, V3 |
| Sustained rate | 16 bytes per cycle | 16.0 (`bench_bytes_per_cycle`) | testbench workload run |
| Anchor-to-result latency, no conflicts | at most 11, equal for every bank, in netlist simulation | 10 cycles for every bank on both routed netlists; 24 same-cycle pairs | V3 |
| Utilization of a partition | 56% | **62.3%** in the routed bank that the top uses; 55.1% in the bank on the freeze outline | R5, R7 |
| Outline | about 1.5:1 | 298.40 x 447.66 um (1.50), channels between partitions 5.4 um | T3 |
| Bank bucket channel | 20 um | 20.000 um | floorplan check |
| Scan | at most 350 flops a chain, chains per partition | 158 chains shift on both routed levels, the longest 307 flops | V3 |
| SLVT share | at most 35% of cells | 0.0% (19 of 220,547 cells) | V3 |
| Routing layers | bank M6, top M7, M8 and M9 power | bank routed on M2 to M6, 0 markers; top M2 to M7, 0 markers after 13 passes | R5, T3 |
| Static IR drop | 1% bank, 2% top | bank 0.77% (5.4 mV), 0.47% on the freeze outline; top **8.62%** on VDD and **8.46%** on VSS with one source point a bump, **5.33%** and **5.14%** with the pads as sources (37.3 mV, at bank 2's node) | R6, R7, T3, I1 |
| Power | | bank 23.7 mW, top 202.1 mW with its eight banks (an *estimate*: the SRAMs have a typical view only) | R6, T3 |
| Clock | skew at port registers within the bank's limit | bank insertion 285 ps at SS, port skew 25.0 ps; top `clk` insertion 573.1 ps mean at SS, port registers within -24.5 and +24.7 ps of the mean | R5, T3 |
| Cells | about 186,000 (21,000 a bank, 18,000 top) | 239,407: 21,831 a routed bank, 64,759 at the routed top | R5, T3 |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 86.7%, 100%; bank 100% and 95% with the bank testbench, 96.7% and 95% with the top-level bench alone | testbench, R6 |
| Coverage | 90% of lines and branches | top 99.8%, 99.4%; bank 100%, 99.5% | testbench, R6 |
| Port budgets in the placed contexts | the budgets of the port budget document | **14 figures miss** on the top at global route, **22** on the routed top | B1, V3 |

What is closed: the specification and interface, the reference model, two
protocol models, the full RTL, the self-checking testbenches of the top and
the bank, constraints for both modes at both levels, synthesis, the bank from
floorplan to GDS with its views and its whole sign-off run, which passes, and
the top from floorplan to GDS, routed without a marker, with its whole
sign-off run. The latency, four-state, scan shift and SLVT checks pass on both
routed netlists.

What is open: the top's sign-off misses (setup on one scan input path, the static IR drop, three data pins and three `ring_clk` pins over their slew limits), flat timing with
extracted parasitics (the same scan inputs, and shift-mode hold at one scan
enable), the port budgets, the bank's utilization (62.3% against 56% in the
bank that the top uses; the freeze outline of run R7 is not yet in the flow,
since the floorplan check's placement floor has to follow it), the supply grid
(run I1's trials), and the top's route on the head's flow (run T5). Each stands in
`signoff/pending` or in the records under `runs/`.

## Layout

| Level | Picture | Record |
|---|---|---|
| `dde_bank`, routed (R5) | ![bank](runs/img/dde_bank_routed.png) | `runs/r2_bank_final.rst` |
| `dde_top`, routed (T5) | ![top](runs/img/dde_top_routed.png) | `runs/t5_top_route.rst` |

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
