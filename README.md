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

![The top level, routed (run W4)](runs/img/dde_top_routed.png)

## Status

**Release 1.0: both levels are signed off in one whole run from an empty
build, W4, and pass `signoff run --release`. Two project items are open and
not signed off: one port budget figure and the routed bank's utilization.** Run W4 (`runs/w4_whole_run.rst`) is `make
signoff` in a clean clone with an empty `build/`, in two sessions with the
build kept between them. It began at commit `a3da160`; the top's marker
repair and ECO were mended on the way (`b90fc4b`, `2c1ecfe`, `d12155f`,
`93dd74e`), and at `93dd74e` every stage of both levels is up to date by the
content of its inputs. Both sign-off runs ran there. Every figure below
comes from W4 unless its row names another run. `make signoff` ended with both sign-off runs passing and two listed misses
in the netlist and floorplan checks (below).

- **The bank is signed off**: `SIGNOFF PASS dde_bank`, 28 checks, lock
  compared, `--record`. Its placement, clock tree, routed and final
  databases are byte-identical to those of run W1. Its routed utilization,
  54.5%, lies under the specification's 55.0% to 57.0% (`bank_utilization`).
- **The top is signed off**: `SIGNOFF PASS dde_top`, 29 checks, lock
  compared, `--record` (36 min on 14 cores). Setup **+24.9 ps** at SS (W3:
  +2.2), hold **+1.3 ps** at FF (W3: +5.5), clock slew 43.9 ps at TT, `clk`
  port skew 37.4 ps against 47.05, IR drop 1.17% and 1.34% against 2%.
- The top's detailed route left two markers after 15 passes, both on M3
  between a signal wire and a VSS via stack of the grid. The marker repair
  of `b90fc4b` takes such a stack off and checks the window with the
  router's own check, before and after: 0 markers, in 29 s, where routing
  the nets again had cost the whole die's passes and stopped on DRT-1231.
- The ECO read setup +32.9 ps on the extracted wires (W3: -9.1 ps), since
  global route now repairs setup to 60 ps (`a3da160`), so it needed no setup
  swap. Its hold swaps in `a3da160` took clock buffers up to the tree's root
  (596 swaps, hold -41.7 ps, found and stopped in this run); from `93dd74e`
  they take data-path cells only. None qualified, so hold stays at +1.3 ps:
  the worst hold path, into `u_front.u_rabin.term_1[343]_reg`, holds two RVT
  XOR cells, which no swap can slow, and its global-route estimate read
  10.6 ps better than sign-off (W5, `runs/w5_release_rebuild.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 941 ps, slack >= 0 | bank **+9.9 ps**, top **+24.9 ps** at sign-off | W4 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank **+5.9 ps**, top **+1.3 ps** at sign-off (both modes) | W4 |
| Flat timing across both levels, eight contexts | slack >= 0, both modes | pass: functional setup +18.0 ps and hold +1.3 ps, shift setup +146.1 ps and hold +1.3 ps (W3: shift hold -0.02 ps) | W4 |
| Sustained rate | 16 bytes per cycle | 16.0 (`bench_bytes_per_cycle`) | W4 sign-off, workload run |
| Anchor-to-result latency, no conflicts | at most 11, equal for every bank, in netlist simulation | 10 cycles for every bank on the routed netlists | W4 |
| Utilization of a partition | 56%, routed bank within 55.0% to 57.0% | **54.5%** in the routed bank, a miss (`bank_utilization`) | W4 (`6_final.rpt`) |
| Outline | about 1.5:1, at most 136,321 um2 (top) and 10,574 um2 (bank) | 301.43 x 452.25 um (1.50), 136,320 um2; bank 10,573 um2 (`goals` pass at both) | W4 |
| Bank bucket channel | 20 um | 20.000 um | floorplan check, W4 |
| Scan | at most 350 flops a chain, chains per partition | 158 top chains (at most 307 flops) and 15 bank chains (at most 304); shift simulated through every chain of the routed netlists | W4 |
| SLVT share | at most 35% of cells | 0.0% (4 cells) | W4 |
| Routing layers | bank M6, top M7, M8 and M9 power | bank M2 to M6, top M2 to M7, 0 router markers at both after repair; sign-off's routing, DRC and LVS checks pass at both | W4 |
| Static IR drop | 1% bank, 2% top | bank 0.47% VDD, 0.45% VSS; top 1.17% VDD, 1.34% VSS (T7: 1.70 and 1.99%) | W4 |
| Power | | bank 23.6 mW; top 201.8 mW with its eight banks; both an *estimate*, since the SRAMs have a typical view only | W4 |
| Clock | slew at most 60 ps at TT; port registers within 5% of the period of the mean | bank: clock slew 30.9 ps at TT, port skew 36.9 ps; top: clock slew 43.9 ps at TT, `clk` port skew 37.4 ps against 47.05, mean insertion 611.7 ps at SS | W4 |
| Cells | about 186,000 (21,000 a bank, 18,000 top) | 21,208 a routed bank; 66,527 at the routed top; 236,191 in all | W4 |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 86.7%, 100%; bank 100%, 95% with the bank testbench | W4 sign-off |
| Coverage | 90% of lines and branches | top 99.8%, 99.4%; bank 100%, 99.5% | W4 sign-off |
| Port budgets in the placed contexts | the budgets of the port budget document | every hold figure met, at least +14.3 ps (W3: 13 misses); **one setup figure misses**: functional-mode `scan_out[14]` of bank 0, 478.9 ps against 470 (`port_budgets`, `doc/budget_figures.rst`) | W4 |

What is closed: the specification and interface, the reference model, two
protocol models, the full RTL, the self-checking testbenches of the top and
the bank, constraints for both modes at both levels, synthesis, and both
levels on the freeze outline from RTL to GDS in one whole run from an empty
build, each signed off with `--record` and with `--release` (W4), and the
hand-off views, whose fast models give each output its early arrival at FF,
written from W6's rebuild of the release databases. The
top's setup margin, +24.9 ps, is above the +5.3 ps of run W2, and its IR
drop is 1.34% against 2% (T7: 1.99%). Flat timing now passes in both modes
in all eight contexts, and every port hold budget is met, since the top's
hold repair counts the bank outputs and `scan_en` as the checks do
(`top_hold_targets`, commit `2ddfc1a`).

**Hand-off views.** The hand-off step gives the fast models of both levels
each output transition's early arrival at FF; the top's are taken from flat
timing of both netlists with sign-off's FF extraction of each level
(`flow/handoff/fast_outputs.tcl`), and the check against flat timing stops
when a fast output arc lies after the flat early arrival (*Hand-off views*,
section Top timing model). Run W6 (`runs/w6_release_rebuild.rst`) built
release 1.0 again from an empty build at `1d20a7a`, with W4's stage inputs,
and both levels signed off again: `SIGNOFF PASS dde_bank` (29 checks) and
`SIGNOFF PASS dde_top` (30 checks), each with all 17 figures of its `record`
check equal to W4's. `make handoff` of commit `3729a41` on W6's build, with
the fast outputs taken from flat timing, wrote the views of both levels: the top's fast
outputs pass the check (flat less model -0.0 to +0.0 ps with the SDC, +14.7
to +32.2 ps nominal), and release 1.0's fast model fails the same check at
all 16 sampled outputs (-159.0 to -37.4 ps).

The bank pipeline model (*Protocol models*) writes the SRAM at edge 9 at the
earliest, as the RTL does, so it serves one bucket every seven cycles, and
passes `make model`, built with `-O2 -mcx16`, in 296 s (`dde_bank_pipeline`,
close to the 300 s limit) and 114 s (`dde_protocol`).

What is open, each in `signoff/pending` where it is a miss:

- `port_budgets`: one functional-mode setup figure, bank 0's `scan_out[14]`
  on `ring_clk`, 8.9 ps over its 470 ps budget (W4); its cause is not yet
  traced.
- `bank_utilization`: 54.5% against 55.0% to 57.0% on the frozen outline.
- The top's hold margin, +1.3 ps, is below the +5.7 ps that the closure aims
  to beat.
- The bank's handed-off fast model, read in place of the bank's netlist in
  the top, put two ring-node outputs 7.7 and 11.1 ps after flat timing (W6);
  the cause is not traced. The top's fast model is taken from flat timing and
  does not depend on it.
- The flow's own fast view of the bank, which the top's layout reads, keeps
  the late arrival at its outputs, since a change there reruns the top's
  layout (*Integration of the Celesta-DDE engine*, Known limits).

## Release 1.0

Release 1.0 is the bank and the top of run W4 (`runs/w4_whole_run.rst`,
section Release 1.0), built by `make signoff` from an empty build; its
stages are up to date at commit `93dd74e`. The commits after it change no
RTL, constraint or layout stage: they change documents, records, the project
rows of `signoff/pending`, the scripts of the hand-off views and of the placed
bank's trial views, the protocol models and the testbench cases.

- `signoff run --release` at commit `ec7bf28` on W4's databases: `SIGNOFF
  PASS dde_top` (30 checks, 36 min 49 s) and `SIGNOFF PASS dde_bank` (29
  checks, 19 min 18 s). On W6's rebuild of the same databases, at
  `1d20a7a`: `SIGNOFF PASS dde_top` (30 checks, 62 min on 6 cores) and
  `SIGNOFF PASS dde_bank` (29 checks, 12 min 15 s on 6 cores), each with
  all 17 recorded figures equal to W4's.
- `make handoff` on W4's build wrote the views of both levels under
  `build/handoff/` (*Hand-off views*; *Integration of the Celesta-DDE
  engine*), with the late clock-to-output in the fast models. They are
  replaced by the views that `make handoff` of `3729a41` wrote from W6's
  rebuild of the same databases, whose fast models give the early arrival.
- Closed: both levels signed off, flat timing in both modes in all eight
  contexts, every port hold budget.
- Open, not signed off: `port_budgets` (bank 0's `scan_out[14]` in
  functional mode, 8.9 ps over its 470 ps budget) and `bank_utilization`
  (54.5% against 55.0% to 57.0%), both in `signoff/pending`; and the top's
  hold margin of +1.3 ps.

## Layout

| Level | Picture | Record |
|---|---|---|
| `dde_bank`, routed (W4, the same databases as W1) | ![bank](runs/img/dde_bank_routed.png) | `runs/w4_whole_run.rst` |
| `dde_top`, routed (W4) | ![top](runs/img/dde_top_routed.png) | `runs/w4_whole_run.rst` |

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
| `make handoff` | Gathers the views for chip integration under `build/handoff/` from the routed levels and their sign-off run (*Hand-off views*) |
| `make budget-table BUDGET_RUN=NAME` | Writes `doc/budget_figures.rst`, the port budget figures of the eight contexts, from `make verify-routed`'s results |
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
