#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ncs_model import fft, lte, scenario  # noqa: E402

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "fft" / "unit"
SOURCES = [
    ROOT / "rtl" / "ncs_clock_gate.sv",
    ROOT / "rtl" / "ncs_sram_128x64.sv",
    ROOT / "macros" / "fakeram7_128x64.v",
    ROOT / "rtl" / "ncs_fft_twiddle.sv",
    ROOT / "rtl" / "ncs_fft_pss_table.sv",
    ROOT / "rtl" / "ncs_fft_radix8.sv",
    ROOT / "rtl" / "ncs_fft_multiplier.sv",
    ROOT / "rtl" / "ncs_fft.sv",
    ROOT / "tb" / "cells" / "ICGx4_ASAP7_75t_L.v",
    HERE / "tb_fft.sv",
]

# BENCH COMMANDS
END, RING, START, RESET_DURING, LANES = range(5)
PSS, SSS, CRS = range(3)
KIND_NAMES = {PSS: "PSS", SSS: "SSS", CRS: "CRS"}
RING_SAMPLES = 3840
RING_WORDS = 1024
CRS_EARLIEST = 200
TEST_NID = 301


# RINGS
def random_ring(rng):
    return rng.integers(-32768, 32768, size=(RING_SAMPLES, 2))


def extreme_ring():
    """Full-scale signs that maximize the real part of bin 97, repeated every 128 samples."""
    n = np.arange(RING_SAMPLES)
    angle = 2 * np.pi * 97 * n / lte.FFT_SIZE
    i = np.where(np.cos(angle) >= 0, 32767, -32768)
    q = np.where(np.sin(angle) >= 0, 32767, -32768)
    return np.stack([i, q], axis=1)


def lte_ring():
    """Two subframes of one cell whose PSS window starts at ring sample 834."""
    cell = scenario.Cell(nid=TEST_NID, timing=2, amplitude=2000.0, phase=0.7)
    samples, _ = scenario.render(scenario.Scenario(samples=RING_SAMPLES, cells=[cell], noise=200.0))
    return samples


def ring_words(ring, rng):
    words = []
    for w in range(RING_WORDS):
        if w < RING_SAMPLES // 4:
            word = 0
            for j in range(4):
                i, q = ring[4 * w + j]
                word |= fft.pack_point((int(i), int(q))) << (32 * j)
        else:
            word = int(rng.integers(0, 1 << 62)) << 66 | int(rng.integers(0, 1 << 62))
        words.append(f"{word:032x}")
    return "\n".join(words) + "\n"


# SCRIPT
class Script:
    def __init__(self):
        self.lines = []
        self.rings = []
        self.transforms = []     # (kind, ring, offset, root, xbuf), None for an interrupted one
        self.current = None

    def command(self, op, *args):
        fields = list(args) + [0] * (4 - len(args))
        self.lines.append(" ".join(str(int(v)) for v in [op] + fields))

    def ring(self, ring):
        self.rings.append(ring)
        self.current = len(self.rings) - 1
        self.command(RING, self.current)

    def lanes(self, on):
        self.command(LANES, int(on))

    def start(self, kind, offset, root=0, xbuf=0):
        self.command(START, kind | (xbuf << 2), offset, root)
        self.transforms.append((kind, self.current, offset, root, xbuf))

    def reset_during(self, kind, offset, root, delay):
        self.command(RESET_DURING, kind, offset, root, delay)
        self.transforms.append(None)


def build_script():
    rng = np.random.default_rng(12811)
    script = Script()

    # Random full-scale samples at every sample phase of the ring word
    script.lanes(False)
    script.ring(random_ring(rng))
    script.start(PSS, 834, root=0)
    script.start(SSS, 697, xbuf=0)
    script.lanes(True)
    script.start(CRS, 12)
    script.start(PSS, 1, root=1)
    script.start(SSS, 3, xbuf=1)
    script.start(CRS, 3712)
    script.start(CRS, 2)

    # Largest sums that a 16-bit input can give
    script.ring(extreme_ring())
    script.start(PSS, 0, root=2)
    script.start(SSS, 131, xbuf=0)
    script.start(CRS, 256)

    # Resets in every cycle of 80 in the load stage and 80 in the middle stage,
    # so that some land between a lane's last input and its completion
    for delay in list(range(60, 140)) + list(range(180, 260)):
        script.reset_during(CRS, 256, 0, delay)
        script.start(CRS, 256)

    # Reset in mid-transform, then a start in the first cycle after it
    script.reset_during(PSS, 834, 0, 150)
    script.start(PSS, 834, root=0)

    # One LTE cell
    script.ring(lte_ring())
    script.start(PSS, 834, root=TEST_NID % 3)
    script.start(SSS, 697, xbuf=1)
    script.start(CRS, 12)
    script.start(CRS, 560)
    script.start(CRS, 972)

    # Lanes off, so the unit clock stops between transforms
    script.lanes(False)
    script.start(PSS, 1000, root=1)
    script.start(SSS, 1001, xbuf=0)

    script.command(END)
    return script


# CHECKS
def sss_detection(x_words):
    """Hypothesis with the largest |sum d(n) X(n)|^2 over all 1008."""
    values = []
    for word in x_words:
        for slot in range(4):
            field = (word >> (16 * slot)) & 0xFFFF
            i = ((field >> 8) & 0xFF) - (256 if field & 0x8000 else 0)
            q = (field & 0xFF) - (256 if field & 0x80 else 0)
            values.append(complex(i, q))
    values = np.array(values[:fft.SYNC_POINTS])
    best = max(range(1008), key=lambda h: abs(np.dot(lte.sss_sequence(h >> 1, 5 * (h & 1)), values)))
    return best


def check(script, log_lines):
    errors = []
    produced = {"H": {}, "X": {}, "C": {}}
    timings = {}
    lane_reads = []
    finished = False
    for line in log_lines:
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag in ("H", "X"):
            produced[tag].setdefault(int(fields[1]), []).append(int(fields[3], 16))
        elif tag == "C":
            produced["C"].setdefault(int(fields[1]), []).append(tuple(int(v) for v in fields[2:]))
        elif tag == "T":
            timings[int(fields[1])] = (int(fields[2]), int(fields[3]), int(fields[4]))
        elif tag == "L":
            lane_reads.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif tag == "E":
            errors.append("bench: " + " ".join(fields[1:]))
        elif tag == "D":
            finished = True
            if int(fields[1]) != 0:
                errors.append(f"bench counted {fields[1]} errors")
    if not finished:
        errors.append("bench did not finish")

    h_words = None
    x_history = {0: [], 1: []}
    cycles = {PSS: [], SSS: [], CRS: []}
    for index, job in enumerate(script.transforms):
        if job is None:
            h_words = None
            continue
        kind, ring_index, offset, root, xbuf = job
        ring = script.rings[ring_index]
        if index not in timings:
            errors.append(f"transform {index} ({KIND_NAMES[kind]}) did not finish")
            continue
        _, start, done = timings[index]
        cycles[kind].append(done - start)
        name = f"transform {index} ({KIND_NAMES[kind]} at {offset})"
        if kind == PSS:
            h_words = fft.pss_transform(ring, offset, root)
            if produced["H"].get(index) != h_words:
                errors.append(f"{name}: H words differ from the model")
        elif kind == SSS:
            x_words = fft.sss_transform(ring, offset, h_words)
            if produced["X"].get(index) != x_words:
                errors.append(f"{name}: X words differ from the model")
            x_history[xbuf].append((done, x_words))
            if ring_index == 2 and offset == 697:
                best = sss_detection(x_words)
                print(f"LTE cell {TEST_NID}: X peaks at hypothesis {best}")
                if best != 2 * TEST_NID:
                    errors.append(f"{name}: SSS of NID {TEST_NID} not found in X")
        else:
            stream = produced["C"].get(index, [])
            expected = fft.crs_transform(ring, offset)
            got = [(k, i, q) for k, i, q, _, _ in stream]
            if got != expected:
                errors.append(f"{name}: CRS stream differs from the model")
            lasts = [k for k, _, _, last, _ in stream if last]
            if lasts != [71]:
                errors.append(f"{name}: crs_last on {lasts}")
            stream_cycles = [c for *_, c in stream]
            if stream_cycles and stream_cycles[0] - start < CRS_EARLIEST:
                errors.append(f"{name}: stream starts {stream_cycles[0] - start} cycles after the start")
            if len(set(stream_cycles)) != len(stream_cycles):
                errors.append(f"{name}: two subcarriers in one cycle")

    checked = 0
    for issue, address, data in lane_reads:
        xbuf, word = address >> 4, address & 15
        contents = [x for done, x in x_history[xbuf] if done <= issue]
        if not contents:
            errors.append(f"lane read of X{xbuf} at cycle {issue} before any SSS result")
            continue
        if contents[-1][word] != data:
            errors.append(f"lane read of X{xbuf} word {word} at cycle {issue}: {data:016x},"
                          f" expected {contents[-1][word]:016x}")
        checked += 1
    if checked < 100:
        errors.append(f"only {checked} lane reads checked")

    counts = fft.access_counts()
    for kind in (PSS, SSS, CRS):
        name = KIND_NAMES[kind]
        print(f"{name}: {counts[name.lower()]} accesses, {min(cycles[kind])} to {max(cycles[kind])} cycles"
              f" from fft_start to fft_done")
    worst = max(cycles[PSS]) + max(cycles[SSS]) + max(cycles[CRS])
    print(f"PSS + SSS + CRS: at most {worst} cycles; {checked} lane reads checked")
    return errors


def tables_current():
    return ((ROOT / "rtl" / "ncs_fft_twiddle.sv").read_text() == fft.twiddle_table_sv()
            and (ROOT / "rtl" / "ncs_fft_pss_table.sv").read_text() == fft.pss_table_sv())


def main():
    if not tables_current():
        print("FAIL: rtl/ncs_fft_twiddle.sv or rtl/ncs_fft_pss_table.sv differs from the model")
        return 1

    BUILD.mkdir(parents=True, exist_ok=True)
    script = build_script()
    vectors = BUILD / "vectors.txt"
    vectors.write_text("\n".join(script.lines) + "\n")
    rng = np.random.default_rng(7)
    for index, ring in enumerate(script.rings):
        Path(f"{vectors}.ring{index}").write_text(ring_words(ring, rng))

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "--assert", "--top-module", "tb_fft",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(BUILD / "obj")]
        + [str(source) for source in SOURCES],
        cwd=BUILD, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        return 1

    log = BUILD / "log.txt"
    run = subprocess.run([str(BUILD / "obj" / "Vtb_fft"), f"+vectors={vectors}", f"+log={log}"],
                         cwd=BUILD, capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        print("FAIL: simulation stopped")
        return 1
    errors = check(script, log.read_text().splitlines())
    if "%Error" in run.stdout + run.stderr:
        errors.append("assertion failed:\n" + (run.stdout + run.stderr).strip())
    for error in errors[:20]:
        print(error)
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
