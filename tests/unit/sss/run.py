#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ncs_model import lte, sss  # noqa: E402

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "sss" / "unit"
SOURCES = [
    ROOT / "rtl" / "ncs_clock_gate.sv",
    ROOT / "rtl" / "ncs_sram_256x32.sv",
    ROOT / "rtl" / "ncs_sss_lane.sv",
    ROOT / "rtl" / "ncs_sss_group.sv",
    ROOT / "rtl" / "ncs_sss_hypothesis.sv",
    ROOT / "rtl" / "ncs_sss_metric.sv",
    ROOT / "rtl" / "ncs_sss.sv",
    ROOT / "tb" / "cells" / "ICGx4_ASAP7_75t_L.v",
    ROOT / "macros" / "fakeram7_256x32.v",
    HERE / "tb_sss.sv",
]
LANE_COUNTS = (24, 32, 40, 48)


# X VECTORS
def random_x(rng):
    return sss.pack(rng.integers(-128, 128, size=(62, 2)))


def cell_x(rng, nid, subframe, amplitude=60.0, noise=25.0):
    """X of one cell's SSS after equalization, with a phase error and noise."""
    d = lte.sss_sequence(nid, subframe).astype(float)
    phase = rng.uniform(-0.4, 0.4)
    i = amplitude * d * np.cos(phase) + noise * rng.normal(size=62)
    q = amplitude * d * np.sin(phase) + noise * rng.normal(size=62)
    values = np.stack([i, q], axis=1)
    return sss.pack(np.clip(np.round(values), -128, 127).astype(int))


def mixed_x(parts):
    """Noise-free sum of SSS sequences, parts as (amplitude, nid, subframe)."""
    i = sum(amplitude * lte.sss_sequence(nid, subframe) for amplitude, nid, subframe in parts)
    values = np.stack([np.clip(i, -128, 127), np.zeros(62, dtype=int)], axis=1)
    return sss.pack(values)


def tie_x(value):
    """One subcarrier only, so every hypothesis gets the same metric."""
    values = np.zeros((62, 2), dtype=int)
    values[17] = value
    return sss.pack(values)


def full_scale_x(nid):
    d = lte.sss_sequence(nid, 0)
    values = np.stack([127 * d, 127 * d], axis=1)
    return sss.pack(values)


# JOB LISTS
class Plan:
    def __init__(self):
        self.jobs = []
        self.x = []
        self.expected = []
        self.sums = [0] * sss.HYPOTHESES
        self.xbuf = 0

    def detect(self, x_list, swaps, gaps):
        """One detection: a sweep per repetition, the last one reported."""
        sums = None
        for index, (x_words, swap, gap) in enumerate(zip(x_list, swaps, gaps)):
            first = index == 0
            last = index == len(x_list) - 1
            energies = sss.sweep(x_words, swap)
            sums = sss.accumulate(sums, energies, first)
            self.jobs.append((gap << 4) | (self.xbuf << 3) | (first << 2) | (last << 1) | swap)
            self.x.extend(x_words)
            self.xbuf ^= 1
        self.expected.append(sss.best(sums))
        self.sums = sums

    def abort(self, x_words):
        """A sweep cut short by a core reset, which reports nothing."""
        self.jobs.append((1 << 20) | (self.xbuf << 3) | 0b110)
        self.x.extend(x_words)
        self.xbuf ^= 1


def build_plan(lanes, seed):
    rng = np.random.default_rng(seed + lanes)
    plan = Plan()
    plan.detect([random_x(rng)], [0], [0])
    plan.detect([cell_x(rng, 0, 0), cell_x(rng, 0, 5), cell_x(rng, 0, 0)], [0, 1, 0], [0, 2, 0])
    plan.detect([cell_x(rng, 499, 5), cell_x(rng, 499, 5)], [0, 0], [37, 1])
    plan.detect([random_x(rng), random_x(rng)], [0, 1], [0, 2])
    plan.detect([cell_x(rng, 499, 0)], [0], [0])
    plan.detect([cell_x(rng, 0, 5), cell_x(rng, 0, 0)], [0, 1], [0, 0])
    plan.abort(random_x(rng))
    plan.detect([tie_x((0, 0))], [0], [0])
    # Neighbouring hypotheses take the best and then fall between the old and
    # the new best, take the second and then fall below it, and open a sweep
    # as its best two below the last sweep's second.
    plan.detect([mixed_x([(30, 3, 0), (45, 200, 0), (38, 200, 5)])], [0], [0])
    plan.detect([mixed_x([(50, 3, 0), (40, 200, 0), (34, 200, 5)])], [0], [0])
    plan.detect([mixed_x([(50, 0, 0), (30, 0, 5)])], [0], [0])
    plan.detect([tie_x((-128, 77))], [1], [2])
    if lanes == 48:
        # 35 full-scale repetitions pass 2^32, so the sums saturate.
        x_words = full_scale_x(7)
        plan.detect([x_words] * 35, [0] * 35, [0] * 35)
    return plan


def write_vectors(plan, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "jobs.mem").write_text("".join(f"{job:06x}\n" for job in plan.jobs))
    (folder / "x.mem").write_text("".join(f"{word:016x}\n" for word in plan.x))
    (folder / "expected.mem").write_text(
        "".join(f"{(h << 64) | (best << 32) | second:019x}\n" for h, best, second in plan.expected)
    )
    (folder / "sums.mem").write_text("".join(f"{value:08x}\n" for value in plan.sums))


# BUILD AND RUN
def run(lanes, seed):
    plan = build_plan(lanes, seed)
    folder = BUILD / f"lanes{lanes}"
    write_vectors(plan, folder)
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL",
        "--top-module", "tb_sss", "--Mdir", str(folder / "obj"),
        f"-GLANES={lanes}", f"-GJOBS={len(plan.jobs)}", f"-GRESULTS={len(plan.expected)}",
        f'-GVECTORS="{folder}"',
    ] + [str(source) for source in SOURCES]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        return False
    simulation = subprocess.run(
        [str(folder / "obj" / "Vtb_sss"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
        capture_output=True, text=True,
    )
    output = simulation.stdout + simulation.stderr
    (folder / "simulation.log").write_text(output)
    lines = output.splitlines()
    shown = [line for line in lines if "ERROR" in line or "%Error" in line]
    timed = [line for line in lines if "cycles per symbol" in line]
    verdict = [line for line in lines if "PASS" in line or "FAIL" in line]
    print(f"LANES {lanes}: {len(plan.jobs)} sweeps, {len(plan.expected)} results, "
          f"{len(timed)} back-to-back sweeps at {sss.symbol_cycles(lanes)} cycles")
    for line in shown[:20] + verdict:
        print("  " + line)
    return simulation.returncode == 0 and f"PASS LANES {lanes}" in output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=list(LANE_COUNTS))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    failed = [lanes for lanes in arguments.lanes if not run(lanes, arguments.seed)]
    if failed:
        print(f"FAIL at LANES {failed}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
