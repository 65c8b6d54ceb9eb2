#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SIMULATE = os.environ.get("NCS_SIMULATE", str(ROOT / "tools" / "sim.sh"))
OUTPUTS = ("rpt_valid", "irq", "scan_out", "apb_pready", "apb_pslverr")
KIT_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def cell_models(build):
    # The kit ships models of its RVT cells only. The other flavors behave
    # alike, so each gets a renamed copy in the build folder.
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    if len(sources) < 3 or not all(source.is_file() for source in sources):
        raise FileNotFoundError(f"kit cell models not found in {KIT_MODELS}")
    path = build / "cells.v"
    with open(path, "w") as models:
        for flavor in ("R", "L", "SL", "SRAM"):
            for source in sources:
                models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", source.read_text()))
                models.write("\n")
    return path


def design_files(root, netlist, build):
    design = json.loads((root / "design.json").read_text())
    macros = [root / "macros" / f"{macro}.v" for macro in design["macros"]]
    if netlist:
        return [cell_models(build), pathlib.Path(netlist)] + macros
    return [root / name for name in design["files"]] + [root / "tb" / "cells" / "ICGx4_ASAP7_75t_L.v"] + macros


def main():
    parser = argparse.ArgumentParser(description="Four-state run of ncs_top from reset with idle inputs.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="gate-level netlist of ncs_top (default: the RTL in design.json)")
    source.add_argument("--rtl", nargs="+", help="RTL files in place of those in design.json")
    parser.add_argument("--build", default=str(ROOT / "build" / "checks" / "four_state"))
    parser.add_argument("--list", help="write the design's file list here for another bench, and stop")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        if args.rtl:
            files = [pathlib.Path(name) for name in args.rtl]
        else:
            files = design_files(ROOT, args.netlist, build)
        if not args.list:
            files.append(ROOT / "tests" / "checks" / "tb_four_state.sv")
        missing = [str(name) for name in files if not name.is_file()]
        if missing:
            raise FileNotFoundError("missing " + ", ".join(missing))
    except (OSError, KeyError, ValueError) as error:
        print(f"four_state: {error}")
        return 2

    filelist = pathlib.Path(args.list) if args.list else build / "files.f"
    filelist.write_text("".join(f"{name.resolve()}\n" for name in files))
    if args.list:
        return 0
    environment = dict(os.environ, SIM_GATES="1" if args.netlist else "0")
    run = subprocess.run([SIMULATE, "tb_four_state", str(filelist)],
                         cwd=build, env=environment, capture_output=True, text=True)
    log = run.stdout + run.stderr
    (build / "sim.log").write_text(log)

    # RESULTS
    counts = dict(re.findall(r"^four_state: (\w+) unknown (\d+) of [1-9]\d*$", log, re.MULTILINE))
    ended = re.search(r"^four_state: end$", log, re.MULTILINE)
    if run.returncode != 0 or not ended or set(counts) != set(OUTPUTS):
        print(log[-3000:])
        print(f"four_state: the run did not finish with a count for every output (exit {run.returncode})")
        return 2
    unknown = [name for name in OUTPUTS if int(counts[name]) > 0]
    for name in OUTPUTS:
        print(f"{name} unknown in {counts[name]} samples")
    print(f"FIGURE unknown_control_outputs {len(unknown)}")
    if unknown:
        print("four_state: FAIL, unknown after reset: " + ", ".join(unknown))
        return 1
    print("four_state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
