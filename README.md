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

![The top level, placed (run T1)](runs/img/dde_top_place.png)

## Status

Figures come from the runs named in each row: R5 (the bank, flow of commit `4fee765`), T1 (the top, flow of commit `51d8829`, against the views of bank run R2), T2 (the top, flow of commit `4fee765` to global route and of `bba300a` in detailed route, stopped), T3 (the top's clock tree and global route, flow of commit `607f6db`) and V2 (netlist checks on both), all on the RTL of commit `009c02b`, the last to change it.
The bank is **signed off** (`SIGNOFF PASS dde_bank`, run R5). The engine is
**not signed off**: no routed top exists yet, so no whole sign-off run of the
top has been made. Run T2 was stopped in detailed routing with 61 router
markers after 14 passes and almost four hours, without a routed database. Run
T3, whose clock tree stage rebuilds the stray repeaters of the top's fences,
passed global route at +5.4 ps and was in detailed routing (at most 15 passes,
commit `ddfa18e`) when these figures were written.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 941 ps, slack >= 0 | bank +4.9 ps routed and extracted; top +5.4 ps (TNS 0) at global route, not yet routed | R5, T3 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank +1.9 ps; top +2.2 ps at global route | R5, T3 |
| Sustained rate | 16 bytes per cycle | 16.0 (`bench_bytes_per_cycle`) | testbench workload run |
| Anchor-to-result latency, no conflicts | at most 11, equal for every bank, in netlist simulation | 10 cycles for every bank in RTL, on the synthesized and placed netlists, and on the routed bank with the top at global route; 24 same-cycle pairs | V1, V2 |
| Utilization of a partition | 56% | **62.3%** in the routed bank (51.5% at placement); the outline for freeze is derived from this | R5 |
| Outline | about 1.5:1 | 298.40 x 447.66 um (1.50), channels between partitions 5.4 um | T1 |
| Bank bucket channel | 20 um | 20.000 um | floorplan check |
| Scan | at most 350 flops a chain, chains per partition | bank 15 chains, longest 304; top 38 chains, longest 307; the `ring_clk` chains on ports 14 and 37 | R5, T1 |
| SLVT share | at most 35% of cells | 0% at both levels | V2 |
| Routing layers | bank M6, top M7, M8 and M9 power | bank routed on M2 to M6, 0 markers; top M2 to M7, 61 markers when its detailed route was stopped | R5, T2 |
| Static IR drop | 1% bank, 2% top | bank 0.77% (5.4 mV); top not run | R5 |
| Power | | bank 23.7 mW, of which 21.6 mW in its SRAMs (an *estimate*: the SRAMs have a typical view only) | R5 |
| Clock | skew at port registers within the bank's limit | bank insertion 285 ps at SS, skew 48.5 ps, port skew 25.0 ps, slew 33.1 ps | R5 |
| Cells | about 186,000 (21,000 a bank, 18,000 top) | 239,407: 21,831 a routed bank, 64,759 top at global route | R5, T3 |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 86.7%, 100%; bank 96.7%, 95% | testbench, R5 |
| Coverage | 90% of lines and branches | top 99.8%, 99.4%; bank 99.5%, 98.9% | testbench, R5 |

What is closed: the specification and interface, the reference model, two
protocol models, the full RTL, the self-checking testbench (twelve sign-off
runs and the chunk-number wrap run, all passing), constraints for both modes
at both levels, synthesis, and the bank from floorplan to GDS, its views for
the top and its whole sign-off run, which passes. The flow's ECO stage
repairs the extracted bank by threshold-voltage swaps without new wires.

What is open: the top's detailed route (runs T2 and T3, above), the top's GDS
and whole sign-off run, flat timing with extracted parasitics, the netlist
runs on a routed top, the top's IR drop, the bank's utilization (62.3% against
56%), and RTL freeze, which waits for the top's full pass. Each stands in
`signoff/pending` or in the records under `runs/`.

## Layout

| Level | Picture | Record |
|---|---|---|
| `dde_bank`, routed (R5) | ![bank](runs/img/dde_bank_routed.png) | `runs/r2_bank_final.rst` |
| `dde_top`, placed (T1) | ![top](runs/img/dde_top_place.png) | `runs/t1_top_route.rst` |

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
| `make verify` | Netlist latency, scan shift, four-state, flat timing and SLVT scripts |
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
