# Kiskadee-NCS: neighbor-cell search and measurement engine

`ncs_top` is the neighbor-cell search and measurement engine of an LTE-M modem. It searches the 1.92 Msps baseband stream for the three PSS roots, detects the cell identity of each candidate from its SSS with a 24-lane correlator array, measures RSRP, RSSI and RSRQ on the CRS, and reports on a 64-bit valid/ready stream with an interrupt. It is one flat block in ASAP7 at 1.064 GHz (940 ps) with eleven SRAMs, full scan in 16 chains, and up to three levels of clock gating: two levels in the RTL, and one gate from synthesis for every register group with a shared enable.

![Routed block, cells colored by unit](runs/ncs_units.png)

The picture is drawn from the closing layout r13 by `scripts/picture_units.py` (`make units-picture`).

## Targets and results

Every figure comes from the run and commit named in its row: the whole sign-off of r13 (`signoff run --record`, recorded in `runs/signoff.csv`) and the project's own checks on the same layout. `runs/README.rst` has the table of layout runs. The last column names the figure that `make signoff` compares.

| Target | Limit | Result | Run | Commit | Figure |
|---|---|---|---|---|---|
| Setup slack at SS, both modes, with OCV | >= 0 | +14.1 ps | sign-off on r13 | `577b17b` | `setup_slack_ns` |
| Hold slack at FF, both modes | >= 0 | +3.4 ps | sign-off on r13 | `577b17b` | `hold_slack_ns` |
| Clock insertion delay at SS, every register and SRAM | 350 ps | 306.7 ps | `scripts/clock_insertion.tcl` on r13 | `577b17b` | `clock_insertion_ps` |
| Clock skew at SS | 80 ps | 39.4 ps | `scripts/clock_insertion.tcl` on r13 | `577b17b` | `clock_skew_ps` |
| Static IR drop at full load (3% at 1.25 x full load) | 2.4% | 2.08% (VDD), 1.74% (VSS) | sign-off on r13 | `577b17b` | `ir_drop_pct` |
| Power at full load, SRAMs included (estimate) | reported | 65.5 mW, of which 10.0 mW standard cells | sign-off on r13 | `577b17b` | `power_mw` |
| Idle standard-cell power, share of full load | 15% | 8.2% (0.825 of 10.12 mW) | `scripts/power_share.py` on r13 | `577b17b` | `idle_power_pct` |
| Measure standard-cell power, share of full load | 45% | 56.1% (5.68 of 10.12 mW), missed | `scripts/power_share.py` on r13 | `577b17b` | `measure_power_pct` |
| FFT busy over the full-load window | reported | 81.5% | `scripts/power_share.py` on r13 | `577b17b` | `full_load_fft_busy_pct` |
| SLVT share of cells | 35% | 4.2% | `scripts/vt_share.py` on the r13 final netlist | `577b17b` | `slvt_cell_pct` |
| Flops behind clock gates | at least 90% | 99.9% | `scripts/gated_flops.py` on r13 | `577b17b` | `gated_flop_pct` |
| Scan chains that shift a pattern through | 16 | 16 | `scripts/scan_shift.py` on r13 | `577b17b` | `scan_chains_flushed` |
| Die area, frozen at RTL freeze | 42,197 um2 | 42,197 um2 (168.048 x 251.100 um) | sign-off on r13 | `577b17b` | `die_area_um2` |
| Utilization at RTL freeze (cells, taps, SRAMs over the core) | 54% | 54% at freeze; the r13 netlist fills 57.4% of the frozen core after repair and the tree | flow, r13 | `577b17b` | |
| Synthesized cells | nearest the estimate of 48,000 by `LANES` (24 to 48); corrected estimate about 59,000 at 24 lanes | 59,486 at 24 lanes | sign-off on r13 | `577b17b` | `synth_cells` |
| SSS symbol time, full load | ceil(1008 / LANES) x 64 = 2,688 at 24 lanes | 2,685 cycles | bench `full_load` in sign-off on r13 | `577b17b` | `bench_sss_symbol_cycles` |
| Router violations, DRC, LVS | none | none, pass, pass | sign-off on r13 | `577b17b` | |
| Gate-level bench runs, synthesized and final netlist, four starts | all pass | 22 of 22 (11 runs on the synthesized and the final netlist, each from three random starts and from all ones) | sign-off on r13 | `577b17b` | |

The power and IR of each workload are in `runs/r13_workloads.rst`.

## Status

The whole sign-off passes on the closing layout r13 (`SIGNOFF PASS ncs: 28 passed`), so the block is signed off by the sign-off command. One target of the specification that the sign-off command does not measure is missed: the standard-cell power of `measure` is 56.1% of `full_load` against 45%. It is listed in `signoff/pending` and below.

Closed in this release:

- The throughput goal: 2,685 cycles a symbol at 24 lanes against the locked 2,688 (ceil(1008 / 24) x 64).
- The full-load run reaches the specification's full load, with the FFT busy 81.5% of its window and four CRS symbols a cell.
- Setup and hold are non-negative in both modes at every corner on the sign-off's extraction, and static IR, clock insertion and skew, the idle power share, DRC, LVS, scan, equivalence, mutants and the gate-level runs meet their limits.
- CI runs its stages side by side and took 17 to 19 minutes in dry runs, against 33 before (`runs/ci_lanes.rst`).
- Hand-off views from `make views`, power and IR reports of each workload from `make workload-reports`, and the integration notes in `doc/integration.rst`.

Open:

- The standard-cell power of `measure` is 56.1% of `full_load` against 45%. The FFT is busy 87% of the measure window and 81.5% of the full-load window, so it weighs on both sides of the share, and the SSS lanes carry less than half of full-load power where 55% would be needed (`runs/r11_measure_power.rst`).
- Hold at FF has only +3.4 ps of margin, on the capture SRAMs' data inputs.
- The SRAMs have typical timing views only, so every path through them, the SRAM power and the IR drop are estimates.
- The winning lag of a PSS position comes from the last half-frame alone (`doc/plan.rst`, known weaknesses).
- The bench runs take 124 s together in the sign-off, against its aim of 40 s, which makes the gate-level runs and mutants slow; `search16` alone needs 153,600 samples.
- Six mutants survive the bench within the sign-off's bars; they are listed in `doc/checks.rst`.

## Release 1.0

Release 1.0 is commit `bb9816f`. `make signoff SIGNOFF_FLAGS=--record` ran on a clean checkout of it: it rebuilt every level from the RTL to GDS (the final DEF and netlist are byte for byte those of r13), ran the whole sign-off beside the project's own checks in 103 minutes, recorded the same figures as `runs/signoff.csv` holds, and compared the table above. Its last line:

```
make signoff: SIGNOFF PASS ncs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks 5 passed and 1 failed; compare_figures: 15 of 15 figures agree
```

The failed own check is the `measure` power share, listed in `signoff/pending`, so the target exits with an error on it.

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

The test command is `make ci`. It runs the model tests, the sign-off command's lock, design, bench, coverage and mutant checks, synthesis through placement with the placement, floorplan and scan checks, the equivalence check of the placed netlist against the RTL, and the early sign-off on the placed layout. The bench checks run beside the flow, and after placement beside the layout checks and the early sign-off, with 15 threads at most in all (`CI_BENCH_JOBS`, `CI_LAYOUT_THREADS` and `CI_EARLY_JOBS` set the shares). Each lane's output is printed when the lane ends, and the target fails if any stage failed.

| Target | What it does |
|---|---|
| `make unit-tests` | unit benches of every unit |
| `make final` | routed layout, netlist, SPEF and GDS in `build/flow` |
| `make signoff` | rebuilds the level to GDS, runs the whole sign-off beside the project's own checks, and compares their figures with the table above (`SIGNOFF_FLAGS=--record` records the sign-off's figures) |
| `make views` | hand-off views after `make final`, each read back once (`doc/integration.rst`) |
| `make workload-reports` | power and IR drop of `full_load`, `measure` and `idle`, with power by unit and by group |
| `make units-picture` | the picture above, from the final DEF |

The sign-off command `signoff` is a tool that the project needs on the machine, along with the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, KLayout's Python module, Verilator and Python 3 with NumPy.
