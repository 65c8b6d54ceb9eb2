#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ncs_model import capture  # noqa: E402

HERE = Path(__file__).resolve().parent
SOURCES = [
    ROOT / "rtl" / "ncs_clock_gate.sv",
    ROOT / "rtl" / "ncs_sram_256x128.sv",
    ROOT / "rtl" / "ncs_pss_multiplier.sv",
    ROOT / "rtl" / "ncs_nco_table.sv",
    ROOT / "rtl" / "ncs_capture.sv",
    ROOT / "tb" / "cells" / "ICGx4_ASAP7_75t_L.v",
    ROOT / "macros" / "fakeram_256x128.v",
    HERE / "tb_capture.sv",
]

# BENCH COMMANDS
END, CFO, SAMPLE, ARM, READ, IDLE, WAIT_DONE, CHECK_TIME, RESET, REQUEST = range(10)
MIN_SPACING = 40
READ_BURST = 15


class Script:
    """Command file for the bench and the model state that predicts its outputs."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.rot = []
        self.time = 0
        self.cfo = 0
        self.waiting = False
        self.start = None
        self.window = None
        self.ring = {}
        self.requested = True

    def command(self, *fields):
        self.lines.append(" ".join(str(field) for field in fields))

    def set_cfo(self, step):
        self.cfo = step
        self.command(CFO, step & 0xFFFF)

    def sample(self, spacing=None, iq=None):
        if iq is None:
            iq = self.rng.integers(-32768, 32768, size=2)
            if self.rng.random() < 0.02:
                iq = np.array([-32768, -32768])
        subframe = int(self.rng.random() < 0.1)
        if spacing is None:
            spacing = int(self.rng.integers(MIN_SPACING, MIN_SPACING + 30))
        word = ((int(iq[0]) & 0xFFFF) << 16) | (int(iq[1]) & 0xFFFF)
        self.command(SAMPLE, word, subframe, spacing)

        t = self.time
        self.time = (self.time + 1) & capture.TIME_MASK
        if self.waiting and t == self.start:
            self.waiting = False
            self.window = []
        if self.waiting or (self.window is None and not self.requested):
            return
        rot = capture.derotate(np.array([iq]), self.cfo, t)[0]
        self.rot.append((int(rot[0]), int(rot[1]), subframe, t))
        if self.window is not None:
            self.window.append(rot)
            if len(self.window) % capture.SAMPLES_PER_WORD == 0:
                word_index = len(self.window) // capture.SAMPLES_PER_WORD - 1
                self.ring[word_index] = capture.ring_words(self.window[-capture.SAMPLES_PER_WORD:])[0]
            if len(self.window) == capture.WINDOW_SAMPLES:
                self.window = None

    def request(self, on):
        self.command(REQUEST, int(on))
        self.requested = on

    def arm(self, start):
        self.command(ARM, start)
        self.waiting = True
        self.start = start
        self.window = None

    def read(self, word):
        self.command(READ, word, f"{self.ring[word]:032x}")

    def read_burst(self, words):
        """Reads on consecutive cycles with one free cycle after every 15, as the FFT issues them."""
        cycles = 0
        for index, word in enumerate(words):
            if index and index % READ_BURST == 0:
                self.command(IDLE, 1)
                cycles += 1
            self.read(word)
            cycles += 1
        return cycles

    def written_words(self):
        if self.window is None:
            return []
        # Words whose write has certainly ended: at least one later sample has gone in.
        complete = (len(self.window) - 1) // capture.SAMPLES_PER_WORD
        return list(range(max(0, complete)))

    def reset(self, cycles, settle):
        self.command(RESET, cycles, settle)
        self.time = 0
        self.waiting = False
        self.window = None

    def write(self, folder):
        self.command(END)
        (folder / "commands.txt").write_text("\n".join(self.lines) + "\n")
        (folder / "rot.txt").write_text("".join(f"{i} {q} {s} {t}\n" for i, q, s, t in self.rot))


def capture_with_reads(script, lead, cfo_steps):
    """Arm ahead of time, then capture a window while the FFT reads words already written."""
    start = script.time + lead
    script.arm(start)
    for index in range(lead + capture.WINDOW_SAMPLES + 20):
        if index == lead + 2000:
            script.set_cfo(cfo_steps[1])
        written = script.written_words()
        if written and index % 7 == 0:
            words = list(script.rng.choice(written, size=min(len(written), 36)))
            script.sample(spacing=2)
            cycles = script.read_burst(words)
            script.command(IDLE, max(0, MIN_SPACING - 2 - cycles))
        else:
            script.sample(spacing=MIN_SPACING if index % 5 == 0 else None)
    script.command(WAIT_DONE, 200)


def build_script(seed):
    script = Script(seed)

    # Rounding ties and the extremes at phase 0, where C(0) = 32767 puts the
    # products of +-16384 exactly half an LSB from the rounding point
    script.set_cfo(0)
    for iq in ([16384, -16384], [-16384, 16384], [-32768, 32767], [32767, -32768], [1, -1]):
        script.sample(iq=np.array(iq))

    # Free-running derotation, then a capture with reads during it
    script.set_cfo(int(script.rng.integers(-32768, 32768)))
    for _ in range(100):
        script.sample()
    script.command(CHECK_TIME, script.time)
    capture_with_reads(script, 80, [script.cfo, int(script.rng.integers(-32768, 32768))])

    # No derotation without a consumer, but for the capture window
    script.request(False)
    for _ in range(20):
        script.sample()
    capture_with_reads(script, 30, [script.cfo, script.cfo])
    for _ in range(20):
        script.sample()
    script.request(True)
    for _ in range(5):
        script.sample()

    # Whole ring through the read port
    script.read_burst(list(range(960)))
    script.command(IDLE, 4)

    # Reset while armed, then a read and a sample in the first cycle after it
    script.arm(script.time + 100)
    for _ in range(10):
        script.sample()
    script.command(IDLE, MIN_SPACING)
    script.reset(6, 0)
    script.read(17)
    script.sample()
    script.command(CHECK_TIME, 1)

    # A second capture at the fastest sample rate
    for _ in range(64):
        script.sample(spacing=MIN_SPACING)
    script.set_cfo(-1234)
    start = script.time + 70
    script.arm(start)
    for _ in range(70 + capture.WINDOW_SAMPLES + 4):
        script.sample(spacing=MIN_SPACING)
    script.command(WAIT_DONE, 200)
    script.read_burst(list(range(960)))
    script.command(IDLE, 4)
    script.command(CHECK_TIME, script.time)
    return script


def main():
    parser = argparse.ArgumentParser(description="Capture writer unit test against the model.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit" / "capture")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    if (ROOT / "rtl" / "ncs_nco_table.sv").read_text() != capture.table_module():
        print("rtl/ncs_nco_table.sv differs from the model: regenerate it with python3 -m ncs_model.capture")
        return 1

    script = build_script(args.seed)
    script.write(args.build)

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "tb_capture", "--Mdir", str(args.build / "obj"), "-o", "Vtb_capture"]
        + [str(source) for source in SOURCES],
        capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        return 1

    run = subprocess.run(
        [str(args.build / "obj" / "Vtb_capture"), f"+commands={args.build / 'commands.txt'}",
         f"+rot={args.build / 'rot.txt'}"],
        capture_output=True, text=True)
    output = run.stdout + run.stderr
    print(output.strip())
    passed = run.returncode == 0 and "BENCH PASS" in output and "%Error" not in output
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
