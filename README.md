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

![The top level, routed (run W3)](runs/img/dde_top_routed.png)

## Status

**Release 1.0 is not signed off, and both levels now pass sign-off.** Run W3
(`runs/w3_top_clock_leaves.rst`) built the top again from its clock tree
stage to GDS at commit `2fbd73d`, in a clone of main under /var/cache, from
the placement of run W2 (`runs/w2_whole_run.rst`) and the bank of the whole
run W1 (commit `13be637`), whose stage inputs are unchanged. Then it ran
sign-off of the top, the netlist checks and the floorplan check. Every figure
below comes from W3 unless its row names another run. W3 is not the whole
run from an empty build that the release needs.

- **The bank is signed off**: `SIGNOFF PASS dde_bank` (28 checks, lock
  compared, `--record`) in W1 and W2, and `signoff run --release` passes on
  the same databases (29 checks, run again in W2 at commit `35216cd`). Its
  routed utilization, 54.5%, lies under the specification's 55.0% to 57.0%
  (`bank_utilization`).
- **The top is signed off**: `SIGNOFF PASS dde_top`, 28 checks passed, with
  `--record` (28 min 42 s on 14 cores). The clock slew of W2 (83.6 ps at TT
  on 15 port registers) is gone: 43.2 ps at most against 60, since the clock
  stage of `2fbd73d` judges every register before it adds a leaf buffer.
  Setup +2.2 ps at SS (W2: +5.3), hold +5.5 ps at FF. The `lock` check had
  no copy of the locked limits beside that clone and compared nothing; CI
  compares them.
- Detailed route of the top ended with 0 markers after 13 passes (2 h 50
  min at 14 threads). The ECO on the extracted wires: 2 threshold-voltage
  swaps for setup (from -9.1 ps to +2.0), 11 clock buffer swaps for port
  skew and 7 for hold.
- The netlist checks: latency, four-state, scan shift and SLVT share pass.
  Flat timing passes in functional mode (setup +13.3 ps, hold +4.6 ps) and
  in shift setup, and misses shift hold by 0.02 ps at the ring reset
  synchronizer's scan enable pin (`flat_timing`). Every port budget is met
  for setup, and 13 hold figures on bank outputs miss by 4.5 to 31.3 ps
  (`port_budgets`).
- Commit `2ddfc1a` aims the top's flow at both misses (`top_hold_targets`
  in `flow/common.tcl`): each bank output's earliest arc at its hold budget,
  and `scan_en` timed on `ring_clk`. Run with it on W3's tree, the clock
  tree and global route stages left no endpoint under 0 ps with the
  targets, at the same setup (*Clock structure*, section Timing repair
  after the tree); a top routed with it is still to come. Commit `a3da160`
  raises the top's setup target at global route from 45 to 60 ps, since
  the extracted wires read 42 to 44 ps worse there in W2 and W3.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 941 ps, slack >= 0 | bank **+9.9 ps**, top **+2.2 ps** at sign-off; flat timing across both levels +13.3 ps in all eight contexts | W1, W3 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank **+5.9 ps**, top **+5.5 ps** at sign-off; flat timing +4.6 ps in functional mode, **-0.02 ps** in shift mode at `u_ring_reset_sync.capture_reg/SE` (`flat_timing`) | W1, W3 |
| Sustained rate | 16 bytes per cycle | 16.0 (`bench_bytes_per_cycle`) | testbench workload run |
| Anchor-to-result latency, no conflicts | at most 11, equal for every bank, in netlist simulation | 10 cycles for every bank on the routed netlists | W3 |
| Utilization of a partition | 56%, routed bank within 55.0% to 57.0% | **54.5%** in the routed bank, a miss (`bank_utilization`) | W1, floorplan check of W3 |
| Outline | about 1.5:1, at most 136,321 um2 (top) and 10,574 um2 (bank) | 301.43 x 452.25 um (1.50), 136,320 um2; bank 10,573 um2; channels between partitions 5.39 to 5.44 um | W1, W3 |
| Bank bucket channel | 20 um | 20.000 um | floorplan check, W3 |
| Scan | at most 350 flops a chain, chains per partition | 158 top chains (at most 307 flops) and 15 bank chains (at most 304); shift simulated through every chain of the routed netlists | W3 |
| SLVT share | at most 35% of cells | 0.0% | W3 |
| Routing layers | bank M6, top M7, M8 and M9 power | bank M2 to M6, top M2 to M7, 0 router markers at both; sign-off's routing, DRC and LVS checks pass at both | W1, W3 |
| Static IR drop | 1% bank, 2% top | bank 0.47% VDD, 0.45% VSS (W1); top 1.17% VDD, 1.34% VSS (T7: 1.70 and 1.99%) | W1, W3 |
| Power | | bank 23.6 mW; top 201.8 mW with its eight banks; both an *estimate*, since the SRAMs have a typical view only | W1, W3 |
| Clock | slew at most 60 ps at TT; port registers within 5% of the period of the mean | bank: clock slew 30.9 ps at TT, port skew 36.9 ps (W1); top: clock slew 43.2 ps at TT (W2: 83.6 ps on 15 pins), `clk` port skew 38.4 ps against 47.05, mean insertion 610.6 ps at SS | W1, W3 |
| Cells | about 186,000 (21,000 a bank, 18,000 top) | 21,208 a routed bank; 66,201 at the routed top; 235,865 in all | W1, W3 |
| Testbench mutants | 85% of 30, 70% of 20 in control | top 86.7%, 100%; bank 100% and 95% with the bank testbench, 96.7% and 95% with the top-level bench alone (`--release`) | testbench, W1, W2 |
| Coverage | 90% of lines and branches | top 99.8%, 99.4%; bank 100%, 99.5% | testbench, W1 |
| Port budgets in the placed contexts | the budgets of the port budget document | every setup figure met; **13 hold figures miss** on `rsp_*` and `req_free` out of the banks, -4.5 to -31.3 ps (`port_budgets`, `doc/budget_figures.rst`) | W3 |

What is closed: the specification and interface, the reference model, two
protocol models, the full RTL, the self-checking testbenches of the top and
the bank, constraints for both modes at both levels, synthesis, the bank on
the freeze outline from RTL to GDS and its views, signed off with `--record`
and with `--release`, and the top on the freeze outline from RTL to a routed
GDS with no router marker, signed off with `--record` (W3). The clock slew
miss of W2, the functional flat timing miss of V4 and every port setup
budget miss are closed, and the top's IR drop is 1.34% against 2% (T7:
1.99%). The floorplan check holds pair 3's top edge within one M4 track
pitch of the core's top, since the banks stand on the top's M4 tracks (18 nm
above it in W2 and W3), and passes.

What is open, each in `signoff/pending` where it is a miss:

- `flat_timing`: shift-mode hold -0.02 ps on a path from `scan_en` (W3).
- `port_budgets`: 13 hold figures on bank outputs (W3).
- Both wait for a top routed with `top_hold_targets` (commit `2ddfc1a`).
- `bank_utilization`: 54.5% against 55.0% to 57.0% on the frozen outline.
- The whole `make signoff` from an empty build at one commit, and release
  1.0 from it (`--release` at both levels, the hand-off views from its
  databases). The top's setup margin is +2.2 ps in W3, below W2's +5.3 ps.

## Layout

| Level | Picture | Record |
|---|---|---|
| `dde_bank`, routed (W1) | ![bank](runs/img/dde_bank_routed.png) | `runs/w1_whole_run.rst` |
| `dde_top`, routed (W3) | ![top](runs/img/dde_top_routed.png) | `runs/w3_top_clock_leaves.rst` |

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
