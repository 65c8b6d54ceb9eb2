import numpy as np

from . import lte

# FILTER
TAP_POINTS = 64
UNIQUE_TAPS = TAP_POINTS // 2 + 1
TAP_BITS = 8
TAP_MAX = (1 << (TAP_BITS - 1)) - 1

# SEARCH GRID
HALF_FRAME = lte.HALF_FRAME_SAMPLES
LAGS = 4
POSITIONS = HALF_FRAME // (2 * LAGS)
PEAKS_PER_ROOT = 4
ROOTS = 3

# METRIC
METRIC_MAX = (1 << 13) - 1
FRACTION_BITS = 4
MAGNITUDE_SHIFT = 2
MAGNITUDE_MAX = 1 << 11


def time_domain_pss(nid2):
    """The PSS as 64 samples at 0.96 Msps: the 64-point inverse DFT of its 62 subcarriers."""
    values = lte.pss_sequence(nid2)
    n = np.arange(TAP_POINTS)
    samples = np.zeros(TAP_POINTS, dtype=complex)
    for element, value in enumerate(values):
        fft_bin = lte.bin_of_subcarrier(lte.sync_subcarrier(element))
        if fft_bin >= lte.FFT_SIZE // 2:
            fft_bin -= lte.FFT_SIZE
        samples += value * np.exp(2j * np.pi * fft_bin * n / TAP_POINTS)
    return samples


def _quantized_taps():
    # One scale for all roots keeps their metrics comparable. Only taps 0..32
    # are quantized, so p(n) = p(64 - n) and root 34 = conj(root 29) hold exactly.
    samples = [time_domain_pss(nid2)[:UNIQUE_TAPS] for nid2 in range(ROOTS)]
    peak = max(max(np.abs(s.real).max(), np.abs(s.imag).max()) for s in samples)
    scale = TAP_MAX / peak
    taps = []
    for s in samples:
        taps.append(np.stack([np.rint(s.real * scale), np.rint(s.imag * scale)], axis=1).astype(np.int64))
    return scale, taps


TAP_SCALE, TAPS = _quantized_taps()


def decimate(rot):
    """d(k) = (r(2k) + r(2k + 1) + 1) >> 1 for I and Q."""
    rot = np.asarray(rot, dtype=np.int64).reshape(-1, 2)
    pairs = len(rot) // 2
    return (rot[0:2 * pairs:2] + rot[1:2 * pairs:2] + 1) >> 1


def correlate(d):
    """Correlations (I, Q) of roots 25, 29 and 34 at every decimated lag k.

    The window is d(k - 63) .. d(k), with d(k) = 0 before the search base.
    Tap i pre-adds d(k - 63 + i) and d(k + 1 - i), the samples that share
    p(i) = p(64 - i).
    """
    d = np.asarray(d, dtype=np.int64)
    count = len(d)
    padded = np.concatenate([np.zeros((TAP_POINTS - 1, 2), dtype=np.int64), d])
    k = np.arange(count) + TAP_POINTS - 1
    sums = np.zeros((6, count), dtype=np.int64)
    for i in range(UNIQUE_TAPS):
        pre_added = padded[k - (TAP_POINTS - 1) + i].copy()
        if 0 < i < TAP_POINTS // 2:
            pre_added += padded[k + 1 - i]
        c = pre_added[:, 0]
        s = pre_added[:, 1]
        a25, b25 = TAPS[0][i]
        a29, b29 = TAPS[1][i]
        sums[0] += a25 * c + b25 * s
        sums[1] += a25 * s - b25 * c
        sums[2] += a29 * c + b29 * s
        sums[3] += a29 * s - b29 * c
        sums[4] += a29 * c - b29 * s
        sums[5] += a29 * s + b29 * c
    return sums.reshape(ROOTS, 2, count)


def scaled_magnitude(value, shift):
    """min(2048, |value| >> (2 + shift / 2)), which keeps 4 bits below the metric's square root."""
    magnitude = np.abs(value) >> (MAGNITUDE_SHIFT + (shift >> 1))
    return np.minimum(magnitude, MAGNITUDE_MAX)


def metric(i, q, shift):
    """Lag metric min(8191, (a^2 + b^2) >> (8 + shift mod 2)), about |C|^2 / 2^(12 + shift)."""
    a = scaled_magnitude(i, shift)
    b = scaled_magnitude(q, shift)
    return np.minimum((a * a + b * b) >> (2 * FRACTION_BITS + (shift & 1)), METRIC_MAX)


def group_maxima(rot, log2n, shift):
    """Largest lag metric of each position and its lag, the first lag on a tie.

    Both arrays are indexed (root, half-frame, position). rot holds the
    derotated samples from search_base on, at least 9600 * 2^log2n of them.
    """
    half_frames = 1 << log2n
    samples = HALF_FRAME * half_frames
    rot = np.asarray(rot, dtype=np.int64).reshape(-1, 2)
    if len(rot) < samples:
        raise ValueError(f"search over {half_frames} half-frames needs {samples} samples")
    correlation = correlate(decimate(rot[:samples]))
    metrics = metric(correlation[:, 0], correlation[:, 1], shift)
    grouped = metrics.reshape(ROOTS, half_frames, POSITIONS, LAGS)
    return np.max(grouped, axis=3), np.argmax(grouped, axis=3)


def lag_record(best, lags, log2n):
    """Half-frame sums and recorded lags, both indexed (root, position).

    Each term is best >> log2n, at most 8191 / N, so that the sum fits 13 bits.
    Half-frame h replaces the recorded lag when h times its term reaches the
    sum of the earlier terms, which half-frame 0 always does.
    """
    terms = best >> log2n
    sums = np.zeros(terms[:, 0].shape, dtype=np.int64)
    record = np.zeros(terms[:, 0].shape, dtype=np.int64)
    for half in range(terms.shape[1]):
        take = half * terms[:, half] >= sums
        record = np.where(take, lags[:, half], record)
        sums += terms[:, half]
    return sums, record


def search(rot, log2n, shift):
    """The 12 peak entries (valid, position, lag, metric) in peak_index order.

    rot holds the derotated samples from search_base on, at least
    9600 * 2^log2n of them.
    """
    best, lags = group_maxima(rot, log2n, shift)
    sums, record = lag_record(best, lags, log2n)

    # Four largest per root, an equal sum never displacing an earlier one
    peaks = []
    for root in range(ROOTS):
        order = sorted(range(POSITIONS), key=lambda position: (-int(sums[root, position]), position))
        for position in order[:PEAKS_PER_ROOT]:
            peaks.append((True, position, int(record[root, position]), int(sums[root, position])))
    return peaks


def candidate_timing(position, lag):
    """PSS FFT window start t_c of a peak, relative to search_base modulo 9600."""
    return (8 * position + 2 * lag - 126) % HALF_FRAME


def taps_module():
    """SystemVerilog of the quantized taps of roots 25 and 29."""
    lines = [
        "// Quantized time-domain PSS taps of roots 25 and 29, generated by python3 -m ncs_model.pss.",
        "module ncs_pss_taps (",
        "  input  logic [5:0]  index,",
        "  output logic [31:0] value  // {root 29 I, root 29 Q, root 25 I, root 25 Q}",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index in range(UNIQUE_TAPS):
        parts = [TAPS[1][index][0], TAPS[1][index][1], TAPS[0][index][0], TAPS[0][index][1]]
        word = 0
        for part in parts:
            word = (word << TAP_BITS) | (int(part) & 0xFF)
        lines.append(f"      6'd{index}: value = 32'h{word:08x};")
    lines += [
        "      default: value = 32'h00000000;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    print(taps_module(), end="")
