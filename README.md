# Kiskadee-NCS: neighbor-cell search and measurement engine

`ncs_top` is the neighbor-cell search and measurement engine of an LTE-M modem. It searches the 1.92 Msps baseband stream for the three PSS roots, detects the cell identity of each candidate from its SSS with a 24-lane correlator array, measures RSRP, RSSI and RSRQ on the CRS, and reports on a 64-bit valid/ready stream with an interrupt. It is one flat block in ASAP7 at 1.064 GHz (940 ps) with eleven SRAMs, full scan in 16 chains, and up to three levels of clock gating for a low idle power: two levels in the RTL, and one gate from synthesis for every register group with a shared enable.

![Routed layout](runs/ncs_routed.png)

The block is **not signed off**. The whole sign-off has run on the routed layout, and what it and the project's own checks miss is listed in `signoff/pending` and below. RTL freeze is declared at commit `796d08d` (see `doc/plan.rst`), and the one RTL change since then has the power report that asked for it.

## Targets and results

Figures come from the runs named in the last column but one; `runs/README.rst` has the table of layout runs and `runs/signoff.csv` the recorded sign-off figures. The last column names the figure that `make signoff` compares.

| Target | Limit | Result | Run | Figure |
|---|---|---|---|---|
| Setup slack at SS, both modes, with OCV | >= 0 | +7.5 ps | sign-off on r10 | `setup_slack_ns` |
| Hold slack at FF, both modes | >= 0 | +4.3 ps | sign-off on r10 | `hold_slack_ns` |
| Clock insertion delay at SS, every register and SRAM | 350 ps | 302.6 ps | `scripts/clock_insertion.tcl` on r10 | `clock_insertion_ps` |
| Clock skew at SS | 80 ps | 29.2 ps | `scripts/clock_insertion.tcl` on r10 | `clock_skew_ps` |
| Static IR drop at full load (3% at 1.25 x full load) | 2.4% | 2.11 % (VDD), 1.74 % (VSS) | sign-off on r10 | `ir_drop_pct` |
| Idle standard-cell power, share of full load | 15% | 8.2 % (0.84 of 10.20 mW) | `scripts/power_share.py` on r10 | `idle_power_pct` |
| Measure standard-cell power, share of full load | 45% | 79.4 % (8.10 of 10.20 mW), missed | `scripts/power_share.py` on r10 | `measure_power_pct` |
| SLVT share of cells | 35% | 3.9 % | `scripts/vt_share.py` on the r10 final netlist | `slvt_cell_pct` |
| Flops behind clock gates | at least 90% | 99.9 % | `scripts/gated_flops.py` on r10 | `gated_flop_pct` |
| Utilization at RTL freeze (cells, taps, SRAMs over the core) | 54% | 54 % at freeze; the r10 netlist fills 52.4% of the frozen core, 57% after repair and the tree | flow outline, r10 | |
| Outline | 3:2, height to width | core 165.89 x 248.94 um, die 168.05 x 251.10 um | r10 | |
| Synthesized cells | nearest 48,000 by `LANES` (24 to 48) | 58,780 at 24 lanes, the smallest lane count that the scan chains allow | sign-off on r10 | `synth_cells` |
| SSS symbol time, full load | ceil(1008 / LANES) x 64 = 2,688 at 24 lanes | 2,688 cycles | bench `full_load` | `bench_sss_symbol_cycles` |
| Router violations, DRC, LVS | none | none, pass, pass | sign-off on r10 | |
| Gate-level bench runs, synthesized and final netlist, four starts | all pass | 88 of 88 | sign-off on r10 | |

## Open items

- The standard-cell power of `measure` is 79.4% of `full_load` against 45% (r10). The FFT transforms the CRS symbols back to back in the measure window, while at full load it is busy 58% of the time and the 24 lanes draw only a third of the power. Three attempts missed it (`runs/r10_power.rst`), and the item stays in `signoff/pending`.
- The locked goal on `bench_sss_symbol_cycles` is 2,048, the figure for 32 lanes. At 24 lanes the design gives 2,688, which is the plan's own throughput rule. At 32 lanes the 15 core scan chains would hold 1,044 flops each against the limit of 1,000 (`runs/r09_lanes32.rst`).
- The bench runs take about 125 s together against the aim of 40 s; `search16` alone needs 153,600 samples.
- The SRAMs have typical timing views only, so every path through them and the SRAM power are estimates.
- The winning lag of a PSS position comes from the last half-frame alone (`doc/plan.rst`, known weaknesses).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ncs_top` |
| `macros/` | behavioural models of the SRAM macros for simulation |
| `model/` | bit-exact Python reference model and the test-case generator |
| `tb/` | self-checking top-level testbench and the clock-gate model for simulation |
| `tests/` | generated test cases, unit tests, model tests, tests of the project's own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, checks |
| `runs/` | table and records of the layout runs, and the recorded sign-off figures |

## Use

The test command is `make ci`. It runs the model tests, the sign-off command's lock, design, bench, coverage and mutant checks, synthesis through placement with the placement, floorplan and scan checks, the equivalence check of the placed netlist against the RTL, and the early sign-off on the placed layout. The bench checks run beside the flow, and after placement beside the layout checks and the early sign-off, with 15 threads at most in all (`CI_BENCH_JOBS`, `CI_LAYOUT_THREADS` and `CI_EARLY_JOBS` set the shares). Each lane's output is printed when the lane ends, and the target fails if any stage failed. `make unit-tests` runs the unit benches. `make final` builds the routed layout and GDS, and `make signoff` rebuilds the level to GDS, runs the whole sign-off and the project's own checks, and compares their figures with the table above.

The sign-off command `signoff` is a tool that the project needs on the machine, along with the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator and Python 3 with NumPy.
