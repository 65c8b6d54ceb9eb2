# Kiskadee-NCS: neighbor-cell search and measurement engine

`ncs_top` is the neighbor-cell search and measurement engine of an LTE-M modem: it searches the 1.92 Msps baseband stream for the three PSS roots, detects the cell identity of each candidate from its SSS with a 24-lane correlator array, measures RSRP, RSSI and RSRQ on the CRS, and reports on a 64-bit valid/ready stream with an interrupt. It is one flat block in ASAP7 at 1.064 GHz (940 ps) with eleven SRAMs, full scan, and hierarchical clock gating for a low idle power.

![Placed layout](runs/ncs_placed.png)

The block is **not signed off**. It has been carried through placement; the clock tree, routing, GDS and the whole sign-off run are the next work, and every open item is listed below and in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS with scan, clock gates and OCV | 940 ps, placed WNS >= -47 ps | +19.7 ps placed (estimated wires, ideal clocks) | `runs/p04_first_placed.rst` |
| Synthesized cells | nearest 48,000 by `LANES` (24 to 48) | 64,774 at 24 lanes (the smallest allowed) | `runs/p02_chain_length.rst` |
| SSS symbol time | ceil(1008 / LANES) x 64 cycles | 2,688 at 24 lanes by design; bench figure pending | bench `full_load` |
| Early sign-off (constraints, taps) | pass in `func` and `shift` | PASS | CI |
| Clock insertion at SS, skew | 350 ps, 80 ps | not measured (no clock tree yet) | |
| Idle and measure power share | 15%, 45% of full load | not measured (no routed netlist yet) | |
| Static IR drop | 3% at 1.25 x full load | not measured | |
| SLVT share of cells | at most 35% | see `doc/checks.rst` | |
| Flops behind clock gates | at least 90% | see `doc/checks.rst` | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ncs_top` |
| `macros/` | behavioural models of the SRAM macros for simulation |
| `model/` | bit-exact Python reference model and the test-case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated test cases, unit tests, model tests, tests of the project's checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, macro and pin placement, power grid, scan and placement scripts and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, checks |
| `runs/` | table and records of the layout runs |

## Use

The test command is `make ci`. It runs the model tests, the sign-off command's lock, design and bench checks, synthesis through global placement, the equivalence check of the placed netlist against the RTL, the early sign-off on the placed layout, and the floorplan and scan check. `make unit-tests` runs the unit benches. The sign-off command `signoff` is a tool that the project needs on the machine, along with the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator and Python 3 with NumPy.
