# Kiskadee-NCS: neighbor-cell search and measurement engine

`ncs_top` is the neighbor-cell search and measurement engine of an LTE-M modem. It searches the 1.92 Msps baseband stream for the three PSS roots, detects the cell identity of each candidate from its SSS with a 24-lane correlator array, measures RSRP, RSSI and RSRQ on the CRS, and reports on a 64-bit valid/ready stream with an interrupt. It is one flat block in ASAP7 with two speed grades on one layout, 1.064 GHz (940 ps) and 1.2 GHz (833 ps), with eleven SRAMs, full scan in 16 chains, and up to three levels of clock gating: two levels in the RTL, and one gate from synthesis for every register group with a shared enable.

![Routed block, cells colored by unit](runs/ncs_units.png)

The picture is drawn from the closing layout r26 by `scripts/picture_units.py` (`make units-picture`). The black frames are the 57 spare cell groups. Each unit sits by the memories it reads and writes: the PSS correlator by its metric SRAM on the west edge, the FFT around its work memory, the scheduler under its context SRAM, and the SSS metric path under the four metric SRAMs. The SSS lane array and the FFT's radix-8 lanes are the exceptions, placed by the data they take in (`doc/integration.rst`, Unit placement).

## Targets and results

Every figure comes from the run and commit named in its row, on the closing layout r34 of release 1.4, built from commit `019184f` and closed at 833 ps: the sign-off's slack, electrical, clock, size, power and IR checks of each grade (`signoff/ncs.toml` at 1.064 GHz, `signoff/ncs_1g2.toml` at 1.2 GHz) and the project's own checks at each grade. Release 1.3 (r26) read these: setup +98.7 ps and +10.1 ps, hold +5.8 ps, insertion 312.6 ps, skew 39.5 ps, IR 2.06% and 1.66% at 1.064 GHz and 2.18% and 1.76% at 1.2 GHz, `idle` 11.2% and 10.3%, `measure` 44.0% and 43.6%, SLVT 6.0%, 58,710 synthesized cells. `runs/README.rst` has the table of layout runs. The last column names the figure that `make signoff` compares, in each grade's column.

| Target | Limit | 1.064 GHz | 1.2 GHz | Run | Commit | Figure |
|---|---|---|---|---|---|---|
| Setup slack at SS, both modes, with OCV | >= 0 | +116.0 ps | +10.2 ps | sign-off on r34 | `019184f` | `setup_slack_ns` |
| Hold slack at FF, both modes | >= 0 | +7.7 ps | +7.7 ps | sign-off on r34 | `019184f` | `hold_slack_ns` |
| Clock insertion delay at SS, every register and SRAM | 350 ps | 331.9 ps | 331.9 ps | `scripts/clock_insertion.tcl` on r34 | `019184f` | `clock_insertion_ps` |
| Clock skew at SS | 80 ps | 60.4 ps | 60.4 ps | `scripts/clock_insertion.tcl` on r34 | `019184f` | `clock_skew_ps` |
| Static IR drop at full load (3% at 1.25 x full load) | 2.4% | 1.81% (VDD), 1.61% (VSS) | 1.91% (VDD), 1.63% (VSS) | sign-off on r34 | `019184f` | `ir_drop_pct` |
| Power at full load, SRAMs included, as the sign-off counts it for IR (estimate) | reported | 46.6 mW | 48.0 mW | sign-off on r34 | `019184f` | `power_mw` |
| Leakage in the power at full load, as the sign-off counts it | reported | 1.914 mW | 1.914 mW | sign-off on r34 | `019184f` | `leakage_power_mw` |
| Idle standard-cell power, share of full load | 15% | 10.2% (0.862 of 8.460 mW) | 9.3% (0.884 of 9.470 mW) | `scripts/power_share.py` on r34 | `019184f` | `idle_power_pct` |
| Measure standard-cell power, share of full load | 45% | 44.7% (3.780 of 8.460 mW) | 44.4% (4.200 of 9.470 mW) | `scripts/power_share.py` on r34 | `019184f` | `measure_power_pct` |
| FFT busy over the full-load window | reported | 81.5% | 81.5% | `scripts/power_share.py` on r34 | `019184f` | `full_load_fft_busy_pct` |
| SLVT share of cells | 35% | 5.1% | 5.1% | `scripts/vt_share.py` on the r34 final netlist | `019184f` | `slvt_cell_pct` |
| Flops behind clock gates | at least 90% | 99.5%, the 57 spare flops counted as ungated | 99.5% | `scripts/gated_flops.py` on r34 | `019184f` | `gated_flop_pct` |
| Scan chains that shift a pattern through | 16 | 16 | 16 | `scripts/scan_shift.py` on r34 | `019184f` | `scan_chains_flushed` |
| Die area, frozen at RTL freeze | 42,197 um2 | 42,197 um2 (168.048 x 251.100 um) | 42,197 um2 | sign-off on r34 | `019184f` | `die_area_um2` |
| Utilization at RTL freeze (cells, taps, SRAMs over the core) | 54% | 54% at freeze; the r34 netlist fills 57% of the frozen core after repair, the tree and the spares | same layout | flow, r34 | `019184f` | |
| Synthesized cells | nearest the estimate of 48,000 by `LANES` (24 to 48); corrected estimate about 59,000 at 24 lanes | 59,296 at 24 lanes | 59,296 | sign-off on r34 | `019184f` | `synth_cells` |
| SSS symbol time, full load | ceil(1008 / LANES) x 64 = 2,688 at 24 lanes | 2,685 cycles | 2,685 cycles | bench `full_load` at each grade's clock | `019184f` | `bench_sss_symbol_cycles` |
| Router violations | none | none | same layout | flow on r34 | `019184f` | |
| DRC, LVS, gate-level runs, faults | pass | release run of `make signoff` on r34 (Releases) | release run of `make signoff` on r34 (Releases) | release run of 1.4 | | |
| Mutants caught, all modules and control logic | 85% of 30, 70% of 20 (the sign-off's bars) | release run of `make signoff` (Releases) | release run of `make signoff` (Releases) | release run of 1.4 | | |

Power, window and energy of each workload at both grades of 1.3, beside release 1.2 (the sign-off's power check run on each workload, standard cells only; `make workload-reports` on r26, with `SIGNOFF_CONFIG=signoff/ncs_1g2.toml` and `WORKLOAD_SDC=constraints/ncs_func_1g2.sdc` for 1.2 GHz):

| Workload | 1.2 (r20), 1.064 GHz | 1.3 (r26), 1.064 GHz | 1.3 (r26), 1.2 GHz |
|---|---|---|---|
| `measure` | 3.697 mW, 3,287 ns, 180.8 nJ | 3.866 mW, 3,287 ns, 181.4 nJ | 4.285 mW, 2,917 ns, 168.5 nJ |
| `full_load` | 8.674 mW, 30,464 ns, 1,869.3 nJ | 8.788 mW, 30,464 ns, 1,873.2 nJ | 9.837 mW, 27,029 ns, 1,753.1 nJ |
| `idle` | 0.826 mW, 10,419 ns, 516.3 nJ | 0.955 mW, 10,419 ns, 517.6 nJ | 0.990 mW, 9,244 ns, 476.4 nJ |

By the specification's SRAM assumption (3 mW for an enabled SRAM, 0.1 mW for another), full load takes 38.9 mW at 1.064 GHz and 39.9 mW at 1.2 GHz (estimates, 10 of 11 SRAMs enabled).

The energy is `workload_energy_nj` of the sign-off's power check, SRAMs included. The shares in the table above come from `scripts/power_share.py`, which times the same windows with its own activity mapping.

## Status

Release 1.3 (commit `5e4b5fe`, closing layout r26) is signed off at both grades: `make signoff` from a clean checkout gives SIGNOFF PASS for `ncs` at 1.064 GHz and for `ncs_1g2` at 1.2 GHz on the same layout, with 15 of 15 figures agreeing in each grade's column (recorded under Releases below).

Changed since 1.2:

- A 1.2 GHz speed grade (833 ps) on the same layout, with its own constraints (`constraints/ncs_func_1g2.sdc`), sign-off configuration (`signoff/ncs_1g2.toml`) and bench clock (`design_1g2.json`). The layout closes at 833 ps, and `make signoff` and CI check both grades (`doc/plan.rst`, "Speed grade of 1.2 GHz").
- The layout times `scan_en` with one core period instead of 40% of it. At 833 ps the tighter budget took the repair after the clock tree away from the real paths, and 1,208 endpoints missed by up to 27.0 ps (r22).
- The report FIFO prepares both next values of every register that `rpt_ready` steers, which gains 2.3 ps on that port's paths at 833 ps (r25 against r23). No flop or cycle changes.
- The leakage recovery after routing takes flops too, checks hold after each batch, and gives an SLVT cell its LVT twin where the RVT twin does not fit. Closing at 833 ps had moved the `measure` share at 1.064 GHz to 45.1%. It reads 44.0% on r26.
- The fault `context_request_twice` is planted at the 1.064 GHz grade only, because the locked bench catches it only at that clock (`doc/checks.rst`).
- The hand-off views hold the constraints of both grades.

Open:

- The SRAMs have typical timing views only, so every path through them, the SRAM power and the IR drop are estimates.
- The flow reads hold at the capture SRAM data inputs up to 5.9 ps better than the sign-off (9.27 against 5.84 ps at the worst pin of r26, 8.60 ps at the flow's worst), because the two extract the same layout differently (`runs/r22_speed_grade.rst`). Every hold check passes at sign-off.
- The bench runs take about 60 to 120 s together, depending on the load of the machine, against the sign-off's aim of 40 s: `search16` alone needs 6.15 million cycles at the minimum sample spacing (`doc/checks.rst`).
- On the RTL of 1.3 the mutant check catches 29 of 30 and 18 of 20 at 1.064 GHz, and 29 of 30 and 17 of 20 at 1.2 GHz. Three survivors (1, 96 and 106) are listed in `doc/checks.rst` with the reason no output shows them. The fourth at 1.2 GHz, draw 101 (`!ctx_ack` stuck at 1), is a real defect that the locked bench catches only at 1.064 GHz. The fault `context_request_twice`, which plants it, is therefore planted at 1.064 GHz only.
- The FIFO's clock now runs while a report waits for `rpt_ready`, about 81 uW at 1.064 GHz and 91 uW at 1.2 GHz, which no power workload shows (review case R5-4).

## Releases

Each release is named by its commit. Tags are not relied on, since a checkout may not carry them.

| Release | Commit | Closing layout | Built from | Sign-off |
|---|---|---|---|---|
| 1.3 | `5e4b5fe` | r26 | `8637ac5` | `make signoff` from a clean checkout: SIGNOFF PASS at both grades, 15 of 15 figures agree in each (recorded below). `make views` passed on the same checkout |
| 1.2 | `b049495` | r20 | `9eeedca` | `make signoff` from a clean checkout: SIGNOFF PASS, 15 of 15 figures agree (recorded below). `make views` fails on `b049495` at the spare flops' unclocked pins; the views of 1.2 come from `03a178b`, whose read-back accepts them, on the same layout |
| 1.1 | `d833f9b` | r18 | `b502dc7` | `make signoff` from a clean checkout: SIGNOFF PASS, 15 of 15 figures agree (`705f443`) |
| 1.0 | `bb9816f` | r13 | `bb9816f` | whole sign-off on r13: SIGNOFF PASS; the project's `measure` share read 56.1% against 45%, so 1.0 missed that target |

Release 1.3 is commit `5e4b5fe`. `make signoff SIGNOFF_FLAGS=--record` ran on a clean checkout of it, beside a copy of the lock. It rebuilt the layout from the RTL to GDS, and the final DEF and netlist are byte for byte those of r26 (MD5 `297852bef22f...` and `e2e4040f17d2...`). It then ran the whole sign-off of both grades beside the project's own checks in 127 minutes, recorded the figures of both in `runs/signoff.csv`, and compared the table above with each grade's column. The results:

- Gate-level runs: 24 of 24 items at each grade.
- DRC and LVS: pass.
- Faults: 3 of 3 caught at 1.064 GHz, and 2 of 2 at 1.2 GHz, where `context_request_twice` is not planted.
- Mutants: 29 of 30 and 18 of 20 caught at 1.064 GHz, and 29 of 30 and 17 of 20 at 1.2 GHz.

`make views` then ran on the same checkout and passed in 9 minutes. Its read-back at SS gives +98.7 ps in `func`, +10.1 ps in `func_1g2` and +2,189.9 ps in `shift`. The last lines of `make signoff`:

```
make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 15 of 15 figures agree
make signoff: SIGNOFF PASS ncs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 2 passed and 0 failed; compare_figures: 15 of 15 figures agree
```

Release 1.2 is commit `b049495`. `make signoff SIGNOFF_FLAGS=--record` ran on a clean checkout of it: it rebuilt the layout from the RTL to GDS (the final DEF and netlist are byte for byte those of r20), ran the whole sign-off beside the project's own checks in 128 minutes, recorded its figures in `runs/signoff.csv`, and compared the table above with both. The gate-level runs passed 24 of 24 items, DRC and LVS passed, the faults check caught all three planted faults, and the mutant check caught 28 of 30 and 18 of 20. The last line:

```
make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 15 of 15 figures agree
```

The run records of the closing layouts, with the worst paths of each mode, are `runs/r22_speed_grade.rst` (1.3), `runs/r20_release.rst` (1.2) and `runs/r18_release.rst` (1.1).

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

The test command is `make ci`. It runs the model tests, the sign-off command's lock, design, bench, coverage and mutant checks at 1.064 GHz and its lock, design and bench checks at 1.2 GHz, synthesis through placement with the placement, floorplan and scan checks, the equivalence check of the placed netlist against the RTL, and the early sign-off of both grades on the placed layout. The early sign-off judges constraints and taps, not slack, so the timing of each grade is left to `make signoff`. The bench checks run beside the flow, and after placement beside the layout checks and the early sign-off, with 15 threads at most in all (`CI_BENCH_JOBS`, `CI_LAYOUT_THREADS` and `CI_EARLY_JOBS` set the shares). Each lane's output is printed when the lane ends, and the target fails if any stage failed.

| Target | What it does |
|---|---|
| `make unit-tests` | unit benches of every unit |
| `make final` | routed layout, netlist, SPEF and GDS in `build/flow` |
| `make signoff` | rebuilds the level to GDS, runs the whole sign-off of both grades beside the project's own checks, and compares their figures with each grade's column of the table above (`SIGNOFF_FLAGS=--record` records the sign-off's figures) |
| `make views` | hand-off views after `make final`, each read back once (`doc/integration.rst`) |
| `make workload-reports` | power and IR drop of `full_load`, `measure` and `idle`, with power by unit and by group |
| `make units-picture` | the picture above, from the final DEF |

The sign-off command `signoff` is a tool that the project needs on the machine, along with the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, KLayout's Python module, Verilator and Python 3 with NumPy.
