from dataclasses import dataclass, field

import numpy as np

from . import lte

FRAME_SAMPLES = 2 * lte.HALF_FRAME_SAMPLES
SYMBOLS_PER_SUBFRAME = 2 * lte.SYMBOLS_PER_SLOT
FULL_SCALE = 32767

# One CFO step is 2^-16 of a turn per sample, about 29.3 Hz at 1.92 Msps.
CFO_STEP_HZ = lte.SAMPLE_RATE / 65536


@dataclass
class Cell:
    nid: int
    timing: int = 0           # stream sample at which a radio frame starts
    amplitude: float = 2000.0 # rms in LSB over a symbol with every subcarrier at unit power
    phase: float = 0.0        # radians
    cfo_step: float = 0.0     # carrier offset in 2^-16 turns per sample
    data_power: float = 0.25  # power of the random QPSK elements, pilots and sync at 1
    seed: int = 0


@dataclass
class Scenario:
    samples: int
    cells: list = field(default_factory=list)
    noise: float = 0.0          # rms of the complex noise in LSB
    subframe_phase: int = 0     # first stream sample that carries a subframe mark
    seed: int = 1


def qpsk(rng, count):
    bits = rng.integers(0, 2, size=(count, 2))
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)


def subframe_grid(nid, subframe, rng, data_power):
    """Resource grid (14 symbols by 72 subcarriers) of one subframe of a cell."""
    grid = np.sqrt(data_power) * qpsk(rng, SYMBOLS_PER_SUBFRAME * lte.SUBCARRIERS)
    grid = grid.reshape(SYMBOLS_PER_SUBFRAME, lte.SUBCARRIERS)

    # Reference signals of port 0
    for slot_in_subframe in range(2):
        ns = 2 * subframe + slot_in_subframe
        for l in lte.CRS_SYMBOLS:
            row = slot_in_subframe * lte.SYMBOLS_PER_SLOT + l
            for k, value in lte.crs_pilots(ns, l, nid):
                grid[row, k] = value

    # Synchronization signals
    if subframe in (0, 5):
        grid[lte.PSS_SYMBOL] = lte.sync_values(lte.pss_sequence(nid % 3))
        grid[lte.SSS_SYMBOL] = lte.sync_values(lte.sss_sequence(nid, subframe))
    return grid


def subframe_samples(grid):
    pieces = []
    for symbol in range(SYMBOLS_PER_SUBFRAME):
        pieces.append(lte.ofdm_symbol(grid[symbol], symbol % lte.SYMBOLS_PER_SLOT))
    return np.concatenate(pieces)


def cell_signal(cell, count):
    """Complex baseband of one cell at stream samples 0..count-1, before scaling."""
    rng = np.random.default_rng([cell.seed, cell.nid])
    offset = cell.timing % FRAME_SAMPLES
    lead = FRAME_SAMPLES - offset if offset else 0
    pieces = []
    length = 0
    subframe = 0
    while length < lead + count:
        grid = subframe_grid(cell.nid, subframe, rng, cell.data_power)
        pieces.append(subframe_samples(grid))
        length += lte.SUBFRAME_SAMPLES
        subframe = (subframe + 1) % 10
    signal = np.concatenate(pieces)[lead:lead + count]

    # Normalize a full symbol to unit rms
    signal = signal / np.sqrt(lte.SUBCARRIERS)

    t = np.arange(count)
    rotation = np.exp(2j * np.pi * (cell.cfo_step * t / 65536.0) + 1j * cell.phase)
    return cell.amplitude * signal * rotation


def render(scenario):
    """Samples as an int array (N, 2) of 16-bit I and Q, and the subframe marks."""
    total = np.zeros(scenario.samples, dtype=complex)
    for cell in scenario.cells:
        total += cell_signal(cell, scenario.samples)
    if scenario.noise > 0:
        rng = np.random.default_rng(scenario.seed)
        sigma = scenario.noise / np.sqrt(2)
        total += rng.normal(scale=sigma, size=scenario.samples)
        total += 1j * rng.normal(scale=sigma, size=scenario.samples)
    iq = np.stack([np.rint(total.real), np.rint(total.imag)], axis=1)
    iq = np.clip(iq, -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    marks = subframe_marks(scenario.samples, scenario.subframe_phase)
    return iq, marks


def subframe_marks(count, phase):
    t = np.arange(count)
    return ((t - phase) % lte.SUBFRAME_SAMPLES) == 0


def pack_word(i, q):
    """32-bit front-end word with I in bits 31:16 and Q in 15:0."""
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def pack_samples(iq):
    return [pack_word(i, q) for i, q in iq]
