# Kiskadee-NCS: neighbor-cell search and measurement engine

`ncs_top` is the neighbor-cell search and measurement engine of an LTE-M modem. It searches the 1.92 Msps baseband stream for the three PSS roots, detects the cell identity of each candidate from its SSS with a 24-lane correlator array, measures RSRP, RSSI and RSRQ on the CRS, and reports on a 64-bit valid/ready stream with an interrupt. It is one flat block in ASAP7 at 1.064 GHz (940 ps) with eleven SRAMs, full scan in 16 chains, and two levels of clock gating for a low idle power.

![Routed layout](runs/ncs_routed.png)

The block is **not signed off**. The whole sign-off has run on the routed layout, and what it and the project's own checks miss is listed in `signoff/pending` and below. RTL freeze is declared at commit `796d08d` (see `doc/plan.rst`).

## Targets and results

Figures come from the runs named in the last column but one; `runs/README.rst` has the table of layout runs and `runs/signoff.csv` the recorded sign-off figures. The last column names the figure that `make signoff` compares.

| Target | Limit | Result | Run | Figure |
|---|---|---|---|---|
| Setup slack at SS, both modes, with OCV | >= 0 | +16.4 ps | sign-off on r08 | `setup_slack_ns` |
| Hold slack at FF, both modes | >= 0 | +8.7 ps | sign-off on r08 | `hold_slack_ns` |
| Clock insertion delay at SS, every register and SRAM | 350 ps | 294.4 ps | `scripts/clock_insertion.tcl` on r08 | `clock_insertion_ps` |
| Clock skew at SS | 80 ps | 29.5 ps | `scripts/clock_insertion.tcl` on r08 | `clock_skew_ps` |
| Static IR drop at full load (3% at 1.25 x full load) | 2.4% | 2.10 % (VDD), 1.77 % (VSS) | sign-off on r08 | `ir_drop_pct` |
| Idle standard-cell power, share of full load | 15% | 26.0 %, missed | `scripts/power_share.py` on r06 | `idle_power_pct` |
| Measure standard-cell power, share of full load | 45% | 84.6 %, missed | `scripts/power_share.py` on r06 | `measure_power_pct` |
| SLVT share of cells | 35% | 7.3 % | `scripts/vt_share.py` on r08 | `slvt_cell_pct` |
| Flops behind clock gates | at least 90% | 99.9 % | `scripts/gated_flops.py` on r08 | `gated_flop_pct` |
| Utilization at RTL freeze (cells, taps, SRAMs over the core) | 54% | 54 % (58.7% after repair and the tree) | flow outline, r08 | |
| Outline | 3:2, height to width | core 165.89 x 248.94 um, die 168.05 x 251.10 um | r08 | |
| Synthesized cells | nearest 48,000 by `LANES` (24 to 48) | 65,473 at 24 lanes, the smallest allowed | sign-off on r08 | `synth_cells` |
| SSS symbol time, full load | ceil(1008 / LANES) x 64 = 2,688 at 24 lanes | 2,688 cycles | bench `full_load` | `bench_sss_symbol_cycles` |
| Router violations, DRC, LVS | none | none, pass, pass | sign-off on r08 | |

## Open items

- The locked goal on `bench_sss_symbol_cycles` is 2,048, the figure for 32 lanes. At the 24 lanes that the cell count calls for the design gives 2,688, which is the plan's own throughput rule for 24 lanes.
- The gate-level bench runs of sign-off (`gatesim`) have not been run: 11 runs from four starts on two netlists would take several hours at the gate-level simulation speed seen here.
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

The test command is `make ci`. It runs the model tests, the sign-off command's lock, design, bench, coverage and mutant checks, synthesis through placement with the placement, floorplan and scan checks, the equivalence check of the placed netlist against the RTL, and the early sign-off on the placed layout. `make unit-tests` runs the unit benches. `make final` builds the routed layout and GDS, and `make signoff` rebuilds the level to GDS, runs the whole sign-off and the project's own checks, and compares their figures with the table above.

The sign-off command `signoff` is a tool that the project needs on the machine, along with the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator and Python 3 with NumPy.
