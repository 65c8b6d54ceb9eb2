#!/usr/bin/env python3
import argparse
import importlib
import importlib.util
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ncs_model import lte
from ncs_model.scenario import FULL_SCALE, Cell, Scenario, cell_signal, pack_samples, render

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

# REGISTERS
ID = 0x000
CONTROL = 0x004
COMMAND = 0x008
STATUS = 0x00C
REPORT_LEVEL = 0x010
INT_STATUS = 0x014
INT_ENABLE = 0x018
CFG_SEARCH = 0x020
CFG_DETECT = 0x024
CFG_MEASURE = 0x028
CFO_STEP = 0x02C
COUNT_JOBS = 0x030
COUNT_REPORTS = 0x034
COUNT_REFUSED = 0x038
CONTEXT = 0x800

ID_VALUE = 0x4E435301
OP_SEARCH = 1
OP_DETECT = 2
OP_MEASURE = 3

STATUS_BUSY = 1 << 0
STATUS_CAPTURING = 1 << 5
STATUS_WAITING = 1 << 6

EVENT_DONE = 1 << 0
EVENT_PUSHED = 1 << 1
EVENT_REFUSED = 1 << 2
EVENT_BAD_OP = 1 << 3

# TESTBENCH PROGRAM
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_STREAM = 0x03
OP_REPORTS = 0x04
OP_FIGURE = 0x05
OP_RATE = 0x06
OP_SPACING = 0x07
OP_READY = 0x08
OP_IRQ = 0x09
OP_WAIT_IRQ = 0x0A
OP_CYCLES = 0x0B
OP_PCLK_CYCLES = 0x0C
OP_CORE_RESET = 0x0D
OP_APB_RESET = 0x0E
OP_START = 0x0F
OP_JOIN = 0x10
OP_QUIET = 0x11
OP_POLL = 0x12
OP_WRITE_ERROR = 0x13
OP_READ_ERROR = 0x14
OP_RUN = 0x15
OP_WRITE_ANY = 0x16
OP_READ_AFTER = 0x17
OP_MARK = 0x18

READY_ALWAYS = 0
READY_LOW = 1
READY_RANDOM = 2

OUTCOME_OKAY = 0
OUTCOME_ERROR = 1
OUTCOME_ANY = 2

WORKLOADS = {"full_load": 0, "measure": 1, "idle": 2}
IMMEDIATELY = 0xFFFFFFFF

# TIMING
HALF_FRAME = lte.HALF_FRAME_SAMPLES
WINDOW_SAMPLES = 3840
WINDOW_LEAD = 64
WINDOW_GAP = 2048
PSS_OFFSET = 834
PSS_IN_SLOT = lte.window_offset(lte.PSS_SYMBOL)
LOOP = 2 * HALF_FRAME
FADE_DB = 25.0


def command(op, first, count):
    return op | (first << 8) | (count << 14)


def cfg_search(log2n, shift, threshold):
    return log2n | (shift << 3) | (threshold << 8)


def cfg_detect(repetitions, spacing, measure=False):
    return repetitions | (spacing << 5) | (int(measure) << 7)


def reference_of(cell, subframe=0):
    """Sample time of the PSS FFT window of a cell in subframe 0 or 5."""
    return (cell.timing + PSS_IN_SLOT + (HALF_FRAME if subframe == 5 else 0)) % LOOP


def found_context(cell, restart=0):
    """Context words of a cell as a search would leave them, with base 0."""
    reference = (reference_of(cell) - restart) % LOOP
    t_c = reference % HALF_FRAME
    code = (t_c + 126) % HALF_FRAME
    position = code // 8
    lag = (code % 8) // 2
    metric = 1000
    root = cell.nid % 3
    word0 = 1 | (1 << 1) | (root << 3) | (lag << 5) | (position << 7) | (metric << 18)
    return [word0, t_c, reference, 0, 0, 0, 0, 0]


def detected_context(cell):
    words = found_context(cell)
    words[0] = (words[0] & ~0x6) | (2 << 1)
    words[1] |= (cell.nid << 14) | (1 << 24)
    return words


class Case:
    def __init__(self, name, scene, watchdog_us, faded=(), fade_span=None):
        self.name = name
        self.scene = scene
        self.watchdog_us = watchdog_us
        self.words = []
        self.sample = 0
        self.segments = [(0, [])]
        self.lost = set()
        self.waits = []
        self.reports = None
        self.faded = list(faded)
        iq, marks = render(scene)

        # Faded cells are added after the rounding of the others
        if faded:
            envelope = np.ones(scene.samples)
            if fade_span is not None:
                envelope[fade_span[0]:fade_span[1]] = 10.0 ** (-FADE_DB / 20.0)
            for cell in faded:
                signal = cell_signal(cell, scene.samples) * envelope
                iq = iq + np.stack([np.rint(signal.real), np.rint(signal.imag)], axis=1).astype(np.int64)
            iq = np.clip(iq, -FULL_SCALE - 1, FULL_SCALE)
        self.iq = iq
        self.marks = marks

    # PROGRAM WORDS
    def op(self, code, immediate=0, *extra):
        self.words.append((code << 24) | (immediate & 0xFFFFFF))
        self.words.extend(word & 0xFFFFFFFF for word in extra)

    def entry(self, address, value):
        start, entries = self.segments[-1]
        entries.append((self.sample - start, [(address, value)]))

    def stream(self, sample):
        if sample < self.sample:
            raise ValueError(f"{self.name}: stream to {sample} after {self.sample}")
        self.sample = sample
        self.op(OP_STREAM, sample)

    def run(self, sample):
        self.op(OP_RUN, sample)

    def write(self, address, value):
        self.op(OP_WRITE, address, value)
        self.entry(address, value)

    def write_error(self, address, value):
        self.op(OP_WRITE_ERROR, address, value)

    def write_context(self, context, words):
        for index, word in enumerate(words):
            self.write(CONTEXT + 32 * context + 4 * index, word)

    def read(self, address, value, mask=0xFFFFFFFF):
        self.op(OP_READ, address, value, mask)

    def read_error(self, address):
        self.op(OP_READ_ERROR, address)

    def reports_by(self, count, last_sample):
        self.op(OP_REPORTS, count, last_sample)

    def reports_all(self, last_sample):
        """Wait for every report of the commands given so far."""
        self.op(OP_REPORTS, 0, last_sample)
        segment = len(self.segments) - 1
        self.waits.append((len(self.words) - 2, segment, len(self.segments[segment][1])))

    def poll(self, address, value, mask, last_sample):
        self.op(OP_POLL, address, value, mask, last_sample)

    def figure(self, workload, end):
        self.op(OP_FIGURE, WORKLOADS[workload] | (int(end) << 8))

    def end(self):
        self.op(OP_END)

    # EXPECTED REPORTS
    def looped(self, first, count):
        index = (first + np.arange(count)) % len(self.iq)
        return self.iq[index], self.marks[index]

    def expect(self, total_samples, engine=None):
        """Reports of the jobs that finish within the run's samples."""
        if engine is None:
            from ncs_model import engine

        reports = []
        counts = {}
        boundaries = [start for start, _ in self.segments[1:]] + [total_samples]
        for index, ((start, entries), stop) in enumerate(zip(self.segments, boundaries)):
            if index in self.lost:
                for position in range(len(entries) + 1):
                    counts[index, position] = len(reports)
                continue

            # The model sees samples beyond the run, for jobs that the run leaves unfinished
            iq, marks = self.looped(start, stop - start + 2 * LOOP)
            model = engine.Engine(iq, marks)
            counts[index, 0] = len(reports)
            for position, (time, writes) in enumerate(entries):
                for register, value in writes:
                    first_report = len(model.reports)
                    first_job = len(model.jobs)
                    model.write(time, register, value)
                    added = model.reports[first_report:]
                    if len(model.jobs) > first_job:
                        end = model.jobs[-1][2]
                        if end is not None and end > stop - start:
                            added = []
                    reports.extend(added)
                counts[index, position + 1] = len(reports)
        for word, segment, position in self.waits:
            self.words[word] |= counts[segment, position]
        self.reports = reports
        return reports

    # FILES
    def write_files(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        note = f"// Generated by {GENERATOR}. Do not edit.\n"

        samples = pack_samples(self.iq)
        text = note + "".join(f"{word:08x}\n" for word in samples)
        (folder / "samples.hex").write_text(text)

        reports = self.reports or []
        header = [len(self.iq), self.scene.subframe_phase, len(reports), self.watchdog_us]
        text = note + "".join(f"{word:08x}\n" for word in header + self.words)
        (folder / "program.hex").write_text(text)

        text = note + "".join(f"{word:016x}\n" for word in reports)
        if not reports:
            text += "0000000000000000\n"
        (folder / "expected.hex").write_text(text)


def prologue(case, enables=0xFF, cfo_step=0):
    case.write(INT_ENABLE, enables)
    case.write(CONTROL, 1)
    if cfo_step:
        case.write(CFO_STEP, cfo_step & 0xFFFF)


def search_cells():
    """Eight cells whose timing covers every offset modulo 8 samples."""
    nids = (0, 301, 155, 3, 499, 68, 212, 97)
    cells = []
    for index, nid in enumerate(nids):
        timing = 1100 * index + 37 + index
        cells.append(Cell(nid=nid, timing=timing, amplitude=1800, seed=index + 1))
    return cells


def frame_start(window, subframe=0):
    """Cell timing that puts the PSS of a subframe exactly at a window's PSS offset."""
    timing = window + PSS_OFFSET - PSS_IN_SLOT
    if subframe == 5:
        timing -= HALF_FRAME
    return timing % LOOP


# RUNS
def case_search(settings):
    scene = Scenario(samples=LOOP, cells=search_cells(), noise=300, subframe_phase=100, seed=11)
    case = Case("search", scene, watchdog_us=1500)
    prologue(case)
    case.op(OP_READY, READY_LOW)
    case.write(CFG_SEARCH, cfg_search(0, settings["shift"], settings["threshold"]))

    # The command reaches the scheduler 5 cycles (1 to 9 would do) after the
    # subframe mark of sample 100 is taken, so the search must wait for the
    # next mark. The first 40 cycles let the sample spacing run out, so that
    # the mark follows the APB transfer by a fixed number of cycles.
    case.stream(100)
    case.op(OP_CYCLES, 40)
    case.op(OP_PCLK_CYCLES, 1)
    search = command(OP_SEARCH, 0, 64)
    case.op(OP_START, COMMAND | (1 << 12), search, OUTCOME_OKAY)
    case.op(OP_CYCLES, 21)
    case.run(101)
    case.sample = 101
    case.entry(COMMAND, search)
    case.op(OP_JOIN)
    end = 100 + 1920 + HALF_FRAME

    # Nine reports against a FIFO of eight, so the last push waits for room
    case.poll(REPORT_LEVEL, 8, 0xF, end + WINDOW_GAP)
    case.read(STATUS, STATUS_BUSY | STATUS_WAITING, STATUS_BUSY | STATUS_WAITING)
    case.op(OP_READY, READY_RANDOM)
    case.reports_all(end + WINDOW_GAP)
    case.op(OP_READY, READY_ALWAYS)
    case.op(OP_WAIT_IRQ, 1, end + WINDOW_GAP)
    case.read(STATUS, 0, STATUS_BUSY | STATUS_WAITING)
    case.read(INT_STATUS, EVENT_DONE | EVENT_PUSHED, EVENT_DONE | EVENT_PUSHED)
    case.read(CONTEXT, 0x3, 0x7)
    case.write(INT_STATUS, 0xFF)
    case.op(OP_IRQ, 0)
    case.end()
    return case, end + WINDOW_GAP


def case_search16(settings):
    # The strong cell clips the front end now and then and saturates its sums
    strong = Cell(nid=250, timing=4321, amplitude=20000, seed=5)
    weak = Cell(nid=402, timing=777, amplitude=5000, seed=6)
    scene = Scenario(samples=LOOP, cells=[strong, weak], noise=200, subframe_phase=60, seed=12)
    case = Case("search16", scene, watchdog_us=12000)
    prologue(case)
    case.write(CFG_SEARCH, cfg_search(4, settings["shift16"], settings["threshold16"]))
    case.stream(40)
    case.write(COMMAND, command(OP_SEARCH, 0, 64))
    end = 60 + 16 * HALF_FRAME
    case.reports_all(end + WINDOW_GAP)
    case.end()
    return case, end + WINDOW_GAP


def case_detect(settings):
    # Two cells with two repetitions 5 ms apart, the first SSS of NID 293 in
    # subframe 5, then NID 499 again with two repetitions 10 ms apart. Each
    # window starts as early as its bound allows. NID 293 in subframe 5 is
    # hypothesis 587, which falls on lane 11, a lane of odd f.
    first_window = 200 + WINDOW_LEAD
    first = Cell(nid=293, timing=frame_start(first_window, 5), amplitude=2500, seed=21)
    second_window = first_window + HALF_FRAME + WINDOW_SAMPLES + WINDOW_GAP + WINDOW_LEAD
    second = Cell(nid=499, timing=frame_start(second_window), amplitude=2500, phase=1.0, seed=22)
    first_end = second_window + HALF_FRAME + WINDOW_SAMPLES
    second_command = first_end + WINDOW_GAP + 10
    last = second_window + 2 * HALF_FRAME + 2 * HALF_FRAME + WINDOW_SAMPLES + WINDOW_GAP
    if second_window + 2 * HALF_FRAME < second_command + WINDOW_LEAD:
        raise ValueError("the second detection would wait a further half-frame")

    scene = Scenario(samples=LOOP, cells=[first, second], noise=400, subframe_phase=0, seed=13)
    case = Case("detect", scene, watchdog_us=5000)
    prologue(case)
    case.write_context(0, found_context(first))
    case.write_context(1, found_context(second))
    case.write_context(2, found_context(second))

    case.write(CFG_DETECT, cfg_detect(2, 1))
    case.stream(200)
    case.write(COMMAND, command(OP_DETECT, 0, 2))
    case.reports_all(second_command)
    case.stream(second_command)

    case.write(CFG_DETECT, cfg_detect(2, 2))
    case.write(COMMAND, command(OP_DETECT, 2, 1))
    case.reports_all(last)
    case.read(CONTEXT + 4, (293 << 14) | (1 << 23) | (2 << 24), 0x1FFFF << 14)
    case.read(CONTEXT + 32 + 4, (499 << 14) | (2 << 24), 0x1FFFF << 14)
    case.read(CONTEXT + 64 + 4, (499 << 14) | (2 << 24), 0x1FFFF << 14)
    case.end()
    return case, last


def case_measure(settings):
    window = 100 + WINDOW_LEAD
    cell = Cell(nid=310, timing=frame_start(window, 5), amplitude=2500, cfo_step=256, phase=2.0, seed=32)
    other = Cell(nid=77, timing=frame_start(window) + 3000, amplitude=1200, cfo_step=256, seed=31)
    scene = Scenario(samples=LOOP, cells=[cell, other], noise=300, subframe_phase=960, seed=14)
    case = Case("measure", scene, watchdog_us=700)
    prologue(case, cfo_step=256)
    case.write_context(5, detected_context(cell))
    case.stream(100)
    case.write(COMMAND, command(OP_MEASURE, 4, 2))
    last = window + WINDOW_SAMPLES + WINDOW_GAP
    case.reports_all(last)
    case.read(CONTEXT + 32 * 5, 1 | (3 << 1), 0x7)
    case.read(CONTEXT + 32 * 5 + 8, 1 << 24, 1 << 24)
    case.read(CONTEXT + 32 * 5 + 20, 8 << 24, 0xF << 24)
    case.end()
    return case, last


def case_registers(settings):
    cell = Cell(nid=42, timing=frame_start(5000), amplitude=2000, seed=15)
    scene = Scenario(samples=LOOP, cells=[cell], noise=300, subframe_phase=0, seed=15)
    case = Case("registers", scene, watchdog_us=500)

    # Reset values
    case.read(ID, ID_VALUE)
    for address in (CONTROL, COMMAND, REPORT_LEVEL, INT_STATUS, INT_ENABLE, CFG_SEARCH,
                    CFG_DETECT, CFG_MEASURE, CFO_STEP, COUNT_JOBS, COUNT_REPORTS, COUNT_REFUSED):
        case.read(address, 0)
    case.read(STATUS, 0)

    # Read and write
    for address, value, mask in ((CFG_SEARCH, 0xFFFFFFFF, 0x001FFFFF), (CFG_DETECT, 0xFFFFFFFF, 0xFF),
                                 (CFO_STEP, 0xFFFFFFFF, 0xFFFF), (INT_ENABLE, 0xFFFFFFFF, 0xFF),
                                 (CONTROL, 0xFFFFFFFF, 0x1)):
        case.write(address, value)
        case.read(address, value & mask)
    for address, value in ((CFG_SEARCH, 0x00155555), (CFG_DETECT, 0x5A), (CFO_STEP, 0x8001),
                           (CFG_MEASURE, 0xA5), (INT_ENABLE, 0x00), (CONTROL, 0)):
        case.write(address, value)
        case.read(address, value)
    case.write(CFO_STEP, 0)
    case.write(CFG_MEASURE, 0)

    # Errors
    for address in (ID, STATUS, REPORT_LEVEL, COUNT_JOBS, COUNT_REPORTS, COUNT_REFUSED):
        case.write_error(address, 0xFFFFFFFF)
    case.read(ID, ID_VALUE)
    for address in (0x01C, 0x03C, 0x400, 0x7FC):
        case.read_error(address)
        case.write_error(address, 0x12345678)

    # Unaligned addresses are refused, not rounded down
    case.read_error(ID | 2)
    case.write_error(CFG_SEARCH | 1, 0x12345678)
    case.read(CFG_SEARCH, 0x00155555)

    # Context window
    patterns = [(0x01234567 * (index + 1)) & 0xFFFFFFFF for index in range(8)]
    case.write_context(9, patterns)
    case.write_error(CONTEXT + 32 * 9 + 2, 0x12345678)
    case.write(CONTEXT + 32 * 63 + 28, 0xDEADBEEF)
    for index, value in enumerate(patterns):
        case.read(CONTEXT + 32 * 9 + 4 * index, value)
    case.read(0xFFC, 0xDEADBEEF)
    case.write_context(9, [0] * 8)

    # Unknown operation, irq masked by CONTROL and by INT_ENABLE
    case.write(INT_ENABLE, 0xFF)
    case.write(COMMAND, command(0, 0, 1))
    case.read(COMMAND, command(0, 0, 1))
    case.read(INT_STATUS, EVENT_BAD_OP, EVENT_BAD_OP)
    case.op(OP_IRQ, 0)
    case.write(CONTROL, 1)
    case.op(OP_CYCLES, 4)
    case.op(OP_IRQ, 1)
    case.write(INT_ENABLE, EVENT_DONE)
    case.op(OP_CYCLES, 4)
    case.op(OP_IRQ, 0)
    case.write(INT_ENABLE, 0xFF)
    case.write(INT_STATUS, EVENT_BAD_OP)
    case.read(INT_STATUS, 0, EVENT_BAD_OP)

    # Job errors and counters
    case.write(INT_STATUS, 0xFF)
    case.write(COMMAND, command(OP_DETECT, 60, 8))
    case.write(COMMAND, command(OP_MEASURE, 0, 0))
    case.write(COMMAND, command(OP_DETECT, 10, 4))
    case.reports_all(0)
    case.read(COUNT_JOBS, 3, 0xFFFF)
    case.read(COUNT_REPORTS, 3, 0xFFFF)
    case.read(INT_STATUS, 0x83, 0xFF)
    case.write(CONTROL, 3)
    case.read(COUNT_JOBS, 0, 0xFFFF)
    case.read(COUNT_REPORTS, 0, 0xFFFF)
    case.read(CONTROL, 1)

    # Command refused while a detection waits for its window
    case.write_context(12, found_context(cell))
    case.write(CFG_DETECT, cfg_detect(1, 1))
    case.write(INT_STATUS, 0xFF)
    case.write(COMMAND, command(OP_DETECT, 12, 1))
    case.read(STATUS, STATUS_BUSY | (OP_DETECT << 1), 0xF)
    case.write(COMMAND, command(OP_SEARCH, 0, 1))
    case.read(INT_STATUS, EVENT_REFUSED, EVENT_REFUSED)
    case.read(COUNT_REFUSED, 1, 0xFFFF)
    case.stream(100)
    case.read(STATUS, STATUS_BUSY | (OP_DETECT << 1), 0xF)
    case.end()
    return case, 100


def case_backpressure(settings):
    scene = Scenario(samples=LOOP, cells=[], noise=300, subframe_phase=20, seed=16)
    case = Case("backpressure", scene, watchdog_us=300)
    prologue(case)
    case.op(OP_READY, READY_LOW)

    # Nine job errors against a FIFO of eight
    for first in range(9):
        case.write(COMMAND, command(OP_DETECT, first, 0))
    case.read(REPORT_LEVEL, 8)
    case.read(STATUS, STATUS_BUSY | STATUS_WAITING | (OP_DETECT << 1), 0x4F)
    case.write(INT_STATUS, 0xFF)
    case.write(COMMAND, command(OP_SEARCH, 0, 1))
    case.read(INT_STATUS, EVENT_REFUSED, EVENT_REFUSED | EVENT_DONE)
    case.op(OP_CYCLES, 1000)
    case.read(REPORT_LEVEL, 8)

    case.op(OP_READY, READY_RANDOM)
    case.reports_all(0)
    case.op(OP_READY, READY_ALWAYS)
    case.read(REPORT_LEVEL, 0)
    case.read(STATUS, 0, STATUS_BUSY | STATUS_WAITING)
    case.read(INT_STATUS, EVENT_DONE, EVENT_DONE)
    case.end()
    return case, 100


def case_core_reset(settings):
    cell = Cell(nid=123, timing=9000, amplitude=2500, seed=41)
    scene = Scenario(samples=LOOP, cells=[cell], noise=300, subframe_phase=0, seed=17)
    case = Case("core_reset", scene, watchdog_us=500)

    # Reports held back, irq high and a detection waiting for its window
    prologue(case)
    case.op(OP_READY, READY_LOW)
    case.write(COMMAND, command(OP_DETECT, 0, 0))
    case.write(COMMAND, command(OP_MEASURE, 63, 2))
    case.write_context(0, found_context(cell))
    case.write(CFG_DETECT, cfg_detect(1, 1))
    case.stream(20)
    case.write(COMMAND, command(OP_DETECT, 0, 1))
    case.run(3000)
    case.op(OP_WAIT_IRQ, 1, 3000)

    # A reset of 4 cycles, shorter than a pclk period, during an open write
    case.op(OP_START, CFG_SEARCH | (1 << 12), 0x777, OUTCOME_ERROR)
    case.op(OP_PCLK_CYCLES, 1)
    case.op(OP_CORE_RESET, 0, IMMEDIATELY)
    case.op(OP_CYCLES, 4)
    case.op(OP_CORE_RESET, 1, IMMEDIATELY)
    case.op(OP_READY, READY_ALWAYS)
    case.op(OP_JOIN)
    case.op(OP_READ_AFTER, ID, ID_VALUE, ID_VALUE, 0xFFFFFFFF)
    case.op(OP_QUIET, 500)
    case.read(REPORT_LEVEL, 0)
    case.read(INT_STATUS, 0)
    case.read(STATUS, 0, STATUS_BUSY)
    case.read(CFG_SEARCH, 0)
    case.read(CONTROL, 0)

    # A long reset with transfers inside it, and a write in the first cycle after it
    restart = 400
    case.op(OP_CORE_RESET, 0, 300)
    case.op(OP_CYCLES, 8)
    case.write_error(CFG_DETECT, 0x21)
    case.read_error(ID)
    case.op(OP_CORE_RESET, 1, restart)
    case.op(OP_WRITE_ANY, CFG_MEASURE, 0x3C)
    case.op(OP_READ_AFTER, CFG_MEASURE, 0x3C, 0x00, 0xFFFFFFFF)
    case.read(CFG_DETECT, 0)
    case.read(INT_ENABLE, 0)
    case.read(CONTEXT + 8, 0)
    case.op(OP_QUIET, 200)

    # Work after the reset. Reports held back before it are lost with the
    # FIFO, so the first segment expects none.
    case.lost.add(0)
    case.segments.append((restart, []))
    case.stream(450)
    prologue(case)
    case.write(CFG_MEASURE, 0)
    case.write(COMMAND, command(OP_MEASURE, 0, 64))
    case.reports_all(450)
    case.op(OP_WAIT_IRQ, 1, 450)
    case.read(COUNT_JOBS, 1, 0xFFFF)

    # A context write raised while the contexts are cleared after a core reset
    # and cut by a one-cycle APB reset, then a read of another word of that
    # context, which must get its own answer and not the stale read data of
    # context 9. The release point and the delays put the write's acknowledge
    # within a few cycles of the read's request.
    case.write(CONTEXT + 32 * 9, 0x5A5A5A5A)
    case.read(CONTEXT + 32 * 9, 0x5A5A5A5A)
    case.op(OP_CORE_RESET, 0, IMMEDIATELY)
    case.op(OP_CYCLES, 60)
    case.op(OP_PCLK_CYCLES, 1)
    case.op(OP_CYCLES, 3)
    case.op(OP_CORE_RESET, 1, IMMEDIATELY)
    case.op(OP_PCLK_CYCLES, 2)
    case.op(OP_START, (CONTEXT + 32 * 3) | (1 << 12), 0x11111111, OUTCOME_ANY)
    case.op(OP_PCLK_CYCLES, 1)
    case.op(OP_APB_RESET, 0)
    case.op(OP_PCLK_CYCLES, 1)
    case.op(OP_APB_RESET, 1)
    case.op(OP_JOIN)
    case.op(OP_READ_AFTER, CONTEXT + 32 * 3 + 4, 0, 0, 0xFFFFFFFF)
    case.end()
    return case, 450


def case_apb_reset(settings):
    cell = Cell(nid=321, timing=9000, amplitude=2500, seed=51)
    scene = Scenario(samples=LOOP, cells=[cell], noise=300, subframe_phase=0, seed=18)
    case = Case("apb_reset", scene, watchdog_us=500)

    # Two reports held in the FIFO and a detection waiting for its window
    prologue(case)
    case.op(OP_READY, READY_LOW)
    case.write(COMMAND, command(OP_DETECT, 0, 0))
    case.write(COMMAND, command(OP_SEARCH, 40, 30))
    case.write_context(0, found_context(cell))
    case.write(CFG_DETECT, cfg_detect(1, 1))
    case.stream(20)
    case.write(COMMAND, command(OP_DETECT, 0, 1))
    last = 600
    case.run(last)

    # Reset in the middle of a write, then a read in the first cycle after it
    case.op(OP_PCLK_CYCLES, 50)
    case.op(OP_START, CFG_SEARCH | (1 << 12), 0x4321, OUTCOME_ANY)
    case.op(OP_PCLK_CYCLES, 2)
    case.op(OP_APB_RESET, 0)
    case.op(OP_PCLK_CYCLES, 3)
    case.op(OP_JOIN)
    case.op(OP_APB_RESET, 1)
    case.read(ID, ID_VALUE)
    case.read(CFG_SEARCH, 0x4321)
    case.read(INT_ENABLE, 0xFF)
    case.read(STATUS, STATUS_BUSY | (OP_DETECT << 1), 0xF)
    case.read(REPORT_LEVEL, 2)
    case.op(OP_IRQ, 1)

    # The core kept its reports through the APB reset
    case.op(OP_READY, READY_ALWAYS)
    case.reports_all(last)
    case.stream(last)
    case.end()
    return case, last


def full_load_cells(first_window, second_window):
    """Three cells that share a first window and eleven that share a second one.

    Cells are two symbols apart, so that their symbols line up within the
    cyclic prefix and one cell's PSS never falls on another's SSS. With f = 0
    the NIDs put the winning hypotheses on lanes 4, 8, 10, 12, 14, 16, 18, 20
    and 22.
    """
    nids = (7, 100, 203, 305, 410, 11, 166, 249, 362, 467, 50, 143, 299, 380)
    cells = []
    for index, nid in enumerate(nids):
        if index < 3:
            timing = frame_start(first_window) + 274 * index
        else:
            timing = frame_start(second_window) + 274 * (index - 3)
        # Fourteen equal cells are separable only with quiet data elements
        cells.append(Cell(nid=nid, timing=timing, amplitude=1100, phase=0.5 * index, data_power=0.02,
                          seed=60 + index))
    return cells


FULL_LOAD_FIRST = 40


def case_full_load(settings):
    first = 100 + WINDOW_LEAD
    second = first + WINDOW_SAMPLES + WINDOW_GAP + WINDOW_LEAD
    cells = full_load_cells(first, second)
    scene = Scenario(samples=LOOP, cells=cells, noise=200, subframe_phase=0, seed=19)
    case = Case("full_load", scene, watchdog_us=1500)
    prologue(case)

    # Contexts 41 to 54 hold the cells and context 40 of the range stays free,
    # so that the scans pass the byte boundaries at 40 and 48 of the context
    # vector and a free context sits among the writes of found ones.
    for index, cell in enumerate(cells):
        case.write_context(FULL_LOAD_FIRST + 1 + index, found_context(cell))
    case.write(CFG_DETECT, cfg_detect(1, 1, measure=True))
    # Four CRS symbols a cell keep the FFT busy in the cycles that the sweeps
    # leave it, without holding back the next job's transforms.
    case.write(CFG_MEASURE, 0x0F)
    case.stream(100)
    case.write(COMMAND, command(OP_DETECT, FULL_LOAD_FIRST, len(cells) + 1))

    # The cycles from the end of the second window to its last report, less
    # the same for the first window, are those of the extra SSS symbols, with
    # the fixed overheads cancelled.
    case.stream(first + WINDOW_SAMPLES)
    case.op(OP_MARK, 0)
    case.reports_by(6, second)
    case.stream(second + WINDOW_SAMPLES)
    case.op(OP_MARK, 1)
    case.figure("full_load", False)
    last = second + WINDOW_SAMPLES + WINDOW_GAP
    case.reports_by(2 * len(cells), last)
    case.figure("full_load", True)
    extra_symbols = (len(cells) - 3) - 3
    case.op(OP_RATE, 0, 0, 5, 1, 2 * len(cells) - 1, extra_symbols)
    case.end()
    return case, last


def case_measure_load(settings):
    window = 100 + WINDOW_LEAD
    cell = Cell(nid=5, timing=frame_start(window), amplitude=2500, seed=71)
    scene = Scenario(samples=LOOP, cells=[cell], noise=300, subframe_phase=0, seed=20)
    case = Case("measure_load", scene, watchdog_us=700)
    prologue(case)
    case.write_context(0, detected_context(cell))
    case.stream(100)
    case.write(COMMAND, command(OP_MEASURE, 0, 1))
    case.stream(window + WINDOW_SAMPLES)
    case.figure("measure", False)
    last = window + WINDOW_SAMPLES + WINDOW_GAP
    case.reports_all(last)
    case.figure("measure", True)
    case.end()
    return case, last


def case_idle(settings):
    window = 4 + WINDOW_LEAD + 40
    cell = Cell(nid=333, timing=frame_start(window), amplitude=2000, seed=81)
    scene = Scenario(samples=LOOP, cells=[cell], noise=300, subframe_phase=0, seed=21)
    case = Case("idle", scene, watchdog_us=1000)
    prologue(case)
    case.write_context(0, detected_context(cell))
    case.op(OP_SPACING, 0)
    case.stream(4)
    case.write(COMMAND, command(OP_MEASURE, 0, 1))
    case.poll(STATUS, STATUS_BUSY | STATUS_CAPTURING, STATUS_BUSY | STATUS_CAPTURING, 10)
    case.stream(12)
    case.figure("idle", False)
    case.stream(32)
    case.figure("idle", True)
    case.end()
    return case, None


FADE_STEADY = 132
FADE_FADED = 217


def case_fade(settings, fade=True):
    # Cell 217 fades by 25 dB in the last of the four half-frames searched and
    # is back for the detection. Its lag is 0 in the first three half-frames
    # and 3 in the last, where noise and the steady cell 132 set it, so the last
    # half-frame alone would time it 6 samples late. Cell 132 of another root
    # leads the detection window, so its results do not depend on the fade.
    base = 60
    end = base + 4 * HALF_FRAME
    detect_command = end + WINDOW_GAP + 10
    window = detect_command + WINDOW_LEAD
    steady = Cell(nid=FADE_STEADY, timing=frame_start(window), amplitude=2000, seed=95)
    faded = Cell(nid=FADE_FADED, timing=frame_start(window) + 550, amplitude=2000, seed=92)
    scene = Scenario(samples=5 * HALF_FRAME, cells=[steady], noise=500, subframe_phase=base, seed=23)
    span = (end - HALF_FRAME, end) if fade else None
    case = Case("fade", scene, watchdog_us=2500, faded=[faded], fade_span=span)
    prologue(case)
    case.write(CFG_SEARCH, cfg_search(2, settings["shift_fade"], settings["threshold_fade"]))
    case.stream(40)
    case.write(COMMAND, command(OP_SEARCH, 0, 8))
    case.reports_all(detect_command)
    case.stream(detect_command)

    case.write(CFG_DETECT, cfg_detect(1, 1, measure=True))
    case.write(COMMAND, command(OP_DETECT, 0, 8))
    last = window + WINDOW_SAMPLES + WINDOW_GAP
    case.reports_all(last)
    case.end()
    return case, last


def load_engine(folder):
    """The engine module of the ncs_model package in another model folder."""
    package = Path(folder).resolve() / "ncs_model"
    spec = importlib.util.spec_from_file_location("other_model", package / "__init__.py",
                                                  submodule_search_locations=[str(package)])
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    return importlib.import_module(spec.name + ".engine")


def fade_result(case, reports):
    """Timing error of the faded cell's candidate, and its detection and measurement."""
    cell = case.faded[0]
    result = {"lag": None, "error": None, "metric": None, "rsrp": None}
    base = None
    for word in reports:
        kind = word >> 60
        if kind == 2:
            base = (word >> 30) & 0xFFFFFF
    for word in reports:
        kind = word >> 60
        if kind == 1 and ((word >> 49) & 0xF) >> 2 == cell.nid % 3:
            expected = (reference_of(cell) - base) % HALF_FRAME
            error = ((word >> 9) & 0x3FFF) - expected
            result["lag"] = (word >> 23) & 0x3
            result["error"] = (error + HALF_FRAME // 2) % HALF_FRAME - HALF_FRAME // 2
        elif kind == 3 and (word >> 45) & 0x1FF == cell.nid:
            result["metric"] = (word >> 7) & 0xFFFFFFFF
        elif kind == 4 and (word >> 45) & 0x1FF == cell.nid:
            result["rsrp"] = (word >> 16) & 0xFFFFFF
    return result


def print_fade_figures(engine, label):
    results = {}
    for fade in (True, False):
        case, last = case_fade(SETTINGS, fade=fade)
        results[fade] = fade_result(case, case.expect(last, engine=engine))
    faded, steady = results[True], results[False]
    if None in faded.values() or None in steady.values():
        print(f"{label}: the faded cell was not found, detected and measured")
        return False
    rsrp_db = 10.0 * np.log10(faded["rsrp"] / steady["rsrp"])
    metric_db = 10.0 * np.log10(faded["metric"] / steady["metric"])
    print(f"{label}: cell {FADE_FADED} lag {faded['lag']}, timing error {faded['error']:+d} samples "
          f"({steady['error']:+d} without the fade), RSRP {faded['rsrp']} against {steady['rsrp']} "
          f"({rsrp_db:+.2f} dB), SSS metric {metric_db:+.2f} dB")
    return True


RUNS = {
    "search": case_search,
    "search16": case_search16,
    "detect": case_detect,
    "measure": case_measure,
    "registers": case_registers,
    "backpressure": case_backpressure,
    "core_reset": case_core_reset,
    "apb_reset": case_apb_reset,
    "full_load": case_full_load,
    "measure_load": case_measure_load,
    "idle": case_idle,
    "fade": case_fade,
}

SETTINGS = {"shift": 22, "threshold": 2500, "shift16": 26, "threshold16": 2000, "shift_fade": 22,
            "threshold_fade": 1000}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    parser.add_argument("--inputs-only", action="store_true", help="skip the expected reports")
    parser.add_argument("--fade-figures", action="store_true",
                        help="print the timing error and RSRP of the faded cell of run fade, and write nothing")
    parser.add_argument("--model", type=Path,
                        help="folder of another ncs_model package for --fade-figures, such as model/ of an older checkout")
    arguments = parser.parse_args()

    if arguments.fade_figures:
        engine = load_engine(arguments.model) if arguments.model else None
        label = str(arguments.model) if arguments.model else "model"
        if not print_fade_figures(engine, label):
            sys.exit(1)
        return

    failed = []
    for name in arguments.runs:
        case, last = RUNS[name](SETTINGS)
        if last is not None and not arguments.inputs_only:
            try:
                reports = case.expect(last)
            except ImportError as error:
                print(f"{name}: no expected reports ({error})")
                failed.append(name)
                reports = None
            else:
                print(f"{name}: {len(reports)} reports")
        else:
            case.reports = []
        case.write_files()
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
