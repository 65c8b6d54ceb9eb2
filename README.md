# Kiskadee-NCS: neighbor-cell search and measurement engine

`ncs_top` is the neighbor-cell search and measurement engine of an LTE-M modem. It searches the 1.92 Msps baseband stream for the three PSS roots, detects the cell identity of each candidate from its SSS with a 24-lane correlator array, measures RSRP, RSSI and RSRQ on the CRS, and reports on a 64-bit valid/ready stream with an interrupt. It is one flat block in ASAP7 with two speed grades on one layout, 1.064 GHz (940 ps) and 1.2 GHz (833 ps), with eleven SRAMs, full scan in 16 chains, and up to three levels of clock gating: two levels in the RTL, and one gate from synthesis for every register group with a shared enable.

![Routed block, cells colored by unit](runs/ncs_units.png)

The picture is drawn from the closing layout r39 by `scripts/picture_units.py` (`make units-picture`). The black frames are the 57 spare cell groups. Each unit sits by the memories it reads and writes: the PSS correlator by its metric SRAM on the west edge, the FFT around its work memory, the scheduler under its context SRAM, and the SSS metric path under the four metric SRAMs. The SSS lane array and the FFT's radix-8 lanes are the exceptions, placed by the data they take in (`doc/integration.rst`, Unit placement). A second set of M5 and M6 supply straps covers the SSS lane array wherever the placer puts it (south-east, from 119 to 166 um in x and 15 to 127 um in y of the core on r39).

## Targets and results

Every figure comes from the run and commit named in its row, on the closing layout r39 of release 1.4.2, built from commit `41ac060` and closed at 833 ps: the sign-off's slack, electrical, clock, size, power and IR checks of each grade (`signoff/ncs.toml` at 1.064 GHz, `signoff/ncs_1g2.toml` at 1.2 GHz) and the project's own checks at each grade. Release 1.4.1 (r38) read these: setup +115.1 ps and +11.1 ps, hold +8.0 ps, insertion 342.3 ps, skew 53.2 ps, IR 1.50% (VDD) and 1.63% (VSS) at 1.064 GHz and 1.56% and 1.65% at 1.2 GHz, `idle` 10.2% and 9.4%, `measure` 44.1% and 43.6%, SLVT 5.2%, 60,057 synthesized cells. `runs/README.rst` has the table of layout runs. The last column names the figure that `make signoff` compares, in each grade's column.

| Target | Limit | 1.064 GHz | 1.2 GHz | Run | Commit | Figure |
|---|---|---|---|---|---|---|
| Setup slack at SS, both modes, with OCV | >= 0 | +112.6 ps | +11.0 ps | sign-off on r39 | `41ac060` | `setup_slack_ns` |
| Hold slack at FF, both modes | >= 0 | +8.1 ps | +8.1 ps | sign-off on r39 | `41ac060` | `hold_slack_ns` |
| Clock insertion delay at SS, every register and SRAM | 350 ps | 343.2 ps | 343.2 ps | `scripts/clock_insertion.tcl` on r39 | `41ac060` | `clock_insertion_ps` |
| Clock skew at SS | 80 ps | 55.3 ps | 55.3 ps | `scripts/clock_insertion.tcl` on r39 | `41ac060` | `clock_skew_ps` |
| Static IR drop at full load (3% at 1.25 x full load) | 2.4% | 1.63% (VSS), 1.50% (VDD) | 1.65% (VSS), 1.56% (VDD) | sign-off on r39 | `41ac060` | `ir_drop_pct` |
| Power at full load, SRAMs included, as the sign-off counts it for IR (estimate) | reported | 46.6 mW | 48.1 mW | sign-off on r39 | `41ac060` | `power_mw` |
| Leakage in the power at full load, as the sign-off counts it | reported | 1.888 mW | 1.888 mW | sign-off on r39 | `41ac060` | `leakage_power_mw` |
| Idle standard-cell power, share of full load | 15% | 9.2% (0.782 of 8.540 mW) | 8.4% (0.802 of 9.570 mW) | `scripts/power_share.py` on r39 | `41ac060` | `idle_power_pct` |
| Measure standard-cell power, share of full load | 45% | 43.2% (3.690 of 8.540 mW) | 42.9% (4.110 of 9.570 mW) | `scripts/power_share.py` on r39 | `41ac060` | `measure_power_pct` |
| FFT busy over the full-load window | reported | 81.5% | 81.5% | `scripts/power_share.py` on r39 | `41ac060` | `full_load_fft_busy_pct` |
| SLVT share of cells | 35% | 4.6% | 4.6% | `scripts/vt_share.py` on the r39 final netlist | `41ac060` | `slvt_cell_pct` |
| Flops behind clock gates | at least 90% | 99.5%, the 57 spare flops counted as ungated | 99.5% | `scripts/gated_flops.py` on r39 | `41ac060` | `gated_flop_pct` |
| Scan chains that shift a pattern through | 16 | 16 | 16 | `scripts/scan_shift.py` on r39 | `41ac060` | `scan_chains_flushed` |
| Die area, frozen at RTL freeze | 42,197 um2 | 42,197 um2 (168.048 x 251.100 um) | 42,197 um2 | sign-off on r39 | `41ac060` | `die_area_um2` |
| Utilization at RTL freeze (cells, taps, SRAMs over the core) | 54% | 54% at freeze; the r39 netlist fills 57% of the frozen core after repair, the tree and the spares | same layout | flow, r39 | `41ac060` | |
| Synthesized cells | nearest the estimate of 48,000 by `LANES` (24 to 48); corrected estimate about 59,000 at 24 lanes | 60,057 at 24 lanes | 60,057 | sign-off on r39 | `41ac060` | `synth_cells` |
| SSS symbol time, full load | ceil(1008 / LANES) x 64 = 2,688 at 24 lanes | 2,685 cycles | 2,685 cycles | bench `full_load` at each grade's clock | `41ac060` | `bench_sss_symbol_cycles` |
| Router violations | none | none | same layout | flow on r39 | `41ac060` | |
| DRC, LVS, gate-level runs, faults | pass | pass: gate-level 24 of 24, faults 3 of 3 | pass: gate-level 24 of 24, faults 3 of 3 | release run of `make signoff` on r39 | `4d2db2d` | |
| Mutants caught, all modules and control logic | 85% of 30, 70% of 20 (the sign-off's bars) | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | release run of `make signoff` | `4d2db2d` | |

Power, window and energy of each workload at both grades of 1.4.2, beside releases 1.4 and 1.2 (the sign-off's power check run on each workload, standard cells only; `make workload-reports`, with `SIGNOFF_CONFIG=signoff/ncs_1g2.toml` and `WORKLOAD_SDC=constraints/ncs_func_1g2.sdc` for 1.2 GHz; r39 at commit `41ac060`). Release 1.3 (r26) read 0.955 and 0.990 mW in `idle`, 3.866 and 4.285 mW in `measure` and 8.788 and 9.837 mW in `full_load` at 1.064 and 1.2 GHz.

| Workload | 1.2 (r20), 1.064 GHz | 1.4 (r34), 1.064 GHz | 1.4 (r34), 1.2 GHz | 1.4.2 (r39), 1.064 GHz | 1.4.2 (r39), 1.2 GHz |
|---|---|---|---|---|---|
| `idle` | 0.826 mW, 10,419 ns, 516.3 nJ | 0.826 mW, 10,419 ns, 367.2 nJ | 0.850 mW, 9,244 ns, 326.0 nJ | 0.741 mW, 10,419 ns, 366.3 nJ | 0.760 mW, 9,244 ns, 325.2 nJ |
| `measure` | 3.697 mW, 3,287 ns, 180.8 nJ | 3.777 mW, 3,287 ns, 132.7 nJ | 4.189 mW, 2,917 ns, 119.8 nJ | 3.693 mW, 3,287 ns, 132.4 nJ | 4.099 mW, 2,917 ns, 119.5 nJ |
| `full_load` | 8.674 mW, 30,464 ns, 1,869.3 nJ | 8.436 mW, 30,464 ns, 1,418.1 nJ | 9.445 mW, 27,029 ns, 1,298.2 nJ | 8.521 mW, 30,464 ns, 1,420.4 nJ | 9.544 mW, 27,029 ns, 1,300.6 nJ |
| `idle` share, `scripts/power_share.py` | 9.8% | 10.2% | 9.3% | 9.2% | 8.4% |
| `measure` share, `scripts/power_share.py` | 42.7% | 44.7% | 44.4% | 43.2% | 42.9% |

Against 1.4, `idle` falls by 85.0 uW at 1.064 GHz and 89.3 uW at 1.2 GHz, and `measure` by 83.7 and 90.0 uW, while `full_load` reads 85 and 99 uW more. The clock trunk above the level-1 gates has 26 cells drawing 134.7 uW in `idle` at 1.064 GHz (31 buffers and 172.8 uW on r34), and 2,526 SLVT logic cells leak 211.8 uW (`runs/r39_clock_delay.rst`). The 1.2 GHz targets are figures: 0.861 mW for `idle` and 4.116 mW for `measure`, release 1.3's figures less the savings that the 1.064 GHz targets ask for. Both are met.

By the specification's SRAM assumption (3 mW for an enabled SRAM, 0.1 mW for another), full load takes 38.6 mW at 1.064 GHz and 39.6 mW at 1.2 GHz on r39 (estimates, 10 of 11 SRAMs enabled).

The energy is `workload_energy_nj` of the sign-off's power check, SRAMs included. The shares in the table above come from `scripts/power_share.py`, which times the same windows with its own activity mapping.

## Status

Release 1.4.2 (closing layout r39) keeps the four mends of release 1.4.1 and wins back the power that its layout lost on the clock trunk. `make signoff` from a clean checkout of commit `4d2db2d` gives SIGNOFF PASS for `ncs` at 1.064 GHz and for `ncs_1g2` at 1.2 GHz on the same layout, with 16 of 16 figures agreeing in each grade's column (recorded under Releases below). `idle` and `measure` meet release 1.2's figures at 1.064 GHz and the 1.2 GHz targets.

Changed since 1.4.1:

- After the clock tree is built, the flow rebuilds each trunk branch that ends at registers alone, the eight synchronizer and reset flops of `clk` and the eight of `pclk`, as one leaf buffer behind delay cells, and each trunk buffer that only pads a shallow gated branch as delay cells, each to the arrival that the tree gave it (`flow/clock_delay.tcl`, `doc/plan.rst`, Insertion delay). The trunk above the level-1 gates has 26 cells drawing 134.7 uW in `idle` at 1.064 GHz, against 44 buffers and 197.3 uW on r38.
- The scan chain list of the views (`scripts/scan_chains.py`) and the chain check of `scripts/check_layout.py` trace a clock through delay cells as well (`tests/chains/run.py`).

Open (`signoff/pending` lists the first):

- The `measure` share reads 43.2% at 1.064 GHz against release 1.2's 42.7% (45% is the specification's limit, which holds). `measure` meets release 1.2's 3.697 mW with 3.693 mW, and `full_load` is lower than release 1.2's, so the share stays above it.
- `full_load` reads 8.521 mW at 1.064 GHz and 9.544 mW at 1.2 GHz, 85 and 99 uW over release 1.4 (r38 read 223 and 250 uW over). The trunk accounts for part of the rise of r38; the rest, which came with the new netlist and placement of 1.4.1, is not traced. `full_load` is not a target.
- While a report waits for `rpt_ready`, the scheduler's level-1 gate stays open: the block drew 0.48 mW more at 1.064 GHz and 0.55 mW more at 1.2 GHz, 0.43 and 0.48 mW of it in `u_sched`, on r30a of release 1.4 (not measured again on r39). No power workload holds `rpt_ready` low.
- The SRAMs have typical timing views only, so every path through them, the SRAM power and the IR drop are estimates.
- The bench runs take about 80 to 210 s together, depending on the load of the machine, against the sign-off's aim of 40 s: `search16` alone needs 6.15 million cycles at the minimum sample spacing (`doc/checks.rst`).
- On the RTL of 1.4.1, which 1.4.2 keeps, the mutant check catches 28 of 30 and 17 of 20 at both grades. Five survivors (draws 1, 26, 96, 101 and 106) are listed in `doc/checks.rst` with the reason no output of the locked bench shows them. Draw 101 (`!ctx_ack` stuck at 1 in the context port) is a real defect of the port's handshake, which the scheduler's unit bench catches, but the sign-off's mutant check runs the locked bench only.

## Releases

Each release is named by its commit. Tags are not relied on, since a checkout may not carry them.

| Release | Commit | Closing layout | Built from | Sign-off |
|---|---|---|---|---|
| 1.4.2 | `4d2db2d` | r39 | `41ac060` | `make signoff` from a clean checkout: SIGNOFF PASS at both grades, 16 of 16 figures agree in each (recorded below). `make views` passed on the same checkout |
| 1.4.1 | `d47ca4c` | r38 | `0050ab2` | `make signoff` from a clean checkout: SIGNOFF PASS at both grades, 16 of 16 figures agree in each (recorded below). `make views` passed on the same checkout |
| 1.4 | `a748cd3` | r34 | `019184f` | `make signoff` from a clean checkout: SIGNOFF PASS at both grades, 16 of 16 figures agree in each (recorded below). `make views` passed on the same checkout |
| 1.3 | `5e4b5fe` | r26 | `8637ac5` | `make signoff` from a clean checkout: SIGNOFF PASS at both grades, 15 of 15 figures agree in each (recorded below). `make views` passed on the same checkout |
| 1.2 | `b049495` | r20 | `9eeedca` | `make signoff` from a clean checkout: SIGNOFF PASS, 15 of 15 figures agree (recorded below). `make views` fails on `b049495` at the spare flops' unclocked pins; the views of 1.2 come from `03a178b`, whose read-back accepts them, on the same layout |
| 1.1 | `d833f9b` | r18 | `b502dc7` | `make signoff` from a clean checkout: SIGNOFF PASS, 15 of 15 figures agree (`705f443`) |
| 1.0 | `bb9816f` | r13 | `bb9816f` | whole sign-off on r13: SIGNOFF PASS; the project's `measure` share read 56.1% against 45%, so 1.0 missed that target |

Release 1.4.2 is commit `4d2db2d`. `make signoff SIGNOFF_FLAGS=--record` ran on a clean checkout of it, beside a copy of the lock. It rebuilt the layout from the RTL to GDS, and the final DEF and netlist are byte for byte those of r39 (MD5 `ce3f5e595409...` and `0888f0e038ce...`). It then ran the whole sign-off of both grades beside the project's own checks in 85 minutes, recorded the figures of both in `runs/signoff.csv`, and compared the table above with each grade's column. The results:

- Gate-level runs: 24 of 24 items at each grade.
- DRC and LVS: pass (DRC on the sign-off's sample of 89 of the die's 442 windows, with 69,658 markers in 14 rules that stock blocks break too not judged).
- Faults: 3 of 3 caught at each grade.
- Mutants: 28 of 30 and 17 of 20 caught at each grade, with the survivors of 1.4.1.

`make views` then ran on the same checkout and passed in 7 minutes. Its read-back at SS gives +112.6 ps in `func`, +11.0 ps in `func_1g2` and +2,182.6 ps in `shift`. The last lines of `make signoff`:

```
make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 16 of 16 figures agree
make signoff: SIGNOFF PASS ncs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 2 passed and 0 failed; compare_figures: 16 of 16 figures agree
```

Release 1.4.1 is commit `d47ca4c`. `make signoff SIGNOFF_FLAGS=--record` ran on a clean checkout of it, beside a copy of the lock. It rebuilt the layout from the RTL to GDS, and the final DEF and netlist are byte for byte those of r38 (MD5 `aafc0f683c1e...` and `4c51efbd4285...`). It then ran the whole sign-off of both grades beside the project's own checks in 146 minutes, recorded the figures of both in `runs/signoff.csv`, and compared the table above with each grade's column. The results:

- Gate-level runs: 24 of 24 items at each grade.
- DRC and LVS: pass (DRC on the sign-off's sample of 89 of the die's 442 windows, with 69,593 markers in 15 rules that stock blocks break too not judged).
- Faults: 3 of 3 caught at each grade.
- Mutants: 28 of 30 and 17 of 20 caught at each grade.

`make views` then ran on the same checkout and passed in 19 minutes. Its read-back at SS gives +115.1 ps in `func`, +11.1 ps in `func_1g2` and +2,187.6 ps in `shift`. The last lines of `make signoff`:

```
make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 16 of 16 figures agree
make signoff: SIGNOFF PASS ncs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 2 passed and 0 failed; compare_figures: 16 of 16 figures agree
```

Release 1.4 is commit `a748cd3`. `make signoff SIGNOFF_FLAGS=--record` ran on a clean checkout of it, beside a copy of the lock. It rebuilt the layout from the RTL to GDS, and the final DEF and netlist are byte for byte those of r34 (MD5 `a7d2191c7298...` and `7989a0a019ba...`). It then ran the whole sign-off of both grades beside the project's own checks in 177 minutes, recorded the figures of both in `runs/signoff.csv`, and compared the table above with each grade's column. The results:

- Gate-level runs: 24 of 24 items at each grade.
- DRC and LVS: pass.
- Faults: 3 of 3 caught at 1.064 GHz, and 2 of 2 at 1.2 GHz, where `context_request_twice` is not planted.
- Mutants: 28 of 30 and 18 of 20 caught at 1.064 GHz, and 28 of 30 and 17 of 20 at 1.2 GHz.

`make views` then ran on the same checkout and passed in 20 minutes. Its read-back at SS gives +116.0 ps in `func`, +10.2 ps in `func_1g2` and +2,187.2 ps in `shift`. The last lines of `make signoff`:

```
make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 16 of 16 figures agree
make signoff: SIGNOFF PASS ncs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 2 passed and 0 failed; compare_figures: 16 of 16 figures agree
```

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

The run records of the closing layouts, with the worst paths of each mode, are `runs/r39_clock_delay.rst` (1.4.2), `runs/r38_fixes.rst` (1.4.1), `runs/r27_power_recovery.rst` (1.4), `runs/r22_speed_grade.rst` (1.3), `runs/r20_release.rst` (1.2) and `runs/r18_release.rst` (1.1).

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

The test command is `make ci`. It runs the model tests, the sign-off command's lock, design, bench, coverage and mutant checks at 1.064 GHz and its lock, design and bench checks at 1.2 GHz, synthesis through placement with the placement, floorplan, scan and lane-strap checks, the equivalence check of the placed netlist against the RTL, and the early sign-off of both grades on the placed layout. The early sign-off judges constraints and taps, not slack, so the timing of each grade is left to `make signoff`. The bench checks run beside the flow, and after placement beside the layout checks and the early sign-off, with 15 threads at most in all (`CI_BENCH_JOBS`, `CI_LAYOUT_THREADS` and `CI_EARLY_JOBS` set the shares). Each lane's output is printed when the lane ends, and the target fails if any stage failed.

| Target | What it does |
|---|---|
| `make unit-tests` | unit benches of every unit |
| `make final` | routed layout, netlist, SPEF and GDS in `build/flow` |
| `make signoff` | rebuilds the level to GDS, runs the whole sign-off of both grades beside the project's own checks, and compares their figures with each grade's column of the table above (`SIGNOFF_FLAGS=--record` records the sign-off's figures) |
| `make views` | hand-off views after `make final`, each read back once (`doc/integration.rst`) |
| `make workload-reports` | power and IR drop of `full_load`, `measure` and `idle`, with power by unit and by group |
| `make units-picture` | the picture above, from the final DEF |

The sign-off command `signoff` is a tool that the project needs on the machine, along with the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, KLayout's Python module, Verilator and Python 3 with NumPy.
