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

**Release 1.0 is not signed off.** Run W2 is under way: the top built again
from its floorplan at the head, in a clone of main under /var/cache with
`build/` a link there, beside the bank of run W1, whose stage inputs the head
leaves unchanged (its placement database came out byte-identical under the
head's placement script). The top alone takes more than seven hours to its
sign-off, so W2 spans two sessions (`runs/w2_whole_run.rst`). The table below
gives W2's figures where W2 has measured them, W1's for the bank, and names
the earlier run of every other figure.

- **The bank is signed off**: `SIGNOFF PASS dde_bank` (28 checks, lock
  compared, `--record`) in W1 and again in W2, and `signoff run --release`
  on the same databases passes too (29 checks, W1). Its routed utilization,
  54.5%, lies under the specification's 55.0% to 57.0%, a miss of the
  project's floorplan check, listed in `signoff/pending` as
  `bank_utilization`.
- **The top of W2** has been through placement (setup -20.3 ps with ideal
  clocks), clock tree (+2.8 ps setup, +4.8 ps hold) and global route
  (+30.5 ps setup, +9.6 ps hold, no overflow; W1 -1.0 and +11.0 ps), and
  was in detailed route when these figures were committed: 57 markers after
  10 of its 15 passes (W1: 97). Its marker repair,
  ECO, GDS, sign-off run and the netlist and floorplan checks had not run.
- W1's top left 41 router markers, 37 of them where the link FIFO's fence
  meets the fence of spine pair 3. The cause, read from W1's databases, was
  the placement stage's linear map of each fence's cells, which packed the
  link FIFO into the southern half of its fence at up to 77%, and the global
  placer's buffers, left where the placer had put them before the fenced
  cells moved. The head places fenced cells by rank and removes those
  buffers before design repair (`runs/w1_whole_run.rst`, section Where the
  markers come from); the marker repair stage was mended as well.
- W1's top could not have passed sign-off's electrical check: one tie cell
  drove the constant 1 into every bank's `dsc_data[63]`. The head's
  floorplan gives each load its own tie (trial T11), and W2 is the first top
  built with it (`top_tie_slew` stays open until W2's sign-off).
- The last top that passed sign-off is T7 (commit `6fb329b`,
  `SIGNOFF PASS dde_top`, 29 checks), built and signed off against the bank
  views of R8, which had no input slew limit. The project's own checks on R8
  and T7 (run V4) fail on flat timing (-151.0 ps into a bank's scan input) and
  on 16 port budget figures; the flow has changed since for both (records
  `runs/t8_top_grt_trial.rst`, `runs/t9_top_clock_balance.rst`), and W2 is
  the first run to measure them again.

Figures come from the runs named in each row. W2: the run above; the top's
placement to global route ran at commit `bd7e5f6`, whose inputs to those
stages the head keeps. W1: the bank of the
whole run of commit `13be637`. R8, T6, T7 and V4: the bank on the freeze
outline, the top on it to GDS, T6 through the ECO to its sign-off, and the
project's checks on R8 and T7. All runs use the RTL of commit `009c02b`, the
last to change it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 941 ps, slack >= 0 | bank **+9.9 ps** at sign-off (W1, W2); top: W2 +30.5 ps at global route, its ECO and sign-off not yet run; T7 +5.3 ps at sign-off; flat timing across both levels -151.0 ps on one functional-mode path into a bank's scan input (V4), not yet measured since | W1, W2, T7, V4 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank **+5.9 ps** at sign-off in both modes (W1, W2); top: W2 +9.6 ps at global route; T7 +5.7 ps at sign-off; flat timing +5.7 ps in both modes (V4) | W1, W2, T7, V4 |
| Sustained rate | 16 bytes per cycle | 16.0 (`bench_bytes_per_cycle`) | testbench workload run |
| Anchor-to-result latency, no conflicts | at most 11, equal for every bank, in netlist simulation | 10 cycles for every bank on the netlists of R8 and T7; 24 same-cycle pairs; not yet run on W1 | V4 |
| Utilization of a partition | 56%, routed bank within 55.0% to 57.0% | **54.5%** in the routed bank of W1, a miss (`signoff/pending`: `bank_utilization`); 55.1% in R8 | W1, R8 |
| Outline | about 1.5:1 | 301.43 x 452.25 um (1.50), channels between partitions 5.4 um | T6 floorplan |
| Bank bucket channel | 20 um | 20.000 um | floorplan check |
| Scan | at most 350 flops a chain, chains per partition | 158 top chains (at most 307 flops) and 15 bank chains (at most 304) in W1's chain lists; shift simulated on the netlists of R8 and T7, not yet on W1 | W1, V4 |
| SLVT share | at most 35% of cells | 0.0% (9 of 219,021 cells) on R8 and T7; not yet run on W1 | V4 |
| Routing layers | bank M6, top M7, M8 and M9 power | bank routed on M2 to M6, 0 markers, sign-off's routing, DRC and LVS checks pass (W1); top M2 to M7: W2 in detailed route, no global route overflow; W1 41 markers after 15 passes; T6 0 markers | W1, W2, T6, T7 |
| Static IR drop | 1% bank, 2% top | bank 0.47% VDD (3.31 mV), 0.45% VSS (W1); top 1.70% VDD, 1.99% VSS at sign-off (T7) | W1, T7 |
| Power | | bank 23.6 mW (W1); top 201.7 mW with its eight banks (T7); both an *estimate*, since the SRAMs have a typical view only | W1, T7 |
| Clock | skew at port registers within the bank's limit | bank: latest insertion 299.3 ps at SS, skew 62.5 ps, port skew 36.9 ps, clock slew 30.9 ps at TT (W1); top `clk` 602.2 ps mean at SS, port skew 36.0 ps against 47.05 (T7) | W1, T7 |
| Cells | about 186,000 (21,000 a bank, 18,000 top) | 21,208 a routed bank (W1); 66,169 at the top after W2's global route (W1 67,378); 237,267 in R8 and T7 | W1, W2, R8, T7 |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 86.7%, 100%; bank 100% and 95% with the bank testbench (W1's bank sign-off), 96.7% and 95% with the top-level bench alone | testbench, W1 |
| Coverage | 90% of lines and branches | top 99.8%, 99.4%; bank 100%, 99.5% (W1's bank sign-off) | testbench, W1 |
| Port budgets in the placed contexts | the budgets of the port budget document | **16 figures miss** on R8 and T7 (V4); the top's global route of W2 reads port setup +30.5 ps and port hold +11.4 ps; not yet measured in the eight contexts since | V4, W2 |

What is closed: the specification and interface, the reference model, two
protocol models, the full RTL, the self-checking testbenches of the top and
the bank, constraints for both modes at both levels, synthesis, and the bank
on the freeze outline from RTL to GDS and its views in a whole run from a
clean checkout, signed off with `--record` and with `--release` (W1).

What is open, each in `signoff/pending` or below:

- `bank_utilization`: the routed bank of W1 at 54.5% against 55.0% to 57.0%.
  The outline is the frozen one; the cells after repair came out 1% smaller
  than R8's.
- `top_tie_slew`: mended in the top's floorplan; open until W2's top passes
  sign-off's electrical check.
- `flat_timing` and `port_budgets`: V4's misses on R8 and T7. The flow has
  changed for both since then, and the checks of the routed netlists have
  not run again.
- The rest of W2's top: detailed route, marker repair, ECO, GDS, its
  sign-off run, and the netlist and floorplan checks.
- The hand-off views of the top, its Liberty check against flat timing, and
  release 1.0, which wait for a top that passes sign-off.

## Layout

| Level | Picture | Record |
|---|---|---|
| `dde_bank`, routed (W1) | ![bank](runs/img/dde_bank_routed.png) | `runs/w1_whole_run.rst` |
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
