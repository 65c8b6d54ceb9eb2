import numpy as np

from . import capture, crs, fft, pss, sss

# TIME BASE
TIME_BITS = 24
TIME_MASK = (1 << TIME_BITS) - 1
HALF_FRAME = 9600
SUBFRAME = 1920

# CAPTURE WINDOW
WINDOW_SAMPLES = 3840
WINDOW_LEAD = 64
WINDOW_GAP = 2048
PSS_OFFSET = 834
SSS_OFFSET = 697
PSS_TO_SSS = PSS_OFFSET - SSS_OFFSET
LAST_SYMBOL_OFFSET = WINDOW_SAMPLES - 128
PSS_IN_SUBFRAME = 832
CRS_IN_SUBFRAME = (10, 558, 970, 1518)

# REPORT TYPES
CANDIDATE_FOUND = 1
SEARCH_DONE = 2
CELL_DETECTED = 3
CELL_MEASURED = 4
JOB_ERROR = 15

ERROR_RANGE = 1
ERROR_NOTHING = 2

# CONTEXT STATES
FREE = 0
FOUND = 1
DETECTED = 2
MEASURED = 3

CONTEXTS = 64
OP_SEARCH = 1
OP_DETECT = 2
OP_MEASURE = 3

# REGISTER ADDRESSES
REGISTERS = {
    0x008: "command",
    0x020: "cfg_search",
    0x024: "cfg_detect",
    0x028: "cfg_measure",
    0x02C: "cfo_step",
}
CONTEXT_BASE = 0x800


def signed_time(value):
    """A difference of sample times as a signed 24-bit number."""
    value &= TIME_MASK
    return value - (1 << TIME_BITS) if value >> (TIME_BITS - 1) else value


def align(base, bound):
    """First time base + 9600 m at or after bound, and the parity of m."""
    difference = signed_time(base - bound)
    quotient, remainder = divmod(difference, HALF_FRAME)
    return (bound + remainder) & TIME_MASK, quotient & 1


def window_after(reference, bound):
    """Capture window whose PSS window lies on the cell's half-frame grid."""
    return align(reference - PSS_OFFSET, bound + WINDOW_LEAD)


def shared_offset(reference, window):
    """PSS offset in the window of a cell that may share it, from 137 on."""
    difference = signed_time(reference - window - PSS_TO_SSS)
    return PSS_TO_SSS + difference % HALF_FRAME


def crs_symbols(offset, subframe):
    """(ring offset, ns, l) of the CRS symbols of a cell inside the window."""
    start = offset - PSS_IN_SUBFRAME
    symbols = []
    for step in (-1, 0, 1):
        for index, position in enumerate(CRS_IN_SUBFRAME):
            symbol_offset = start + SUBFRAME * step + position
            if 0 <= symbol_offset <= LAST_SYMBOL_OFFSET:
                ns = 2 * ((subframe + step) % 10) + (index >= 2)
                l = 4 * (index % 2)
                symbols.append((symbol_offset, ns, l))
    return symbols


def symbol_mask(setting):
    """CRS symbols to measure, by their order in the window (0 means all)."""
    return field(setting, 0, 8) or 0xFF


def selected(symbols, mask):
    return [symbol for index, symbol in enumerate(symbols) if (mask >> index) & 1]


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def report(kind, context, payload):
    return (kind << 60) | (context << 54) | payload


class Engine:
    """Expected reports of the engine for one input stream and register program.

    iq holds the I and Q of the samples with times 0, 1, 2 and on after the
    core reset, marks the fe_subframe flag of each. A program entry
    (t, writes) applies its register writes between samples t - 1 and t, so
    that a command in it sees sample_time t. A register is an APB byte
    address or one of the names in REGISTERS.
    """

    def __init__(self, iq, marks):
        self.iq = np.asarray(iq, dtype=np.int64)
        self.marks = np.asarray(marks, dtype=bool)
        self.contexts = [[0] * 8 for _ in range(CONTEXTS)]
        self.registers = {name: 0 for name in REGISTERS.values()}
        self.cfo_changes = [(0, 0)]
        self.reports = []
        self.jobs = []
        self.busy_until = None

    # STREAM
    def derotated(self, start, count):
        end = start + count
        if start < 0 or end > len(self.iq):
            raise ValueError(f"samples {start} to {end - 1} are not in the stream")
        pieces = []
        for index, (change, step) in enumerate(self.cfo_changes):
            following = self.cfo_changes[index + 1][0] if index + 1 < len(self.cfo_changes) else end
            low = max(start, change)
            high = min(end, following)
            if low < high:
                pieces.append(capture.derotate(self.iq[low:high], step, low))
        return np.concatenate(pieces).astype(np.int64)

    def unwrap(self, time, near):
        """Stream index of a 24-bit sample time, taken as the one nearest near."""
        return near + signed_time(time - near)

    def ring(self, window, near):
        return self.derotated(self.unwrap(window, near), WINDOW_SAMPLES)

    # CONTEXTS
    def state(self, context):
        word = self.contexts[context][0]
        return field(word, 1, 2) if word & 1 else FREE

    def set_field(self, context, word, low, width, value):
        mask = ((1 << width) - 1) << low
        old = self.contexts[context][word]
        self.contexts[context][word] = (old & ~mask) | ((value << low) & mask)

    def push(self, word):
        self.reports.append(word & ((1 << 64) - 1))

    # PROGRAM
    def run(self, program):
        for time, writes in sorted(program, key=lambda entry: entry[0]):
            for register, value in writes:
                self.write(time, register, value)
        return self.reports

    def write(self, time, register, value):
        value &= 0xFFFFFFFF
        if isinstance(register, int):
            if register >= CONTEXT_BASE:
                offset = (register - CONTEXT_BASE) >> 2
                self.contexts[offset >> 3][offset & 7] = value
                return
            register = REGISTERS.get(register & ~3)
            if register is None:
                return
        if register == "command":
            self.command(time, value)
            return
        self.registers[register] = value
        if register == "cfo_step":
            step = value & 0xFFFF
            step = step - 0x10000 if step & 0x8000 else step
            self.cfo_changes.append((time, step))

    def command(self, time, word):
        if self.busy_until is not None:
            end, settled = self.busy_until
            if time < end:
                return
            if time < settled:
                raise ValueError(f"command at {time} falls while the job that ends near {end} may still run")
        op = word & 7
        first = field(word, 8, 6)
        count = field(word, 14, 7)
        if op not in (OP_SEARCH, OP_DETECT, OP_MEASURE):
            return
        if count == 0 or first + count > CONTEXTS:
            self.push(report(JOB_ERROR, first, (ERROR_RANGE << 50) | (op << 47)))
            self.busy_until = None
            return
        contexts = list(range(first, first + count))
        if op == OP_SEARCH:
            end = self.search(time, first, contexts)
        elif op == OP_DETECT:
            end = self.detect(time, first, contexts)
        else:
            end = self.measure(time, first, contexts)
        self.jobs.append((op, time, end))
        self.busy_until = None if end is None else (end, end + WINDOW_GAP)

    # SEARCH
    def search(self, time, first, contexts):
        setting = self.registers["cfg_search"]
        log2n = min(field(setting, 0, 3), 4)
        shift = field(setting, 3, 5)
        threshold = field(setting, 8, 13)

        marks = np.flatnonzero(self.marks[time:])
        if len(marks) == 0:
            raise ValueError(f"no subframe mark after the search command at {time}")
        base = time + int(marks[0])
        length = HALF_FRAME << log2n
        peaks = pss.search(self.derotated(base, length), log2n, shift)

        found = 0
        stored = 0
        for index, (valid, position, lag, metric) in enumerate(peaks):
            if not valid or metric < threshold:
                continue
            found += 1
            t_c = (8 * position + 2 * lag - 126) % HALF_FRAME
            free = [context for context in contexts if self.state(context) == FREE]
            payload = (index << 49) | (metric << 36) | (position << 25) | (lag << 23) | (t_c << 9)
            if free:
                context = free[0]
                stored += 1
                root = index >> 2
                self.contexts[context] = [
                    1 | (FOUND << 1) | (root << 3) | (lag << 5) | (position << 7) | (metric << 18),
                    t_c,
                    (base + t_c) & TIME_MASK,
                    0, 0, 0, 0, 0,
                ]
                self.push(report(CANDIDATE_FOUND, context, (1 << 53) | payload))
            else:
                self.push(report(CANDIDATE_FOUND, 0, payload))
        self.push(report(SEARCH_DONE, first, ((base & TIME_MASK) << 30) | (found << 26) | (stored << 22)))
        return base + length

    # DETECTION
    def detect(self, time, first, contexts):
        setting = self.registers["cfg_detect"]
        repetitions = min(field(setting, 0, 5) or 1, 16)
        spacing = field(setting, 5, 2) or 1
        measuring = field(setting, 7, 1)
        mask = symbol_mask(self.registers["cfg_measure"])
        last_swap = (spacing * (repetitions - 1)) & 1

        remaining = list(contexts)
        bound = time
        end = None
        while True:
            candidates = [context for context in remaining if self.state(context) == FOUND]
            if not candidates:
                break
            leader = candidates[0]
            window, _ = window_after(self.contexts[leader][2] & TIME_MASK, bound)
            members = [(leader, PSS_OFFSET)]
            if repetitions == 1:
                for context in candidates[1:]:
                    offset = shared_offset(self.contexts[context][2] & TIME_MASK, window)
                    if offset <= LAST_SYMBOL_OFFSET:
                        members.append((context, offset))
            near = end if end is not None else time

            # Sweeps of every member and repetition
            results = []
            for context, offset in members:
                root = field(self.contexts[context][0], 3, 2)
                sums = None
                for repetition in range(repetitions):
                    start = (window + HALF_FRAME * spacing * repetition) & TIME_MASK
                    ring = self.ring(start, near)
                    h_words = fft.pss_transform(ring, offset, root)
                    x_words = fft.sss_transform(ring, offset - PSS_TO_SSS, h_words)
                    energies = sss.sweep(x_words, bool((spacing * repetition) & 1))
                    sums = sss.accumulate(sums if sums is not None else [0] * 1008, energies, repetition == 0)
                results.append(sss.best(sums))
            last_window = (window + HALF_FRAME * spacing * (repetitions - 1)) & TIME_MASK
            ring = self.ring(last_window, near)

            # Context updates in context order
            for (context, offset), (best_h, best_metric, second_metric) in zip(members, results):
                nid, f = best_h >> 1, best_h & 1
                parity = f ^ last_swap
                self.set_field(context, 0, 1, 2, DETECTED)
                self.set_field(context, 1, 14, 9, nid)
                self.set_field(context, 1, 23, 1, f)
                self.set_field(context, 1, 24, 5, repetitions)
                self.set_field(context, 2, 0, 24, (last_window + offset) & TIME_MASK)
                self.set_field(context, 2, 24, 1, parity)
                self.contexts[context][3] = best_metric & 0xFFFFFFFF
                self.contexts[context][4] = second_metric & 0xFFFFFFFF
                if measuring:
                    self.measure_cell(context, ring, selected(crs_symbols(offset, 5 * parity), mask))
                remaining.remove(context)

            # Reports in context order
            for (context, offset), (best_h, best_metric, _) in zip(members, results):
                self.push(report(CELL_DETECTED, context,
                                 (best_h << 44) | (repetitions << 39) | ((best_metric & 0xFFFFFFFF) << 7)))
                if measuring:
                    self.push(self.measured_report(context))

            end = self.unwrap(last_window, near) + WINDOW_SAMPLES
            bound = (last_window + WINDOW_SAMPLES + WINDOW_GAP) & TIME_MASK
        if end is None:
            self.push(report(JOB_ERROR, first, (ERROR_NOTHING << 50) | (OP_DETECT << 47)))
        return end

    # MEASUREMENT
    def measure_cell(self, context, ring, symbols):
        nid = field(self.contexts[context][1], 14, 9)
        measurement = crs.Measurement(nid)
        for offset, ns, l in symbols:
            measurement.symbol(ns, l, fft.crs_transform(ring, offset))
        rsrp, rssi, rsrq = measurement.finish()
        self.set_field(context, 0, 1, 2, MEASURED)
        self.set_field(context, 5, 0, 24, rsrp)
        self.set_field(context, 5, 24, 4, len(symbols))
        self.set_field(context, 6, 0, 24, rssi)
        self.set_field(context, 7, 0, 16, rsrq)

    def measured_report(self, context):
        words = self.contexts[context]
        payload = (field(words[1], 14, 9) << 45) | (field(words[5], 24, 4) << 41)
        payload |= (field(words[5], 0, 24) << 16) | field(words[7], 0, 16)
        return report(CELL_MEASURED, context, payload)

    def measure(self, time, first, contexts):
        mask = symbol_mask(self.registers["cfg_measure"])
        bound = time
        end = None
        for context in contexts:
            if self.state(context) < DETECTED:
                continue
            reference = self.contexts[context][2] & TIME_MASK
            window, elapsed = window_after(reference, bound)
            parity = field(self.contexts[context][2], 24, 1) ^ elapsed
            symbols = selected(crs_symbols(PSS_OFFSET, 5 * parity), mask)
            near = end if end is not None else time
            self.set_field(context, 2, 0, 24, (window + PSS_OFFSET) & TIME_MASK)
            self.set_field(context, 2, 24, 1, parity)
            self.measure_cell(context, self.ring(window, near), symbols)
            self.push(self.measured_report(context))
            end = self.unwrap(window, near) + WINDOW_SAMPLES
            bound = (window + WINDOW_SAMPLES + WINDOW_GAP) & TIME_MASK
        if end is None:
            self.push(report(JOB_ERROR, first, (ERROR_NOTHING << 50) | (OP_MEASURE << 47)))
        return end


def expected_reports(iq, marks, program):
    return Engine(iq, marks).run(program)
