import functools

import numpy as np

from . import lte

HYPOTHESES = 1008
SLOTS = 64
USED_SLOTS = 62
PASS_CYCLES = 64
METRIC_LIMIT = (1 << 32) - 1


def passes(lanes):
    """Passes of one sweep at a lane count."""
    return -(-HYPOTHESES // lanes)


def symbol_cycles(lanes):
    """Cycles between back-to-back sweeps."""
    return passes(lanes) * PASS_CYCLES


def unpack(x_words):
    """(64, 2) array of the signed 8-bit I and Q of every X slot."""
    values = np.zeros((SLOTS, 2), dtype=np.int64)
    for n in range(SLOTS):
        field = (int(x_words[n // 4]) >> (16 * (n % 4))) & 0xFFFF
        values[n] = ((field >> 8) & 0xFF, field & 0xFF)
    return np.where(values >= 128, values - 256, values)


def pack(values):
    """16 X words from a (62, 2) or (64, 2) array of 8-bit I and Q."""
    words = [0] * (SLOTS // 4)
    for n, (i, q) in enumerate(np.asarray(values, dtype=np.int64)):
        field = ((int(i) & 0xFF) << 8) | (int(q) & 0xFF)
        words[n // 4] |= field << (16 * (n % 4))
    return words


@functools.lru_cache(maxsize=2)
def _signs(swap):
    # Row h holds d(n) of hypothesis h, and a swapped sweep tests (NID, f)
    # with the SSS of the other half-frame.
    table = np.zeros((HYPOTHESES, USED_SLOTS), dtype=np.int64)
    for h in range(HYPOTHESES):
        nid, f = divmod(h, 2)
        table[h] = lte.sss_sequence(nid, 5 * (f ^ int(swap)))
    table.flags.writeable = False
    return table


def lane_sums(x_words, swap):
    """(1008, 2) array of the lane sums I_h and Q_h."""
    x = unpack(x_words)[:USED_SLOTS]
    return _signs(bool(swap)) @ x


def sweep(x_words, swap):
    """Metric E_h = I_h^2 + Q_h^2 of every hypothesis."""
    sums = lane_sums(x_words, swap)
    return [int(i) * int(i) + int(q) * int(q) for i, q in sums]


def accumulate(sums, energies, first):
    """Metric SRAM contents after one repetition."""
    if first:
        return [int(e) for e in energies]
    return [min(int(s) + int(e), METRIC_LIMIT) for s, e in zip(sums, energies)]


def best(sums):
    """(best_h, best_metric, second_metric), lowest h on a tie."""
    best_h = 0
    best_metric = 0
    second_metric = 0
    for h, value in enumerate(sums):
        if h == 0:
            best_metric = value
        elif value > best_metric:
            second_metric = best_metric
            best_metric = value
            best_h = h
        elif value > second_metric:
            second_metric = value
    return best_h, best_metric, second_metric
