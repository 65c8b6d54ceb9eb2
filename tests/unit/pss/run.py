#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ncs_model import lte, pss, scenario  # noqa: E402

HERE = Path(__file__).resolve().parent
SOURCES = [
    ROOT / "rtl" / "ncs_clock_gate.sv",
    ROOT / "rtl" / "ncs_sram_2048x39.sv",
    ROOT / "rtl" / "ncs_pss_multiplier.sv",
    ROOT / "rtl" / "ncs_pss_taps.sv",
    ROOT / "rtl" / "ncs_pss.sv",
    ROOT / "tb" / "cells" / "ICGx4_ASAP7_75t_L.v",
    ROOT / "macros" / "fakeram7_2048x39.v",
    HERE / "tb_pss.sv",
]

# BENCH COMMANDS
END, START, SAMPLES, WAIT_DONE, PEAK, BASE, RESET, TIME, IDLE = range(9)
SPACING = 40
FRAME = 2 * pss.HALF_FRAME
PSS_WINDOW = 832
BASE_OFFSET = 37
TIMING_TOLERANCE = 2
FADE_DB = 25.0


class Case:
    """One search: its stream, the commands that drive it and the cells that must be found."""

    def __init__(self, name, log2n, shift, cells, noise, start_time=0, interruptions=(), must_find=True, faded=()):
        """A search from the first subframe mark, or from the first mark after the
        last interruption: (sample index, restart or reset) in increasing order.
        The faded cells are FADE_DB down in the last half-frame of the search."""
        self.name = name
        self.log2n = log2n
        self.shift = shift
        self.cells = list(cells) + list(faded)
        self.faded = list(faded)
        self.start_time = start_time
        self.interruptions = list(interruptions)
        self.must_find = must_find
        self.base = BASE_OFFSET
        if self.interruptions:
            last = self.interruptions[-1][0]
            self.base = BASE_OFFSET + -(-(last - BASE_OFFSET) // lte.SUBFRAME_SAMPLES) * lte.SUBFRAME_SAMPLES
        length = self.base + pss.HALF_FRAME * (1 << log2n) + 8
        stream = scenario.Scenario(samples=length, cells=cells, noise=noise, subframe_phase=BASE_OFFSET, seed=7)
        self.iq, self.marks = scenario.render(stream)

        # Faded cells are added after the rounding of the others
        fade_start = self.base + pss.HALF_FRAME * ((1 << log2n) - 1)
        envelope = np.ones(length)
        envelope[fade_start:] = 10.0 ** (-FADE_DB / 20.0)
        for cell in self.faded:
            signal = scenario.cell_signal(cell, length) * envelope
            self.iq += np.stack([np.rint(signal.real), np.rint(signal.imag)], axis=1).astype(np.int64)
        self.iq = np.clip(self.iq, -scenario.FULL_SCALE - 1, scenario.FULL_SCALE)
        self.peaks = pss.search(self.iq[self.base:], log2n, shift)

    def write(self, folder):
        lines = [
            f"{TIME} {self.start_time}",
            f"{START} {self.log2n} {self.shift}",
        ]
        sent = 0
        for index, kind in self.interruptions:
            lines.append(f"{SAMPLES} {index - sent} {SPACING}")
            sent = index
            if kind == "reset":
                lines.append(f"{RESET} 5")
            lines.append(f"{START} {self.log2n} {self.shift}")
        lines += [
            f"{SAMPLES} {len(self.iq) - sent} {SPACING}",
            f"{WAIT_DONE} {4 * SPACING * 8}",
            f"{BASE} {(self.start_time + self.base) & 0xFFFFFF}",
        ]
        for index, (valid, position, lag, metric) in enumerate(self.peaks):
            lines.append(f"{PEAK} {index} {int(valid)} {position} {lag} {metric}")
        lines.append(f"{PEAK} 12 0 0 0 0")
        lines.append(str(END))
        (folder / f"{self.name}_commands.txt").write_text("\n".join(lines) + "\n")
        samples = [f"{i} {q} {int(mark)}\n" for (i, q), mark in zip(self.iq, self.marks)]
        (folder / f"{self.name}_samples.txt").write_text("".join(samples))

    def timing_error(self, cell, position, lag):
        """Samples between a peak's t_c and the cell's PSS window, modulo a half-frame."""
        expected = (cell.timing + PSS_WINDOW - self.base) % pss.HALF_FRAME
        error = (pss.candidate_timing(position, lag) - expected) % pss.HALF_FRAME
        return min(error, pss.HALF_FRAME - error)

    def missed_cells(self):
        """Cells whose timing is not among the model's peaks of their root."""
        missed = []
        for cell in self.cells if self.must_find else []:
            root = cell.nid % 3
            found = False
            for valid, position, lag, _ in self.peaks[4 * root:4 * root + 4]:
                if valid and self.timing_error(cell, position, lag) <= TIMING_TOLERANCE:
                    found = True
            if not found:
                missed.append(cell.nid)
        return missed

    def fade_errors(self):
        """Timing error of each faded cell at its nearest peak, with the lag of the
        last half-frame alone and with the recorded lag."""
        _, lags = pss.group_maxima(self.iq[self.base:], self.log2n, self.shift)
        errors = []
        for cell in self.faded:
            root = cell.nid % 3
            entries = [(position, lag) for valid, position, lag, _ in self.peaks[4 * root:4 * root + 4] if valid]
            position, lag = min(entries, key=lambda entry: self.timing_error(cell, *entry))
            last_half = int(lags[root, -1, position])
            errors.append((cell.nid, self.timing_error(cell, position, last_half), self.timing_error(cell, position, lag)))
        return errors


def cell_at(nid, window_start, amplitude, seed):
    """Cell whose PSS FFT window starts window_start samples after the search base."""
    timing = (BASE_OFFSET + window_start - PSS_WINDOW) % FRAME
    return scenario.Cell(nid=nid, timing=timing, amplitude=amplitude, seed=seed)


def offsets_case():
    # Window starts 1000 + 1101 k fall on sample offsets 5 k mod 8, all eight of them,
    # and the roots take turns so that every root holds two or three cells.
    cells = [cell_at(3 * (10 + k) + k % 3, 1000 + 1101 * k, 2000.0, k) for k in range(8)]
    return Case("offsets", 0, 22, cells, 500.0, start_time=(1 << 24) - 20)


def interrupted_case():
    # A restart after 1,000 samples, then a reset after 2,000 and a start in the
    # first cycle after it. Only the last search may end, and its base is the
    # next subframe mark.
    cells = [cell_at(7, 3000, 3000.0, 5), cell_at(8, 6000, 2000.0, 6)]
    return Case("interrupted", 1, 23, cells, 400.0, interruptions=[(1000, "restart"), (2000, "reset")])


def full_scale_case(log2n):
    # The strong cell saturates its lag metrics, the weaker one stays below.
    cells = [cell_at(101, 5003, 9000.0, 3), cell_at(57, 2222, 4000.0, 4)]
    return Case(f"full_scale_n{1 << log2n}", log2n, 25, cells, 300.0)


def fade_case():
    # Cell 40 fades in the last of four half-frames, where its best lag is one
    # of the noise. Its window start is even, on the lag grid of position 766
    # and lag 0. Cell 60 of another root stays steady.
    steady = [cell_at(60, 7555, 2000.0, 10)]
    faded = [cell_at(40, 6002, 2000.0, 9)]
    return Case("fade", 2, 22, steady, 500.0, faded=faded)


def ties_case():
    # At this shift the cell and its sidelobes saturate many lags and positions,
    # so the first lag of a group and the earliest positions must win the ties.
    cells = [cell_at(101, 5003, 9000.0, 3)]
    return Case("ties", 0, 19, cells, 300.0, must_find=False)


CASES = {
    "offsets": offsets_case,
    "interrupted": interrupted_case,
    "ties": ties_case,
    "full_scale_n1": lambda: full_scale_case(0),
    "full_scale_n16": lambda: full_scale_case(4),
    "fade": fade_case,
}


def main():
    parser = argparse.ArgumentParser(description="PSS correlator unit test against the model.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit" / "pss")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="default: every case")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    if (ROOT / "rtl" / "ncs_pss_taps.sv").read_text() != pss.taps_module():
        print("rtl/ncs_pss_taps.sv differs from the model: regenerate it with python3 -m ncs_model.pss")
        return 1

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "tb_pss", "--Mdir", str(args.build / "obj"), "-o", "Vtb_pss"]
        + [str(source) for source in SOURCES],
        capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        return 1

    failed = []
    for name in args.case or list(CASES):
        case = CASES[name]()
        case.write(args.build)
        missed = case.missed_cells()
        began = time.monotonic()
        run = subprocess.run(
            [str(args.build / "obj" / "Vtb_pss"), f"+commands={args.build / (name + '_commands.txt')}",
             f"+samples={args.build / (name + '_samples.txt')}"],
            capture_output=True, text=True)
        output = run.stdout + run.stderr
        print(f"== {name}: {len(case.iq)} samples, {time.monotonic() - began:.1f} s")
        print(output.strip())
        if missed:
            print(f"model missed cells {missed}")

        # The last half-frame's lag alone must miss a faded cell, or the case
        # tests nothing. Faded cells sit on the lag grid, so the recorded lag
        # must time them exactly.
        unfaded = False
        mistimed = False
        for nid, last_half, recorded in case.fade_errors():
            print(f"cell {nid}: t_c off by {last_half} samples with the last half-frame's lag, {recorded} with the recorded lag")
            unfaded |= last_half <= TIMING_TOLERANCE
            mistimed |= recorded != 0
        if unfaded:
            print("a faded cell is still timed by its last half-frame")
        if mistimed:
            print("a faded cell is not timed exactly by its recorded lag")
        if run.returncode != 0 or "BENCH PASS" not in output or "%Error" in output or missed or unfaded or mistimed:
            failed.append(name)
    if failed:
        print(f"FAILED: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
