#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SCRIPTS = ROOT / "scripts"
SIMULATE = os.environ.get("NCS_SIMULATE", str(ROOT / "tools" / "sim.sh"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TIMER = os.environ.get("CHECK_TIMER", "openroad")
BANKS = 4
STAGES = 16

sys.path.insert(0, str(SCRIPTS))
from four_state import cell_models  # noqa: E402


def write_example(folder):
    # Four banks of Johnson counters, each behind its own clock gate
    cells = ["  TIELOx1_ASAP7_75t_R tie (.L(low));",
             "  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));"]
    wires = ["low", "clk_root"]
    for bank in range(BANKS):
        wires += [f"gclk_{bank}", f"last_{bank}"]
        wires += [f"d_{bank}_{stage}" for stage in range(STAGES)] + [f"q_{bank}_{stage}" for stage in range(STAGES)]
        cells.append(f"  ICGx4_ASAP7_75t_L gate_{bank} (.CLK(clk_root), .ENA(enable[{bank}]), .SE(low), .GCLK(gclk_{bank}));")
        cells.append(f"  INVx1_ASAP7_75t_R feedback_{bank} (.A(q_{bank}_{STAGES - 1}), .Y(last_{bank}));")
        for stage in range(STAGES):
            source = f"last_{bank}" if stage == 0 else f"q_{bank}_{stage - 1}"
            cells.append(f"  NOR2xp33_ASAP7_75t_R next_{bank}_{stage} (.A(reset), .B({source}), .Y(d_{bank}_{stage}));")
            cells.append(f"  DFFHQNx1_ASAP7_75t_R stage_{bank}_{stage} (.CLK(gclk_{bank}), .D(d_{bank}_{stage}), .QN(q_{bank}_{stage}));")
        cells.append(f"  assign count_out[{bank}] = q_{bank}_{STAGES - 1};")
    netlist = ["module power_example (clk, reset, enable, count_out);",
               "  input clk;", "  input reset;", f"  input [{BANKS - 1}:0] enable;", f"  output [{BANKS - 1}:0] count_out;"]
    netlist += [f"  wire {wire};" for wire in wires] + cells + ["endmodule"]
    (folder / "power_example.v").write_text("\n".join(netlist) + "\n")

    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "power_example"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
            '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    nets = [("clk_root", "clock_root:Y", [f"gate_{bank}:CLK" for bank in range(BANKS)])]
    nets += [(f"gclk_{bank}", f"gate_{bank}:GCLK", [f"stage_{bank}_{stage}:CLK" for stage in range(STAGES)])
             for bank in range(BANKS)]
    for net, driver, loads in nets:
        spef += [f"*D_NET {net} {len(loads)}", "*CONN", f"*I {driver} O"] + [f"*I {load} I" for load in loads]
        spef += ["*CAP"] + [f"{index + 1} {net}:{index + 1} 1" for index in range(len(loads))]
        spef += ["*RES", f"1 {driver} {net}:1 20"]
        spef += [f"{index + 2} {net}:{index + 1} {load} 20" for index, load in enumerate(loads)]
        spef += [f"{index + 2 + len(loads)} {net}:{index + 1} {net}:{index + 2} 20" for index in range(len(loads) - 1)]
        spef += ["*END", ""]
    (folder / "power_example.spef").write_text("\n".join(spef))
    (folder / "power_example.sdc").write_text("create_clock -name clk -period 940 [get_ports clk]\n")


def simulate(folder, bench, files, top, workload, scope):
    filelist = folder / f"{workload}.f"
    filelist.write_text("".join(f"{name}\n" for name in files + [HERE / bench]))
    saif = folder / f"{workload}.saif"
    environment = dict(os.environ, SIM_GATES="1", SIM_SAIF=str(saif), SIM_SAIF_SCOPE=scope, SIM_SAIF_FROM="10")
    run = subprocess.run([SIMULATE, top, str(filelist), f"+workload={workload}"],
                         cwd=folder, env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not saif.is_file():
        sys.exit(f"simulation of {workload} failed:\n{run.stdout}{run.stderr}")
    return str(saif)


def gcd_layout(folder):
    results = folder / "results" / "asap7" / "gcd" / "base"
    if not (results / "6_final.spef").is_file():
        print("building the gcd example (several minutes)")
        run = subprocess.run(["make", "-f", str(FLOW_HOME / "Makefile"),
                              f"DESIGN_CONFIG={FLOW_HOME / 'designs/asap7/gcd/config.mk'}",
                              f"WORK_HOME={folder}", "NUM_CORES=4"],
                             cwd=folder, capture_output=True, text=True)
        (folder / "run.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            sys.exit(f"gcd example failed, see {folder / 'run.log'}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Runs every check on inputs that must pass and inputs that must fail.")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "tests"))
    parser.add_argument("--layout", action="store_true", help="also run on the flow's gcd example")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    python = sys.executable
    checks = ROOT / "tests" / "cases" / "checks"
    cases = []

    # NETLIST CHECKS
    cases += [
        ("gated_flops good", "pass", [python, SCRIPTS / "gated_flops.py", checks / "gated_good.v"], {}),
        ("gated_flops half gated", "miss", [python, SCRIPTS / "gated_flops.py", checks / "gated_bad.v"], {}),
        ("gated_flops clock through a NAND", "error", [python, SCRIPTS / "gated_flops.py", checks / "gated_broken.v"], {}),
        ("vt_share good", "pass", [python, SCRIPTS / "vt_share.py", checks / "gated_good.v"], {}),
        ("vt_share 40% SLVT", "miss", [python, SCRIPTS / "vt_share.py", checks / "vt_bad.v"], {}),
        ("vt_share truncated netlist", "error", [python, SCRIPTS / "vt_share.py", checks / "truncated.v"], {}),
    ]

    # SIMULATIONS
    four_state = [python, SCRIPTS / "four_state.py", "--build"]
    scan_shift = [python, SCRIPTS / "scan_shift.py", "--chains", "2", "--longest", "20", "--models", "--build"]
    cases += [
        ("four_state RTL of ncs_top", "pass", four_state + [build / "four_state_rtl"], {}),
        ("four_state interrupt flop without reset", "miss",
         four_state + [build / "four_state_bad", "--rtl", checks / "four_state_bad.sv"], {}),
        ("four_state missing source", "error",
         four_state + [build / "four_state_missing", "--rtl", checks / "missing.sv"], {}),
        ("scan_shift two chains", "pass",
         scan_shift + [build / "scan_good", checks / "scan_good.v", "--lengths", "3,2"], {}),
        ("scan_shift broken chain", "miss", scan_shift + [build / "scan_bad", checks / "scan_bad.v"], {}),
        ("scan_shift chain lengths for too few chains", "error",
         scan_shift + [build / "scan_lengths", checks / "scan_good.v", "--lengths", "3"], {}),
    ]

    # CLOCK AND POWER ON THE GATED EXAMPLE
    example = build / "example"
    example.mkdir(exist_ok=True)
    write_example(example)
    netlist = example / "power_example.v"
    spef = example / "power_example.spef"
    sdc = example / "power_example.sdc"
    models = [cell_models(example), netlist]
    scope = "tb_power_example/u_dut"
    activity = {}
    for workload in ("full_load", "measure", "idle", "idle_open"):
        activity[workload] = simulate(example, "tb_power_example.sv", models, "tb_power_example", workload,
                                      scope.replace("/", "."))

    clock = [TIMER, "-exit", SCRIPTS / "clock_insertion.tcl"]
    example_clock = {"CHECK_DESIGN": netlist, "CHECK_TOP": "power_example", "CHECK_SPEF": spef, "CHECK_SDC": sdc}
    bad_clock = {"CHECK_DESIGN": checks / "clock_bad.v", "CHECK_TOP": "clock_bad",
                 "CHECK_SPEF": checks / "clock_bad.spef", "CHECK_SDC": checks / "clock_bad.sdc"}

    def power(out, *activities, scope=scope):
        return [python, SCRIPTS / "power_share.py", "--netlist", netlist, "--top", "power_example", "--spef", spef,
                "--sdc", sdc, "--scope", scope, "--timer", TIMER, "--out", build / out, "--activity", *activities]

    cases += [
        ("clock_insertion gated example", "pass", clock, example_clock),
        ("clock_insertion long buffer chain", "miss", clock, bad_clock),
        ("clock_insertion missing parasitics", "error", clock, dict(bad_clock, CHECK_SPEF=checks / "missing.spef")),
        ("power_share gated example", "pass",
         power("power_good", activity["full_load"], activity["measure"], activity["idle"]), {}),
        ("power_share gates left open in idle", "miss",
         power("power_bad", activity["full_load"], activity["measure"], activity["idle_open"]), {}),
        ("power_share scope not in the activity", "error",
         power("power_scope", activity["full_load"], activity["measure"], activity["idle"], scope="tb/u_dut"), {}),
        ("power_share busy share of a register", "pass",
         power("power_busy", activity["full_load"], activity["measure"], activity["idle"])
         + ["--busy-register", "stage_0_0", "--busy-name", "stage"], {}),
        ("power_share busy register not in the netlist", "error",
         power("power_no_busy", activity["full_load"], activity["measure"], activity["idle"])
         + ["--busy-register", "u_fft.fft_busy"], {}),
    ]

    # ROUTED GCD EXAMPLE
    if args.layout:
        results = gcd_layout(build.parent / "gcd")
        gcd = results / "6_final.v"
        gcd_simulation = build / "gcd"
        gcd_simulation.mkdir(exist_ok=True)
        gcd_files = [cell_models(gcd_simulation), gcd]
        gcd_activity = [simulate(gcd_simulation, "tb_gcd_power.sv", gcd_files, "tb_gcd_power", workload,
                                 "tb_gcd_power.u_dut") for workload in ("full_load", "measure", "idle")]
        cases += [
            ("clock_insertion routed gcd", "pass", clock,
             {"CHECK_DESIGN": results / "6_final.def", "CHECK_SPEF": results / "6_final.spef",
              "CHECK_SDC": results / "6_final.sdc", "CHECK_CLOCK": "core_clock"}),
            ("power_share routed gcd without clock gates", "miss",
             [python, SCRIPTS / "power_share.py", "--netlist", gcd, "--top", "gcd", "--spef", results / "6_final.spef",
              "--sdc", results / "6_final.sdc", "--scope", "tb_gcd_power/u_dut", "--timer", TIMER,
              "--out", build / "power_gcd", "--activity", *gcd_activity], {}),
        ]

    # RUN
    # Settings of the checks from the caller's environment would change the cases.
    clean = {key: value for key, value in os.environ.items() if not key.startswith("CHECK_") or key == "CHECK_TIMER"}
    passed = 0
    failed = 0
    for name, expected, command, settings in cases:
        environment = dict(clean, **{key: str(value) for key, value in settings.items()})
        run = subprocess.run([str(part) for part in command], cwd=ROOT, env=environment, capture_output=True, text=True)
        output = run.stdout + run.stderr
        figure = re.search(r"^FIGURE \w+ -?[\d.]+$", output, re.MULTILINE)
        if expected == "pass":
            good = run.returncode == 0 and figure
        elif expected == "miss":
            good = run.returncode != 0 and figure
        else:
            good = run.returncode != 0 and not figure
        verdicts = ("FIGURE", "gated_flops", "vt_share", "clock_insertion", "power_share", "four_state", "scan_shift", "power:")
        last = [line for line in output.splitlines() if line.startswith(verdicts)]
        print(f"{'ok  ' if good else 'FAIL'} {name} (expected {expected}, exit {run.returncode}): {'; '.join(last[-3:])}")
        if good:
            passed += 1
        else:
            failed += 1
            print(output[-2000:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
