#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent

SOURCES = [
    ROOT / "rtl" / "ncs_sync.sv",
    ROOT / "rtl" / "ncs_reset_sync.sv",
    ROOT / "rtl" / "ncs_clock_gate.sv",
    ROOT / "rtl" / "ncs_apb_bridge.sv",
    ROOT / "rtl" / "ncs_regs.sv",
    ROOT / "rtl" / "ncs_report_fifo.sv",
    ROOT / "tb" / "cells" / "ICGx4_ASAP7_75t_L.v",
    HERE / "tb_apb.sv",
]


def main():
    parser = argparse.ArgumentParser(description="APB and register file testbench")
    parser.add_argument("--build", default=str(ROOT / "build" / "regs" / "apb"))
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Keep the bench in one C++ function, because a split initial block loses
    # its fork bookkeeping and fails to compile. The C++ is built without
    # optimization, since the build takes far longer than the run.
    compile_command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "--top-module", "tb_apb",
        "-Wno-fatal", "--assert", "--timescale", "1ps/1ps",
        "--output-split-cfuncs", "0", "--output-split", "0",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "--Mdir", str(build / "obj"),
        "-o", "tb_apb",
    ] + [str(source) for source in SOURCES]
    result = subprocess.run(compile_command, cwd=build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("apb: build failed")
        return 1

    failed = False
    for seed in args.seeds:
        run = subprocess.run(
            [str(build / "obj" / "tb_apb"), f"+verilator+seed+{seed}"],
            cwd=build, capture_output=True, text=True,
        )
        (build / f"seed{seed}.log").write_text(run.stdout + run.stderr)
        lines = run.stdout.splitlines()
        passed = run.returncode == 0 and "PASS" in lines
        for line in lines:
            if line.startswith(("FAIL", "core reset", "register")):
                print(f"seed {seed}: {line}")
        print(f"apb: seed {seed} {'passed' if passed else 'FAILED'}")
        failed = failed or not passed

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
