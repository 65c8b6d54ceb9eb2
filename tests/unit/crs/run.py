#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ncs_model import crs, lte  # noqa: E402

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "crs" / "unit"
SOURCES = [
    ROOT / "rtl" / "ncs_clock_gate.sv",
    ROOT / "rtl" / "ncs_crs_sequence.sv",
    ROOT / "rtl" / "ncs_crs_square.sv",
    ROOT / "rtl" / "ncs_crs_divider.sv",
    ROOT / "rtl" / "ncs_crs.sv",
    ROOT / "tb" / "cells" / "ICGx4_ASAP7_75t_L.v",
    HERE / "tb_crs.sv",
]

# BENCH COMMANDS
END, START, SYMBOL, SUBCARRIER, FINISH, EXPECT, RESET, WAIT_IDLE = range(8)
READY_CYCLES = 200


def digit_reversed_order():
    """Subcarriers in the output order of a 8 x 8 x 2 decimation-in-frequency FFT."""
    bin_to_k = {int(b): k for k, b in enumerate(lte.SUBCARRIER_BINS)}
    order = []
    for position in range(lte.FFT_SIZE):
        low, rest = position % 2, position // 2
        middle, high = rest % 8, rest // 8
        fft_bin = high + 8 * middle + 64 * low
        if fft_bin in bin_to_k:
            order.append(bin_to_k[fft_bin])
    return order


def channel(rng, timing):
    """Two-path channel response on the 72 subcarriers with a timing offset in samples."""
    bins = lte.SUBCARRIER_BINS.astype(float)
    bins[bins >= 64] -= lte.FFT_SIZE
    delay = rng.uniform(1.0, 4.0)
    paths = rng.normal(size=2) + 1j * rng.normal(size=2)
    paths /= np.sqrt(np.sum(np.abs(paths) ** 2))
    response = paths[0] + paths[1] * np.exp(-2j * np.pi * bins * delay / lte.FFT_SIZE)
    return response * np.exp(-2j * np.pi * bins * timing / lte.FFT_SIZE)


def symbol_values(rng, nid, ns, l, response, amplitude, noise, drift):
    values = (rng.choice([-1.0, 1.0], 72) + 1j * rng.choice([-1.0, 1.0], 72)) / np.sqrt(2)
    for k, value in lte.crs_pilots(ns, l, nid):
        values[k] = value
    received = amplitude * response * values * np.exp(1j * drift)
    received += noise * (rng.normal(size=72) + 1j * rng.normal(size=72)) / np.sqrt(2)
    i = np.clip(np.round(received.real), -32768, 32767).astype(int)
    q = np.clip(np.round(received.imag), -32768, 32767).astype(int)
    return i, q


def full_scale_values():
    """Every subcarrier at -32768 - 32768j, the largest |y|^2 of the stream."""
    return np.full(72, -32768), np.full(72, -32768)


class Script:
    def __init__(self):
        self.lines = []
        self.model = None

    def command(self, op, *args):
        fields = list(args) + [0] * (5 - len(args))
        self.lines.append(" ".join(str(int(v)) for v in [op] + fields))

    def start(self, nid):
        self.model = crs.Measurement(nid)
        self.command(START, nid)

    def symbol(self, ns, l, i, q, order, rng=None, gap=READY_CYCLES, wait=True):
        self.command(SYMBOL, ns, l, gap)
        stream = []
        for position, k in enumerate(order):
            idle = 0 if rng is None else int(rng.integers(0, 3) == 0)
            last = position == len(order) - 1
            self.command(SUBCARRIER, idle, k, i[k], q[k], last)
            stream.append((k, int(i[k]), int(q[k])))
        self.model.symbol(ns, l, stream)
        if wait:
            self.command(WAIT_IDLE)

    def finish(self, early=False):
        self.command(FINISH, int(early))
        expected = self.model.finish()
        self.command(EXPECT, *expected)
        return expected


def cell_case(script, rng, nid, subframe, order, amplitude, noise, streamed=None):
    response = channel(rng, timing=rng.uniform(-3.0, 3.0))
    script.start(nid)
    symbols = 0
    for slot in (2 * subframe, 2 * subframe + 1, 2 * subframe + 2, 2 * subframe + 3):
        for l in lte.CRS_SYMBOLS:
            drift = 0.002 * symbols
            i, q = symbol_values(rng, nid, slot % 20, l, response, amplitude, noise, drift)
            script.symbol(slot % 20, l, i, q, order, rng=streamed)
            symbols += 1
    rsrp, rssi, rsrq = script.finish()
    pilot_power = amplitude ** 2 * np.mean(np.abs(response) ** 2)
    error = 10 * np.log10(rsrp * 2 ** (crs.RSRP_SHIFT - 5) / pilot_power)
    print(f"NID {nid:3d}: rsrp {rsrp} ({error:+.2f} dB from the channel), rssi {rssi},"
          f" rsrq {rsrq} ({10 * np.log10(rsrq / 2 ** crs.RSRQ_FRACTION):.2f} dB)")


def build_script():
    rng = np.random.default_rng(36211)
    script = Script()
    fft_order = digit_reversed_order()

    # Three cells over two subframes each
    cell_case(script, rng, 0, 0, fft_order, amplitude=3000.0, noise=300.0)
    cell_case(script, rng, 250, 5, list(rng.permutation(72)), amplitude=800.0, noise=200.0, streamed=rng)
    cell_case(script, rng, 503, 8, fft_order, amplitude=12000.0, noise=40.0)

    # Lone odd slot, stale even slot and finish with two even slots held
    response = channel(rng, timing=1.0)
    script.start(17)
    for ns, l in ((3, 0), (4, 0), (4, 4), (6, 0)):
        i, q = symbol_values(rng, 17, ns, l, response, 2000.0, 100.0, 0.0)
        script.symbol(ns, l, i, q, fft_order, gap=READY_CYCLES + 37)
    script.finish()

    # One symbol, finish issued while the symbol is still being accumulated
    script.start(101)
    i, q = symbol_values(rng, 101, 10, 0, response, 500.0, 50.0, 0.0)
    script.symbol(10, 0, i, q, fft_order, wait=False)
    script.finish(early=True)

    # No symbol at all
    script.start(2)
    script.finish()

    # Full scale in one odd slot saturates RSRP
    script.start(400)
    i, q = full_scale_values()
    script.symbol(1, 4, i, q, fft_order)
    script.finish()

    # Reset in mid-stream, then a measurement from the first cycle after it
    script.start(77)
    i, q = symbol_values(rng, 77, 0, 0, response, 1500.0, 100.0, 0.0)
    script.command(SYMBOL, 0, 0, READY_CYCLES)
    for k in fft_order[:30]:
        script.command(SUBCARRIER, 0, k, i[k], q[k], 0)
    script.command(RESET, 4, 1)
    script.start(77)
    for ns, l in ((0, 0), (0, 4), (1, 0), (1, 4)):
        i, q = symbol_values(rng, 77, ns, l, response, 1500.0, 100.0, 0.0)
        script.symbol(ns, l, i, q, fft_order)
    script.finish()

    # One lone slot of unit pilots among silent pairs, where the rounded
    # means make RSRQ saturate
    script.start(5)
    silent = np.zeros(72, dtype=int)
    i = np.zeros(72, dtype=int)
    for k, value in lte.crs_pilots(1, 0, 5):
        i[k] = 1 if value.real > 0 else -1
    script.symbol(1, 0, i, silent, fft_order)
    for ns, l in ((2, 0), (2, 4), (3, 0), (3, 4), (4, 0), (5, 0)):
        script.symbol(ns, l, silent, silent, fft_order)
    script.finish()

    script.command(END)
    return script


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    script = build_script()
    vectors = BUILD / "vectors.txt"
    vectors.write_text("\n".join(script.lines) + "\n")

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "tb_crs",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(BUILD / "obj")]
        + [str(source) for source in SOURCES],
        cwd=BUILD, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        return 1

    run = subprocess.run([str(BUILD / "obj" / "Vtb_crs"), f"+vectors={vectors}"],
                         cwd=BUILD, capture_output=True, text=True)
    print(run.stdout.strip())
    if run.returncode != 0 or "PASS" not in run.stdout:
        print(run.stderr.strip())
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
