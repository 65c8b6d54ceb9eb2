# Kiskadee-NCS: neighbor-cell search and measurement engine

`ncs_top` is the neighbor-cell search and measurement engine of an LTE-M modem. It searches the 1.92 Msps baseband stream for the three PSS roots, detects the cell identity of each candidate from its SSS with a 24-lane correlator array, measures RSRP, RSSI and RSRQ on the CRS, and reports on a 64-bit valid/ready stream with an interrupt. It is one flat block in ASAP7 at 1.064 GHz (940 ps) with eleven SRAMs, full scan in 16 chains, and up to three levels of clock gating: two levels in the RTL, and one gate from synthesis for every register group with a shared enable.

![Routed block, cells colored by unit](runs/ncs_units.png)

The picture is drawn from the closing layout r18 by `scripts/picture_units.py` (`make units-picture`).

## Targets and results

Every figure comes from the run and commit named in its row: the sign-off's slack, electrical, clock, size, power and IR checks and the project's own checks on the closing layout r18, built from commit `b502dc7`. The release run below rebuilds that layout from a clean checkout and runs the whole sign-off with `--record` (`runs/signoff.csv`), and `make signoff` compares this table with it. `runs/README.rst` has the table of layout runs. The last column names the figure that `make signoff` compares.

| Target | Limit | Result | Run | Commit | Figure |
|---|---|---|---|---|---|
| Setup slack at SS, both modes, with OCV | >= 0 | +12.4 ps | sign-off on r18 | `b502dc7` | `setup_slack_ns` |
| Hold slack at FF, both modes | >= 0 | +7.1 ps | sign-off on r18 | `b502dc7` | `hold_slack_ns` |
| Clock insertion delay at SS, every register and SRAM | 350 ps | 319.3 ps | `scripts/clock_insertion.tcl` on r18 | `b502dc7` | `clock_insertion_ps` |
| Clock skew at SS | 80 ps | 37.1 ps | `scripts/clock_insertion.tcl` on r18 | `b502dc7` | `clock_skew_ps` |
| Static IR drop at full load (3% at 1.25 x full load) | 2.4% | 2.05% (VDD), 1.65% (VSS) | sign-off on r18 | `b502dc7` | `ir_drop_pct` |
| Power at full load, SRAMs included, as the sign-off counts it for IR (estimate) | reported | 61.4 mW, of which 8.73 mW standard cells | sign-off on r18 | `b502dc7` | `power_mw` |
| Power at full load by the specification's SRAM assumption (estimate) | reported | 38.8 mW (8.73 mW standard cells, 10 of 11 SRAMs enabled) | `make workload-reports` on r18 | `b502dc7` | |
| Idle standard-cell power, share of full load | 15% | 9.8% (0.867 of 8.840 mW) | `scripts/power_share.py` on r18 | `b502dc7` | `idle_power_pct` |
| Measure standard-cell power, share of full load | 45% | 42.9% (3.790 of 8.840 mW) | `scripts/power_share.py` on r18 | `b502dc7` | `measure_power_pct` |
| FFT busy over the full-load window | reported | 81.5% | `scripts/power_share.py` on r18 | `b502dc7` | `full_load_fft_busy_pct` |
| SLVT share of cells | 35% | 4.2% | `scripts/vt_share.py` on the r18 final netlist | `b502dc7` | `slvt_cell_pct` |
| Flops behind clock gates | at least 90% | 99.9% | `scripts/gated_flops.py` on r18 | `b502dc7` | `gated_flop_pct` |
| Scan chains that shift a pattern through | 16 | 16 | `scripts/scan_shift.py` on r18 | `b502dc7` | `scan_chains_flushed` |
| Die area, frozen at RTL freeze | 42,197 um2 | 42,197 um2 (168.048 x 251.100 um) | sign-off on r18 | `b502dc7` | `die_area_um2` |
| Utilization at RTL freeze (cells, taps, SRAMs over the core) | 54% | 54% at freeze; the r18 netlist fills 57.3% of the frozen core after repair and the tree | flow, r18 | `b502dc7` | |
| Synthesized cells | nearest the estimate of 48,000 by `LANES` (24 to 48); corrected estimate about 59,000 at 24 lanes | 59,644 at 24 lanes | sign-off on r18 | `b502dc7` | `synth_cells` |
| SSS symbol time, full load | ceil(1008 / LANES) x 64 = 2,688 at 24 lanes | 2,685 cycles | bench `full_load` in sign-off on r18 | `b502dc7` | `bench_sss_symbol_cycles` |
| Router violations, DRC, LVS | none | none, pass, pass | flow on r18; release run | `b502dc7` | |
| Gate-level bench runs, synthesized and final netlist, four starts | all pass | in the release run below | release run | `b502dc7` | |

The power, energy and IR drop of each workload, and the FFT's energy per transform, are in `runs/r14_fft_energy.rst`.

## Status

On the closing layout r18 the sign-off's slack, electrical, clock, size, power and IR checks pass, and so do the project's own checks, the two power shares among them: `measure` draws 42.9% of the full-load standard-cell power against 45%, and `idle` 9.8% against 15%. With that every target of the specification is met. The whole sign-off of this layout is the release run below.

Changed since 1.0 (`runs/r14_fft_energy.rst`):

- The FFT's radix-8 lanes fill an input buffer and take eight first-level sums into a register when a butterfly completes, in place of eight accumulators loaded by every input; drained points whose twiddle is W^0 bypass the multiplier, and the lanes, the multipliers and the last-stage registers have their own gates. The FFT's energy fell from 1.49 to 1.09 nJ a CRS transform in `measure` and from 1.64 to 1.26 nJ a transform at full load, at unchanged cycle counts, so the gain is energy and not rate (`doc/units/fft.rst`, review cases R3-1 to R3-7).
- The CRS unit's stages load behind their valid flags and its gate stays shut while it waits for the stream; the scheduler's gate stays shut while a job only waits for a unit; the capture unit derotates only for a consumer.
- Hold is repaired again on the extracted wires after detailed routing. The flow had seen the capture SRAMs' data inputs 16 to 25 ps better than sign-off, because it repaired on global-route estimates; the flat 15 ps pad is gone, and the flow's view now agrees with sign-off's within about a picosecond on those paths.
- A sign-off fault (`sram_enable_idle`) shows the SRAM enable check failing in the bench runs, the notes give both power totals of each workload, and the min SPEF of the views is named what it is, the max extraction again.

Open:

- The SRAMs have typical timing views only, so every path through them, the SRAM power and the IR drop are estimates.
- The winning lag of a PSS position comes from the last half-frame alone (`doc/plan.rst`, known weaknesses).
- The bench runs take about 110 s together in the sign-off, against its aim of 40 s, which makes the gate-level runs and mutants slow; `search16` alone needs 153,600 samples.
- Mutants that survive the bench within the sign-off's bars are listed in `doc/checks.rst`.

## Release 1.1

Release 1.1 is commit `d833f9b` (tag `v1.1`). Its design and flow files are those of `b502dc7`, from which r18 was built. `make signoff SIGNOFF_FLAGS=--record` ran on a clean checkout of it: it rebuilt the layout from the RTL to GDS (the final DEF and netlist are byte for byte those of r18), ran the whole sign-off beside the project's own checks in 126 minutes, recorded its figures in `runs/signoff.csv`, and compared the table above. The sign-off's verdict was `SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`. The last line:

```
make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 15 of 15 figures agree
```

Release 1.0 is commit `bb9816f` (tag `v1.0`), whose layout r13 passed the whole sign-off with the `measure` share at 56.1%. The run record of r18, with the worst paths of each mode, is `runs/r18_release.rst`.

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
