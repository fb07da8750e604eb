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

![Placed top level](runs/img/dde_top_place.png)

## Status

Figures are from the runs named in each row, made on the netlists of commit `52cfe0d` (run P5 with the placement flow of the commit after it). The
design is **not signed off**. It is placed at both levels, and the bank is
carried further as the table says. Open items stand in `signoff/pending`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 941 ps, slack >= 0 | bank +23.5 ps, top -10.2 ps (TNS -17.2 ps), both at placement with ideal clocks | P5 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank -10.2 ps, top +11.2 ps before the clock tree (repaired after it) | P5 |
| Sustained rate | 16 bytes per cycle | 16.0 (`bench_bytes_per_cycle`) | testbench, workload run |
| Anchor-to-result latency, no conflicts | at most 11, equal for every bank, in netlist simulation | 10 cycles for every bank in RTL and on the synthesized and placed netlists; not yet on routed netlists | testbench latency run, V1 |
| Utilization of a partition | 56% | 51.6% at placement, with 12% allowed for tree and repair | P5 |
| Outline | about 1.5:1 | 298.40 x 447.66 um (1.50), channels between partitions 5.4 um | P5 |
| Bank bucket channel | 20 um | 20.000 um | C1 floorplan check |
| Scan | at most 350 flops a chain, chains per partition | bank 15 chains, longest 304; top 38 chains, longest 307 | P5 |
| SLVT share | at most 35% of cells | 0% at both levels | P5 |
| Routing layers | bank M6, top M7, M8 and M9 power | bank M2 to M6, top M2 to M7 in global route; floorplan check 20/20 and 19/19 | P5 |
| Static IR drop | 1% bank, 2% top | not yet run | |
| Cells | about 186,000 (21,000 a bank, 18,000 top) | 170,000 synthesized (15,311 a bank, 47,446 top); the planned sizes are corrected in the specification | S1, C1 |
| Testbench mutants | 85% of 30, 70% of 20 in control | 86.7%, 95% | M2 |
| Coverage | 90% of lines and branches | 99.8%, 99.4% | testbench coverage run |

What is closed: the specification and interface, the reference model, two
protocol models, the full RTL, the self-checking testbench (twelve runs, all
passing, 26 of 30 drawn mutants and 19 of 20 control mutants caught, 99.8% of
lines covered), constraints for both modes at both levels, synthesis, the
floorplan, power grid, scan and placement of both levels.

What is open: the clock trees, routing, GDS and hand-off views of
both levels (scripts for the bank's clock tree and routing exist and have been
tried outside the committed flow), every check of a whole `signoff run` at
either level, flat timing with extracted parasitics (8.93 ps short of hold at
FF before any hold repair, run V1), the scan shift run (the scan step leaves a
buffer on every `scan_out` port), the netlist runs on routed netlists, IR drop, and the R7 wrap run.
Each stands in `signoff/pending`. RTL freeze has not been declared.

## Layout

| Level | Placed | Record |
|---|---|---|
| `dde_bank` | ![bank](runs/img/dde_bank_place.png) | `runs/` |
| `dde_top` | ![top](runs/img/dde_top_place.png) | `runs/` |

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
| `make place` | Floorplan, power grid, scan and placement of both levels |
| `make model` | The two Murphi protocol models, outside CI |
| `make verify` | Netlist latency, scan shift, four-state and flat timing scripts |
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
| `runs/index.rst` | The table of runs and a record of each run that decided something |
