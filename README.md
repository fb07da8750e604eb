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

![The top level, routed (run W2)](runs/img/dde_top_routed.png)

## Status

**Release 1.0 is not signed off.** Run W2 (`runs/w2_whole_run.rst`) built the
top from its floorplan to GDS at commit `35216cd` (placement to global route
at `bd7e5f6`, whose inputs to those stages `35216cd` keeps), in a clone of
main under /var/cache, with the bank of the whole run W1 (commit `13be637`),
whose stage inputs are unchanged. Then it ran sign-off on both levels, the
netlist checks and the floorplan check. Its top took two sessions. Every
figure below comes from W2 unless its row names another run.

- **The bank is signed off**: `SIGNOFF PASS dde_bank` (28 checks, lock
  compared, `--record`) in W1 and W2, and `signoff run --release` passes on
  the same databases (29 checks, run again in W2 at commit `35216cd`). Its
  routed utilization, 54.5%, lies under the specification's 55.0% to 57.0%
  (`bank_utilization`).
- **The top fails one sign-off check**: `SIGNOFF FAIL dde_top`, 28 passed,
  `clocks` failed on clock slew at TT, 15 register clock pins over 60 ps
  (83.6 ps at most). They are port registers on five leaf nets whose driver
  stands 40 to 90 um away. The row `dde_top:clocks:slew/*/TT` in
  `signoff/pending` names the failure, so the next sign-off run of this
  database ends OPEN, not PASS. Every other check passes:
  electrical (the tie fix), DRC, LVS, routing, IR drop and the die goal.
- Detailed route of the top ended with 0 markers after its 15 passes (W1:
  41), since the placement now places fenced cells by rank. The ECO on the
  extracted wires was small: 2 threshold-voltage swaps for setup (from
  -13.1 ps to +5.3), 12 clock buffer swaps for port skew and 8 for hold.
- The netlist checks: latency, four-state, scan shift and SLVT share pass.
  Flat timing passes in functional mode (setup +5.8 ps, hold +3.8 ps; V4
  read -151.0 ps) and in shift setup, and misses shift hold by 2.8 ps at the
  ring reset synchronizer's scan enable pin (`flat_timing`). Every port
  budget is met for setup, and 12 hold figures on bank outputs miss by 4.5
  to 24.8 ps (`port_budgets`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 941 ps, slack >= 0 | bank **+9.9 ps**, top **+5.3 ps** at sign-off; flat timing across both levels +5.8 ps in all eight contexts | W1, W2 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank **+5.9 ps**, top **+5.6 ps** at sign-off; flat timing +3.8 ps in functional mode, **-2.8 ps** in shift mode at `u_ring_reset_sync.capture_reg/SE` (`flat_timing`) | W1, W2 |
| Sustained rate | 16 bytes per cycle | 16.0 (`bench_bytes_per_cycle`) | testbench workload run |
| Anchor-to-result latency, no conflicts | at most 11, equal for every bank, in netlist simulation | 10 cycles for every bank on the routed netlists | W2 |
| Utilization of a partition | 56%, routed bank within 55.0% to 57.0% | **54.5%** in the routed bank, a miss (`bank_utilization`) | W1, W2 |
| Outline | about 1.5:1, at most 136,321 um2 (top) and 10,574 um2 (bank) | 301.43 x 452.25 um (1.50), 136,320 um2; bank 10,573 um2; channels between partitions 5.4 um | W1, W2 |
| Bank bucket channel | 20 um | 20.000 um | floorplan check, W2 |
| Scan | at most 350 flops a chain, chains per partition | 158 top chains (at most 307 flops) and 15 bank chains (at most 304); shift simulated through every chain of the routed netlists | W2 |
| SLVT share | at most 35% of cells | 0.0% | W2 |
| Routing layers | bank M6, top M7, M8 and M9 power | bank M2 to M6, top M2 to M7, 0 router markers at both; sign-off's routing, DRC and LVS checks pass at both | W1, W2 |
| Static IR drop | 1% bank, 2% top | bank 0.47% VDD, 0.45% VSS (W1); top 1.17% VDD, 1.34% VSS (T7: 1.70 and 1.99%) | W1, W2 |
| Power | | bank 23.6 mW; top 201.8 mW with its eight banks; both an *estimate*, since the SRAMs have a typical view only | W1, W2 |
| Clock | slew at most 60 ps at TT; port registers within 5% of the period of the mean | bank: clock slew 30.9 ps at TT, port skew 36.9 ps (W1); top: **83.6 ps of clock slew** at TT on 15 pins (`dde_top:clocks:slew/*/TT`), `clk` port skew 37.3 ps against 47.05, mean insertion 610.4 ps at SS | W1, W2 |
| Cells | about 186,000 (21,000 a bank, 18,000 top) | 21,208 a routed bank; 66,169 at the routed top; 235,833 in all | W1, W2 |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 86.7%, 100%; bank 100% and 95% with the bank testbench, 96.7% and 95% with the top-level bench alone (`--release`) | testbench, W1, W2 |
| Coverage | 90% of lines and branches | top 99.8%, 99.4%; bank 100%, 99.5% | testbench, W1 |
| Port budgets in the placed contexts | the budgets of the port budget document | every setup figure met; **12 hold figures miss** on `rsp_*` and `req_free` out of the banks, -4.5 to -24.8 ps (`port_budgets`, `doc/budget_figures.rst`) | W2 |

What is closed: the specification and interface, the reference model, two
protocol models, the full RTL, the self-checking testbenches of the top and
the bank, constraints for both modes at both levels, synthesis, the bank on
the freeze outline from RTL to GDS and its views, signed off with `--record`
and with `--release`, and the top on the freeze outline from RTL to a routed
GDS with no router marker, which passes every sign-off check but one. The
functional flat timing miss of V4 and every port setup budget miss are
closed, and the top's IR drop is 1.34% against 2% (T7: 1.99%).

What is open, each in `signoff/pending`:

- `dde_top:clocks:slew/*/TT`: 15 register clock pins of the top over 60 ps
  at TT. The cause is a fault of the clock stage's leaf buffers, which
  judged each register on an estimate that the previous buffer had made
  stale; commit `2fbd73d` mends it, and run W3 builds the top again from
  its clock tree stage with it (`runs/w2_whole_run.rst`, section Why the
  clock slew missed).
- `flat_timing`: shift-mode hold -2.8 ps on a path from `scan_en`.
- `port_budgets`: 12 hold figures on bank outputs.
- `bank_utilization`: 54.5% against 55.0% to 57.0% on the frozen outline.
- `top_pair3_edge`: the top's floorplan check puts pair 3's banks 18 nm
  above the core's north edge, against 5 nm allowed.
- Release 1.0, which waits for a top that passes sign-off.

## Layout

| Level | Picture | Record |
|---|---|---|
| `dde_bank`, routed (W1) | ![bank](runs/img/dde_bank_routed.png) | `runs/w1_whole_run.rst` |
| `dde_top`, routed (W2) | ![top](runs/img/dde_top_routed.png) | `runs/w2_whole_run.rst` |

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
