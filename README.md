# Kiskadee-NCS: neighbor-cell search and measurement engine

`ncs_top` is the neighbor-cell search and measurement engine of an LTE-M modem. It searches the 1.92 Msps baseband stream for the three PSS roots, detects the cell identity of each candidate from its SSS with a 24-lane correlator array, measures RSRP, RSSI and RSRQ on the CRS, and reports on a 64-bit valid/ready stream with an interrupt. It is one flat block in ASAP7 at 1.064 GHz (940 ps) with eleven SRAMs, full scan in 16 chains, and up to three levels of clock gating: two levels in the RTL, and one gate from synthesis for every register group with a shared enable.

![Routed block, cells colored by unit](runs/ncs_units.png)

The picture is drawn from the closing layout r20 by `scripts/picture_units.py` (`make units-picture`). The black frames are the 57 spare cell groups.

## Targets and results

Every figure comes from the run and commit named in its row: the sign-off's slack, electrical, clock, size, power and IR checks and the project's own checks on the closing layout r20 of release 1.2, built from commit `9eeedca`. The release run below rebuilds that layout from a clean checkout and runs the whole sign-off with `--record` (`runs/signoff.csv`), and `make signoff` compares this table with it. `runs/README.rst` has the table of layout runs. The last column names the figure that `make signoff` compares.

| Target | Limit | Result | Run | Commit | Figure |
|---|---|---|---|---|---|
| Setup slack at SS, both modes, with OCV | >= 0 | +12.0 ps | sign-off on r20 | `9eeedca` | `setup_slack_ns` |
| Hold slack at FF, both modes | >= 0 | +7.8 ps | sign-off on r20 | `9eeedca` | `hold_slack_ns` |
| Clock insertion delay at SS, every register and SRAM | 350 ps | 317.7 ps | `scripts/clock_insertion.tcl` on r20 | `9eeedca` | `clock_insertion_ps` |
| Clock skew at SS | 80 ps | 40.8 ps | `scripts/clock_insertion.tcl` on r20 | `9eeedca` | `clock_skew_ps` |
| Static IR drop at full load (3% at 1.25 x full load) | 2.4% | 2.07% (VDD), 1.66% (VSS) | sign-off on r20 | `9eeedca` | `ir_drop_pct` |
| Power at full load, SRAMs included, as the sign-off counts it for IR (estimate) | reported | 61.4 mW, of which 8.67 mW standard cells | sign-off on r20 | `9eeedca` | `power_mw` |
| Power at full load by the specification's SRAM assumption (estimate) | reported | 38.8 mW (8.67 mW standard cells, 10 of 11 SRAMs enabled) | `make workload-reports` on r20 | `9eeedca` | |
| Idle standard-cell power, share of full load | 15% | 9.8% (0.863 of 8.780 mW) | `scripts/power_share.py` on r20 | `9eeedca` | `idle_power_pct` |
| Measure standard-cell power, share of full load | 45% | 42.7% (3.750 of 8.780 mW) | `scripts/power_share.py` on r20 | `9eeedca` | `measure_power_pct` |
| FFT busy over the full-load window | reported | 81.5% | `scripts/power_share.py` on r20 | `9eeedca` | `full_load_fft_busy_pct` |
| SLVT share of cells | 35% | 4.4% | `scripts/vt_share.py` on the r20 final netlist | `9eeedca` | `slvt_cell_pct` |
| Flops behind clock gates | at least 90% | 99.5%, the 57 spare flops counted as ungated | `scripts/gated_flops.py` on r20 | `9eeedca` | `gated_flop_pct` |
| Scan chains that shift a pattern through | 16 | 16 | `scripts/scan_shift.py` on r20 | `9eeedca` | `scan_chains_flushed` |
| Die area, frozen at RTL freeze | 42,197 um2 | 42,197 um2 (168.048 x 251.100 um) | sign-off on r20 | `9eeedca` | `die_area_um2` |
| Utilization at RTL freeze (cells, taps, SRAMs over the core) | 54% | 54% at freeze; the r20 netlist fills 57.5% of the frozen core after repair, the tree and the spares | flow, r20 | `9eeedca` | |
| Synthesized cells | nearest the estimate of 48,000 by `LANES` (24 to 48); corrected estimate about 59,000 at 24 lanes | 58,767 at 24 lanes | sign-off on r20 | `9eeedca` | `synth_cells` |
| SSS symbol time, full load | ceil(1008 / LANES) x 64 = 2,688 at 24 lanes | 2,685 cycles | bench `full_load` | `9eeedca` | `bench_sss_symbol_cycles` |
| Router violations, DRC, LVS | none | none, pass, pass | flow on r20; release run | `9eeedca` | |
| Gate-level bench runs, synthesized and final netlist, four starts | all pass | 24 of 24 items | release run | `9eeedca` | |

Power, window and energy of each workload, beside release 1.1 (the sign-off's power check run on each workload, standard cells only; `make workload-reports`):

| Workload | 1.1 (r18): power, window, energy | 1.2 (r20): power, window, energy |
|---|---|---|
| `measure` | 3.738 mW, 3,287 ns, 181.0 nJ | 3.697 mW, 3,287 ns, 180.8 nJ |
| `full_load` | 8.729 mW, 30,464 ns, 1,871.0 nJ | 8.674 mW, 30,464 ns, 1,869.3 nJ |
| `idle` | 0.831 mW, 10,419 ns, 516.3 nJ | 0.826 mW, 10,419 ns, 516.3 nJ |

The energy is `workload_energy_nj` of the sign-off's power check, SRAMs included. The shares in the table above come from `scripts/power_share.py`, which times the same windows with its own activity mapping.

## Status

The whole sign-off of the closing layout r20, rebuilt from a clean checkout of the release commit, gives SIGNOFF PASS, and the project's own checks pass: `measure` draws 42.7% of the full-load standard-cell power against 45%, and `idle` 9.8% against 15%. Every target of the specification is met.

Changed since 1.1:

- The PSS correlator keeps a lag record for every position and root in unused words of its metric SRAM, the lag of the latest half-frame whose term reaches the mean of the earlier ones, and the peak finder takes it (review case R2-4, `doc/plan.rst`, "Timing of a fading cell"). It adds 375 cells and no flop, and no cycle to any job. The bench case `fade` has a cell faded by 25 dB in the last of four searched half-frames: on 1.1 it is timed 6 samples late, and its RSRP reads 0.43 dB and its SSS metric 1.55 dB below the same cell without the fade; on 1.2 it is timed exactly and reads the same as without the fade. The case fails on the RTL of 1.1 (`doc/checks.rst`).
- Two mutants that survived in 1.1 are caught by new stimulus in `search` and `core_reset`, and sign-off faults plant them (`derotation_always_on`, `context_request_twice`). Five stay listed with the reason no output shows them.
- 57 spare cell groups (NAND2, NOR2, inverters, buffer, AO21, OA21, AO22 as a multiplexer, a flop) sit on a 20.7 um tile grid, inputs tied and outside the scan chains, so that a later fix can be made in metal alone (`doc/integration.rst`, Spare cells).
- The scan stitch keeps every core chain under 1,000 flops however the chain ends fall.
- The integration notes give the data-flow reason for the split placement of the FFT and of the SSS unit, with the nets between the groups.

Open:

- The SRAMs have typical timing views only, so every path through them, the SRAM power and the IR drop are estimates.
- The flow reads hold at the capture SRAM data inputs up to 2.3 ps better than the sign-off (10.8 against 8.4 ps at the worst pin), because the two extract the same layout differently (`runs/r20_release.rst`). Every hold check passes at sign-off.
- The bench runs take about 119 s together, against the sign-off's aim of 40 s, which makes the gate-level runs and mutants slow: `search16` alone needs 6.15 million cycles at the minimum sample spacing (68 s), and `detect` and `fade` 20 and 16 s (`doc/checks.rst`).
- Four mutants survived the release run within the sign-off's bars, and a fifth, the capture SRAM enable stuck at 1, was set aside there by the sign-off's rule for a RAM's idle pins; `doc/checks.rst` gives the reason why no output shows each of the five.

## Releases

Each release is named by its commit. Tags are not relied on, since a checkout may not carry them.

| Release | Commit | Closing layout | Built from | Sign-off |
|---|---|---|---|---|
| 1.2 | `b049495` | r20 | `9eeedca` | `make signoff` from a clean checkout: SIGNOFF PASS, 15 of 15 figures agree (recorded below) |
| 1.1 | `d833f9b` | r18 | `b502dc7` | `make signoff` from a clean checkout: SIGNOFF PASS, 15 of 15 figures agree (`705f443`) |
| 1.0 | `bb9816f` | r13 | `bb9816f` | whole sign-off on r13: SIGNOFF PASS; the project's `measure` share read 56.1% against 45%, so 1.0 missed that target |

Release 1.2 is commit `b049495`. `make signoff SIGNOFF_FLAGS=--record` ran on a clean checkout of it: it rebuilt the layout from the RTL to GDS (the final DEF and netlist are byte for byte those of r20), ran the whole sign-off beside the project's own checks in 128 minutes, recorded its figures in `runs/signoff.csv`, and compared the table above with both. The gate-level runs passed 24 of 24 items, DRC and LVS passed, the faults check caught all three planted faults, and the mutant check caught 28 of 30 and 18 of 20. The last line:

```
make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 15 of 15 figures agree
```

The run records of the closing layouts, with the worst paths of each mode, are `runs/r20_release.rst` (1.2) and `runs/r18_release.rst` (1.1).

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
