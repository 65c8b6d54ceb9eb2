import numpy as np

from . import lte

# FIXED POINT
POINTS = 128
SAMPLE_BITS = 16
TWIDDLE_SHIFT = 14           # twiddles in Q14, so 1.0 is exact
HALF_SQRT2 = 46341           # 1/sqrt(2) in Q16
FIRST_SHIFT = 4              # radix-8 of the load stage
SECOND_SHIFT = 3             # radix-8 of the middle stage
LAST_SHIFT = 1               # radix-2 of the last stage
PSS_SCALE = 255              # quantized PSS values are 9-bit signed
PSS_SHIFT = 8
X_SHIFT = 8
X_BITS = 8

# WORK MEMORY
H_BASE = 64
H_WORDS = 31
X_BASE = 96
X_WORDS = 16
SYNC_POINTS = 62
CRS_POINTS = lte.SUBCARRIERS


def _round_half_up(value):
    return int(np.floor(value + 0.5))


def _check_range(value, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise OverflowError(f"{what} {value} outside {bits}-bit range")


def _saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# CONSTANT TABLES
def twiddle(exponent):
    """(cos, sin) of 2 pi e / 128 in Q14; the multiplier conjugates it to give W^e."""
    angle = 2 * np.pi * (exponent % POINTS) / POINTS
    return (_round_half_up(np.cos(angle) * (1 << TWIDDLE_SHIFT)),
            _round_half_up(np.sin(angle) * (1 << TWIDDLE_SHIFT)))


def pss_value(root, n):
    """Quantized d_u(n) of NID2 `root`, I and Q in 9 bits."""
    value = lte.pss_sequence(root)[n]
    return (_round_half_up(value.real * PSS_SCALE),
            _round_half_up(value.imag * PSS_SCALE))


# ARITHMETIC
def _times_half_sqrt2(value):
    return (value * HALF_SQRT2 + (1 << 15)) >> 16


def radix8(points, shift):
    """Radix-8 DFT of 8 (i, q) points as the accumulators form it, shifted right with rounding."""
    terms = []
    for xi, xq in points:
        s = _times_half_sqrt2(xi + xq)
        d = _times_half_sqrt2(xq - xi)
        terms.append([(xi, xq), (s, d), (xq, -xi), (d, -s),
                      (-xi, -xq), (-s, -d), (-xq, xi), (-d, s)])
    outputs = []
    for k in range(8):
        sum_i = 1 << (shift - 1)
        sum_q = 1 << (shift - 1)
        for m in range(8):
            term_i, term_q = terms[m][(m * k) % 8]
            sum_i += term_i
            sum_q += term_q
        _check_range(sum_i, 20, "accumulator")
        _check_range(sum_q, 20, "accumulator")
        outputs.append((sum_i >> shift, sum_q >> shift))
    return outputs


def multiply_conjugate(a, b, shift):
    """a times conj(b), shifted right with rounding, as the two-stage multiplier gives it."""
    rounding = 1 << (shift - 1)
    product_i = a[0] * b[0] + a[1] * b[1] + rounding
    product_q = a[1] * b[0] - a[0] * b[1] + rounding
    return product_i >> shift, product_q >> shift


# TRANSFORM
def window(ring, offset):
    """The 128 samples of one FFT window as a list of (i, q)."""
    ring = np.asarray(ring, dtype=np.int64)
    if not 0 <= offset <= len(ring) - POINTS:
        raise ValueError(f"offset {offset} leaves the ring")
    return [(int(ring[offset + n, 0]), int(ring[offset + n, 1])) for n in range(POINTS)]


def load_stage(samples):
    """First radix-8 stage and its twiddles: array A as 64 words of two points each."""
    words = [[None, None] for _ in range(64)]
    for first in range(16):
        outputs = radix8([samples[first + 16 * m] for m in range(8)], FIRST_SHIFT)
        for k, value in enumerate(outputs):
            for part in value:
                _check_range(part, SAMPLE_BITS, "load stage sum")
            point = multiply_conjugate(value, twiddle(first * k), TWIDDLE_SHIFT)
            for part in point:
                _check_range(part, SAMPLE_BITS, "load stage output")
            words[8 * k + first // 2][first % 2] = point
    return words


def middle_stage(words):
    """Second radix-8 stage in place; lane 1 takes the twiddle W16^j."""
    result = [[None, None] for _ in range(64)]
    for block in range(8):
        for lane in range(2):
            outputs = radix8([words[8 * block + m][lane] for m in range(8)], SECOND_SHIFT)
            for j, value in enumerate(outputs):
                for part in value:
                    _check_range(part, SAMPLE_BITS, "middle stage sum")
                point = multiply_conjugate(value, twiddle(8 * j * lane), TWIDDLE_SHIFT)
                for part in point:
                    _check_range(part, SAMPLE_BITS, "middle stage output")
                result[8 * block + j][lane] = point
    return result


def word_of_bin(fft_bin):
    """Array A address that holds FFT bin 0..127 after the middle stage, and its radix-2 sign."""
    low = fft_bin % 64
    return 8 * (low % 8) + low // 8, fft_bin >= 64


def last_point(words, fft_bin):
    """One output of the radix-2 stage, Y(bin) = DFT / 256."""
    address, subtract = word_of_bin(fft_bin)
    (first_i, first_q), (second_i, second_q) = words[address]
    if subtract:
        second_i, second_q = -second_i, -second_q
    return (first_i + second_i + 1) >> LAST_SHIFT, (first_q + second_q + 1) >> LAST_SHIFT


def spectrum(ring, offset):
    """Array A after the middle stage, from which the last stage picks its outputs."""
    return middle_stage(load_stage(window(ring, offset)))


def sync_points(ring, offset):
    """Y(n) of the 62 PSS or SSS subcarriers, n = 0..61."""
    words = spectrum(ring, offset)
    return [last_point(words, lte.bin_of_subcarrier(lte.sync_subcarrier(n)))
            for n in range(SYNC_POINTS)]


# WORD LAYOUTS
def pack_point(point):
    """32-bit field {I[15:0], Q[15:0]} of a 16-bit point."""
    return ((point[0] & 0xFFFF) << 16) | (point[1] & 0xFFFF)


def unpack_point(field):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed((field >> 16) & 0xFFFF), signed(field & 0xFFFF)


def pack_x(point):
    """16-bit slot {I[7:0], Q[7:0]} of an X value."""
    return ((point[0] & 0xFF) << 8) | (point[1] & 0xFF)


# ENTRY POINTS
def pss_channel(ring, offset, root):
    """H(n) = Y(n) conj(P_root(n)) for n = 0..61."""
    channel = []
    for n, point in enumerate(sync_points(ring, offset)):
        value = multiply_conjugate(point, pss_value(root, n), PSS_SHIFT)
        for part in value:
            _check_range(part, SAMPLE_BITS, "channel estimate")
        channel.append(value)
    return channel


def pss_transform(ring, offset, root):
    """The 31 H words (work memory words 64..94), H(2i) in bits 31:0 and H(2i+1) in 63:32."""
    channel = pss_channel(ring, offset, root)
    return [pack_point(channel[2 * i]) | (pack_point(channel[2 * i + 1]) << 32)
            for i in range(H_WORDS)]


def channel_of_words(h_words):
    channel = []
    for word in h_words:
        channel.append(unpack_point(word & 0xFFFFFFFF))
        channel.append(unpack_point(word >> 32))
    return channel


def sss_values(ring, offset, h_words):
    """X(n) = Y(n) conj(H(n)) shifted and saturated to 8 bits, n = 0..61."""
    channel = channel_of_words(h_words)
    values = []
    for n, point in enumerate(sync_points(ring, offset)):
        product = multiply_conjugate(point, channel[n], X_SHIFT)
        values.append((_saturate(product[0], X_BITS), _saturate(product[1], X_BITS)))
    return values


def sss_transform(ring, offset, h_words):
    """The 16 words of an X buffer, slot n in bits 16 (n mod 4) + 15 .. 16 (n mod 4)."""
    values = sss_values(ring, offset, h_words) + [(0, 0), (0, 0)]
    words = []
    for w in range(X_WORDS):
        word = 0
        for slot in range(4):
            word |= pack_x(values[4 * w + slot]) << (16 * slot)
        words.append(word)
    return words


def crs_transform(ring, offset):
    """The 72 center subcarriers as (k, i, q), in the order in which they are streamed."""
    words = spectrum(ring, offset)
    stream = []
    for k in range(CRS_POINTS):
        value = last_point(words, lte.bin_of_subcarrier(k))
        stream.append((k, value[0], value[1]))
    return stream


# ACCESS COUNTS
def access_counts():
    """Memory accesses of each kind of transform, as the sequencer issues them."""
    load = 64
    middle = 128
    return {
        "pss": load + middle + SYNC_POINTS + H_WORDS,
        "sss": load + middle + SYNC_POINTS + H_WORDS + X_WORDS,
        "crs": load + middle + CRS_POINTS,
    }


# RTL TABLES
def _signed_literal(value, bits):
    return f"-{bits}'sd{-value}" if value < 0 else f"{bits}'sd{value}"


def twiddle_table_sv():
    lines = [
        "// Twiddle table of the FFT, generated by model/ncs_model/fft.py (python3 -m ncs_model.fft).",
        "module ncs_fft_twiddle (",
        "  input  logic [6:0]         exponent,",
        "  output logic signed [15:0] cosine,",
        "  output logic signed [15:0] sine",
        ");",
        "",
        "  always_comb begin",
        "    case (exponent)",
    ]
    for e in range(POINTS):
        c, s = twiddle(e)
        lines.append(f"      7'd{e}: {{cosine, sine}} = {{{_signed_literal(c, 16)}, {_signed_literal(s, 16)}}};")
    lines += [
        "      default: {cosine, sine} = 32'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def pss_table_sv():
    lines = [
        "// Quantized PSS sequences of the FFT, generated by model/ncs_model/fft.py (python3 -m ncs_model.fft).",
        "module ncs_fft_pss_table (",
        "  input  logic [1:0]        root,",
        "  input  logic [5:0]        index,",
        "  output logic signed [8:0] value_i,",
        "  output logic signed [8:0] value_q",
        ");",
        "",
        "  always_comb begin",
        "    case ({root, index})",
    ]
    for root in range(3):
        for n in range(SYNC_POINTS):
            i, q = pss_value(root, n)
            lines.append(f"      {{2'd{root}, 6'd{n}}}: {{value_i, value_q}} = "
                         f"{{{_signed_literal(i, 9)}, {_signed_literal(q, 9)}}};")
    lines += [
        "      default: {value_i, value_q} = 18'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def write_tables(folder):
    from pathlib import Path
    folder = Path(folder)
    (folder / "ncs_fft_twiddle.sv").write_text(twiddle_table_sv())
    (folder / "ncs_fft_pss_table.sv").write_text(pss_table_sv())


if __name__ == "__main__":
    import sys
    from pathlib import Path
    write_tables(sys.argv[1] if len(sys.argv) > 1 else Path(__file__).resolve().parents[2] / "rtl")
