#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "bench"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
KIT_MACROS = ("fakeram_256x128", "fakeram7_2048x39", "fakeram7_256x32")

# The kit's SRAM models OR a write into the old word, so a corrected copy is
# built at run time. The clock gate cell gets a plain latch model.
CLOCK_GATE_MODEL = """\
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def models():
    folder = BUILD / "models"
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    own = {path.stem for path in (ROOT / "macros").glob("*.v")}
    for name in KIT_MACROS:
        if name in own:
            continue
        text = (PLATFORM / f"{name}.v").read_text()
        text = re.sub(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "<= wd_in", text)
        path = folder / f"{name}.v"
        path.write_text(text)
        paths.append(path)
    path = folder / "ICGx4_ASAP7_75t_L.sv"
    path.write_text(CLOCK_GATE_MODEL)
    paths.append(path)
    paths.extend(sorted((ROOT / "macros").glob("*.v")))
    return paths


def sources():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    return files, bench


def lane_bench(bench, lanes, folder):
    """Copies of the bench whose design instance takes the lane count."""
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for path in bench:
        text = path.read_text()
        text = text.replace("ncs_top dut (", f"ncs_top #(.LANES({lanes})) dut (")
        copy = folder / path.name
        copy.write_text(text)
        paths.append(copy)
    return paths


def build(lanes, threads):
    folder = BUILD / f"lanes{lanes}"
    files, bench = sources()
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--assert", "-j", str(threads), "--top-module", "ncs_tb",
        "-y", str(ROOT / "rtl"), "--Mdir", str(folder), "-o", "ncs_tb",
    ]
    command += [str(path) for path in models() + files + lane_bench(bench, lanes, folder)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit(f"build at LANES {lanes} failed")
    return folder / "ncs_tb"


def run(binary, test, period_ns=0.94):
    started = time.time()
    result = subprocess.run([str(binary), f"+test={test}", f"+period_ns={period_ns}"], cwd=ROOT,
                            capture_output=True, text=True)
    seconds = time.time() - started
    # The simulator's own summary follows $finish, with lines that begin with '- '
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and lines and lines[-1] == "BENCH PASS"
    return passed, seconds, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Run testbench runs at several lane counts.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[24, 32, 40, 48])
    parser.add_argument("--runs", nargs="+", default=["detect"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    failures = 0
    for lanes in arguments.lanes:
        binary = build(lanes, arguments.threads)
        for test in arguments.runs:
            passed, seconds, output = run(binary, test)
            figures = [line for line in output.splitlines() if line.startswith("FIGURE")]
            print(f"LANES {lanes:2d} {test:13s} {'pass' if passed else 'FAIL'} {seconds:6.1f} s "
                  + " ".join(figures))
            if arguments.verbose or not passed:
                print(output[-3000:])
            failures += not passed
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
