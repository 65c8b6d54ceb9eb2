#!/usr/bin/env python3
import random
import subprocess
import sys
import types
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "sched" / "unit"
sys.path.insert(0, str(ROOT / "model"))

SOURCES = [
    ROOT / "macros" / "fakeram7_64x256.v",
    ROOT / "rtl" / "ncs_sram_64x256.sv",
    ROOT / "rtl" / "ncs_clock_gate.sv",
    ROOT / "rtl" / "ncs_sched_lowest.sv",
    ROOT / "rtl" / "ncs_sched_align.sv",
    ROOT / "rtl" / "ncs_sched_context.sv",
    ROOT / "rtl" / "ncs_sched.sv",
    ROOT / "tb" / "cells" / "ICGx4_ASAP7_75t_L.v",
    HERE / "tb_sched.sv",
]

# PROGRAM ENTRY KINDS OF THE BENCH
CFG_SEARCH, CFG_DETECT, CFG_MEASURE, COMMAND, CONTEXT_WRITE, CONTEXT_READ = range(1, 7)
CHECKED_COMMAND = 8
REGISTER_KINDS = {
    "cfg_search": CFG_SEARCH,
    "cfg_detect": CFG_DETECT,
    "cfg_measure": CFG_MEASURE,
    "command": COMMAND,
    "checked_command": CHECKED_COMMAND,
}
TIME_SCALE = 30000


# UNIT STAND-INS
# The bench replaces the other units by timing models, so the unit models are
# replaced here by stand-ins that return the same queued results and record
# what the scheduler asked of them.
class StandIns:
    def __init__(self, seed):
        rng = random.Random(seed)
        self.sss_results = []
        for _ in range(64):
            best = rng.randrange(1 << 20, 1 << 32)
            self.sss_results.append((rng.randrange(1008), best, rng.randrange(best)))
        self.crs_results = [(rng.randrange(1 << 24), rng.randrange(1 << 24), rng.randrange(1 << 16))
                            for _ in range(64)]
        self.peaks = []
        self.trace = []
        self.sss_used = 0
        self.crs_used = 0

    def modules(self):
        stand_ins = self
        capture = types.ModuleType("ncs_model.capture")
        capture.derotate = lambda iq, step, t0: np.array(iq, dtype=np.int64)

        pss = types.ModuleType("ncs_model.pss")
        pss.search = lambda rot, log2n, shift: list(stand_ins.peaks)

        def time_of(ring, offset):
            return int(ring[offset][0]) + TIME_SCALE * int(ring[offset][1])

        fft = types.ModuleType("ncs_model.fft")

        def pss_transform(ring, offset, root):
            window = time_of(ring, 0)
            stand_ins.trace.append(("pss", window, offset, root))
            return [window, offset]

        def sss_transform(ring, offset, h_words):
            window = time_of(ring, 0)
            stand_ins.trace.append(("sss", window, offset))
            return [window, offset]

        def crs_transform(ring, offset):
            return (time_of(ring, 0), offset)

        fft.pss_transform = pss_transform
        fft.sss_transform = sss_transform
        fft.crs_transform = crs_transform

        sss = types.ModuleType("ncs_model.sss")

        def sweep(x_words, swap):
            stand_ins.trace.append(("sweep", int(swap)))
            return [0] * 1008

        def best(sums):
            result = stand_ins.sss_results[stand_ins.sss_used]
            stand_ins.sss_used += 1
            return result

        sss.sweep = sweep
        sss.accumulate = lambda sums, energies, first: list(energies)
        sss.best = best

        crs = types.ModuleType("ncs_model.crs")

        class Measurement:
            def __init__(self, nid):
                self.nid = nid

            def symbol(self, ns, l, stream):
                window, offset = stream
                stand_ins.trace.append(("crs", self.nid, ns, l, window, offset))

            def finish(self):
                result = stand_ins.crs_results[stand_ins.crs_used]
                stand_ins.crs_used += 1
                return result

        crs.Measurement = Measurement
        return {"capture": capture, "pss": pss, "fft": fft, "sss": sss, "crs": crs}


def load_engine(stand_ins):
    import ncs_model
    for name, module in stand_ins.modules().items():
        sys.modules[f"ncs_model.{name}"] = module
        setattr(ncs_model, name, module)
    from ncs_model import engine
    return engine


def command_word(op, first, count):
    return op | (first << 8) | (count << 14)


def scenario(engine, stand_ins, samples):
    """Program of the test, built one command at a time from the model's job ends."""
    times = np.arange(samples)
    iq = np.stack([times % TIME_SCALE, times // TIME_SCALE], axis=1)
    marks = (times % 1920) == 0
    model = engine.Engine(iq, marks)
    program = []

    def add(time, writes):
        program.append((time, writes))
        for register, value in writes:
            model.write(time, register, value)

    def after_job(margin=3000):
        end = model.jobs[-1][2] if model.jobs and model.jobs[-1][2] is not None else program[-1][0]
        return max(end + engine.WINDOW_GAP + margin, program[-1][0] + 200)

    # Search that fills six contexts from 4, one candidate left without a context
    stand_ins.peaks[:] = [
        (1, 500, 1, 900), (1, 520, 0, 800), (1, 100, 0, 50), (0, 0, 0, 0),
        (1, 900, 0, 700), (1, 905, 3, 650), (1, 1, 0, 20), (0, 0, 0, 0),
        (1, 530, 2, 600), (1, 10, 0, 500), (1, 700, 1, 300), (1, 3, 3, 99),
    ]
    add(100, [("cfg_search", 0 | (2 << 3) | (100 << 8)), ("command", command_word(1, 4, 6))])

    # Detection with measurement of three symbols, two shared windows. Some
    # cells hold fewer than eight symbols, so bit 7 finds nothing for them.
    time = after_job()
    add(time, [("cfg_detect", 1 | (1 << 7)), ("cfg_measure", 0xC1), ("command", command_word(2, 4, 6))])

    # Contexts written from APB, then three repetitions 5 ms apart
    time = after_job()
    add(time, [(0x800 + 32 * 20 + 0, 1 | (1 << 1) | (1 << 3)), (0x800 + 32 * 20 + 8, time + 23456),
               (0x800 + 32 * 21 + 0, 1 | (1 << 1) | (2 << 3)), (0x800 + 32 * 21 + 8, time + 1000),
               (0x800 + 32 * 22 + 0, 1 | (1 << 1)), (0x800 + 32 * 22 + 8, time + 5000)])
    add(time + 100, [("cfg_detect", 3 | (1 << 5)), ("command", command_word(2, 20, 2))])

    # Two repetitions 10 ms apart with measurement of every symbol
    time = after_job()
    add(time, [("cfg_detect", 2 | (2 << 5) | (1 << 7)), ("cfg_measure", 0),
               ("command", command_word(2, 22, 1))])

    # Errors: empty range, unknown operation, nothing to detect
    time = after_job()
    add(time, [("command", command_word(2, 10, 0))])
    add(time + 50, [("command", command_word(5, 0, 1))])
    add(time + 100, [("command", command_word(2, 30, 2))])

    # Measurement of the detected cells with four of eight symbols, and a
    # command refused while it runs
    time = after_job()
    add(time, [("cfg_measure", 0x5A), ("command", command_word(3, 4, 6))])
    add(time + 4000, [("command", command_word(1, 0, 1))])
    end = after_job()
    return model, program, end


# Words after the core reset of the last step: the command in the first
# cycle after the reset has an empty range, and the contexts are cleared.
RESET_REPORTS = [(15 << 60) | (10 << 54) | (1 << 50) | (2 << 47),
                 (15 << 60) | (4 << 54) | (2 << 50) | (2 << 47)]

# Job ended, report pushed, job error pushed
ERROR_EVENTS = 0x83


def range_checks(engine, time):
    """Commands with an empty range or one past context 63, each issued from idle after the core reset."""
    model = engine.Engine(np.zeros((1, 2), dtype=np.int64), np.zeros(1, dtype=bool))
    program = []
    checks = []

    def write(writes):
        program.append((time, writes))
        for register, value in writes:
            model.write(time, register, value)

    def check(word):
        before = len(model.reports)
        model.write(time, "command", word)
        program.append((time, [("checked_command", word)]))
        checks.append((word, model.reports[before:]))

    # Found cell in context 63 with a count whose 7-bit sum with first wraps
    # to 0. The cell is freed again so that no later command finds work.
    context = 0x800 + 32 * 63
    write([(context + 0, 1 | (engine.FOUND << 1) | (1 << 3)), (context + 8, time + 3000)])
    check(command_word(engine.OP_DETECT, 63, 65))
    write([(context + 0, 0)])

    # Every empty or overlong range
    for op in (engine.OP_DETECT, engine.OP_MEASURE):
        for first in range(64):
            for count in [0] + list(range(65 - first, 128)):
                check(command_word(op, first, count))
    return program, checks


def program_lines(program):
    lines = []
    for time, writes in program:
        for register, value in writes:
            if isinstance(register, int):
                lines.append(f"{time} {CONTEXT_WRITE} {(register - 0x800) >> 2} {value & 0xFFFFFFFF}")
            else:
                lines.append(f"{time} {REGISTER_KINDS[register]} 0 {value & 0xFFFFFFFF}")
    return lines


def write_inputs(folder, program, checks_program, stand_ins, end):
    lines = program_lines(program)
    lines.append(f"{end} 7 0 {command_word(3, 4, 6)}")
    lines += program_lines(checks_program)
    lines.append(f"{end + 20000} 0 0 0")
    (folder / "program.txt").write_text("\n".join(lines) + "\n")
    (folder / "peaks.txt").write_text(
        "".join(f"{v} {p} {l} {m}\n" for v, p, l, m in stand_ins.peaks))
    (folder / "sss.txt").write_text(
        "".join(f"{h} {b} {s}\n" for h, b, s in stand_ins.sss_results))
    (folder / "crs.txt").write_text(
        "".join(f"{p} {r} {q}\n" for p, r, q in stand_ins.crs_results))


def read_log(path):
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def describe(outcome):
    if outcome is None:
        return "-"
    word, starts, events, reports = outcome
    return (f"{word:08x} starts {starts} events {events:02x} reports "
            + (" ".join(f"{report:016x}" for report in reports) or "none"))


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    stand_ins = StandIns(seed)
    engine = load_engine(stand_ins)
    model, program, end = scenario(engine, stand_ins, 400000)
    expected = model.reports + RESET_REPORTS
    checks_program, checks = range_checks(engine, end + 1000)
    check_reports = [word for _, words in checks for word in words]

    BUILD.mkdir(parents=True, exist_ok=True)
    write_inputs(BUILD, program, checks_program, stand_ins, end)
    subprocess.run(
        ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "--top-module", "tb_sched",
         "-Mdir", str(BUILD / "obj"), "-o", "tb_sched"] + [str(source) for source in SOURCES],
        check=True, stdout=subprocess.DEVNULL)
    # The second run holds the clock gates open and checks that no register
    # moves while the level-1 gate would be shut. Both runs must leave the
    # same logs, cycle counts between sweeps included.
    failures = 0
    logs = {}
    for mode, arguments in (("gated", []), ("open", ["+open_gate"])):
        print(f"run with the clock gates {'held open' if arguments else 'working'}")
        run = subprocess.run([str(BUILD / "obj" / "tb_sched"), f"+seed={seed}", f"+folder={BUILD}"] + arguments,
                             cwd=BUILD, capture_output=True, text=True, timeout=900)
        print(run.stdout[-3000:], run.stderr[-3000:])
        failures += 0 if run.returncode == 0 else 1

        # Reports, those of the range checks last
        logged = [int(fields[0], 16) for fields in read_log(BUILD / "reports.txt")]
        actual = logged[:len(expected)]
        if logged[len(expected):] != check_reports:
            failures += 1
            print(f"range check reports differ: {len(logged) - len(expected)} from the RTL, "
                  f"{len(check_reports)} expected")
        if actual != expected:
            failures += 1
            print(f"reports differ: {len(actual)} from the RTL, {len(expected)} expected")
            for index in range(max(len(actual), len(expected))):
                got = f"{actual[index]:016x}" if index < len(actual) else "-"
                want = f"{expected[index]:016x}" if index < len(expected) else "-"
                print(f"  {index:3d} {got} {want} {'' if got == want else '<<'}")

        # Transforms asked of the FFT and the CRS unit
        fft_log = read_log(BUILD / "fft.txt")
        transforms = [(kind, int(window), int(offset)) + ((int(root),) if kind == "pss" else ())
                      for kind, window, offset, root in ((f[0], f[1], f[2], f[3]) for f in fft_log)
                      if kind in ("pss", "sss")]
        wanted = [entry[:4] if entry[0] == "pss" else entry[:3] for entry in stand_ins.trace
                  if entry[0] in ("pss", "sss")]
        if transforms != wanted:
            failures += 1
            print("PSS and SSS transforms differ")
            print("  RTL  ", transforms[:20])
            print("  model", wanted[:20])
        crs_log = sorted(tuple(int(value) for value in f[1:]) for f in read_log(BUILD / "crs_log.txt"))
        crs_wanted = sorted(entry[1:] for entry in stand_ins.trace if entry[0] == "crs")
        if crs_log != crs_wanted:
            failures += 1
            print("CRS symbols differ")
            print("  RTL  ", crs_log[:24])
            print("  model", crs_wanted[:24])
        sweeps = [int(f[3]) for f in read_log(BUILD / "sss_log.txt")]
        sweeps_wanted = [entry[1] for entry in stand_ins.trace if entry[0] == "sweep"]
        if sweeps != sweeps_wanted:
            failures += 1
            print("sweep swaps differ", sweeps, sweeps_wanted)

        # Range checks, one line per command
        command_log = read_log(BUILD / "command_log.txt")
        wrong = 0
        for index in range(max(len(command_log), len(checks))):
            got = None
            if index < len(command_log):
                fields = command_log[index]
                got = (int(fields[0], 16), int(fields[1]), int(fields[2], 16), [int(word, 16) for word in fields[3:]])
            want = (checks[index][0], 0, ERROR_EVENTS, checks[index][1]) if index < len(checks) else None
            if got != want:
                wrong += 1
                if wrong <= 8:
                    print(f"  command {index}")
                    print(f"    RTL   {describe(got)}")
                    print(f"    model {describe(want)}")
        if wrong:
            failures += 1
            print(f"range checks: {wrong} of {len(checks)} commands differ")

        logs[mode] = [(BUILD / name).read_text()
                      for name in ("reports.txt", "fft.txt", "sss_log.txt", "crs_log.txt", "command_log.txt")]
    if logs["gated"] != logs["open"]:
        failures += 1
        print("logs differ between the gated and the open run")

    print(f"{len(expected)} reports, {len(wanted)} transforms, {len(crs_wanted)} CRS symbols, "
          f"{len(checks)} range checks")
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
