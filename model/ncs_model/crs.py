from . import lte

PILOTS = 2 * lte.DOWNLINK_RESOURCE_BLOCKS
FIRST_PILOT = lte.MAX_RESOURCE_BLOCKS - lte.DOWNLINK_RESOURCE_BLOCKS
MAX_SYMBOLS = 8

# OUTPUT FORMATS
# A pilot estimate |z_a + z_b|^2 is 8 |H|^2, so 12 pilots give 96 |H|^2. RSRP is
# reported in units of 2^7 LSB^2 per resource element, and 96 * 2^7 = 3 * 2^12.
# Every result is truncated.
RSRP_SHIFT = 12
RSSI_SHIFT = 14      # units of 2^14 LSB^2 of power summed over the 72 subcarriers
RSRQ_FRACTION = 16
RSRQ_DIVISOR_BITS = 20
RSRP_MAX = (1 << 24) - 1
RSRQ_MAX = (1 << 16) - 1


def scramble_bits(ns, l, nid):
    """Bits c(208) to c(231), two for each of the twelve pilots."""
    length = 2 * (FIRST_PILOT + PILOTS)
    return lte.gold_sequence(lte.crs_c_init(ns, l, nid), length)[2 * FIRST_PILOT:]


def descramble(i, q, c_real, c_imaginary):
    """y conj(r) sqrt(2) for a pilot r = ((1 - 2 c_real) + j (1 - 2 c_imaginary)) / sqrt(2)."""
    sign_real = 1 - 2 * int(c_real)
    sign_imaginary = 1 - 2 * int(c_imaginary)
    return i * sign_real + q * sign_imaginary, q * sign_real - i * sign_imaginary


class Measurement:
    """Bit-exact model of the CRS unit for one cell."""

    def __init__(self, nid):
        self.nid = nid
        self.pilot_sum = 0
        self.total_sum = 0
        self.symbols = 0
        self.estimates = 0
        self.pending = [None, None]

    def _estimate(self, pilots, double):
        for z_i, z_q in pilots:
            power = z_i * z_i + z_q * z_q
            self.pilot_sum += 4 * power if double else power
        self.estimates += 1

    def symbol(self, ns, l, stream):
        if self.symbols == MAX_SYMBOLS:
            raise ValueError("at most eight CRS symbols a measurement")
        buffer = 0 if l == 0 else 1
        held = self.pending[buffer]
        pair = ns % 2 == 1 and held is not None and held[0] == ns - 1

        # Stale even slot
        if held is not None and not pair:
            self._estimate(held[1], double=True)
            self.pending[buffer] = None

        # Power and descrambling
        bits = scramble_bits(ns, l, self.nid)
        shift = lte.crs_shift(l, self.nid)
        pilots = [None] * PILOTS
        for k, i, q in stream:
            self.total_sum += i * i + q * q
            if k % 6 == shift:
                m = k // 6
                pilots[m] = descramble(i, q, bits[2 * m], bits[2 * m + 1])
        if any(pilot is None for pilot in pilots):
            raise ValueError("stream lacks a pilot subcarrier")
        self.symbols += 1

        # Channel average over the two slots
        if pair:
            pilots = [(a_i + b_i, a_q + b_q) for (a_i, a_q), (b_i, b_q) in zip(held[1], pilots)]
        if ns % 2 == 1:
            self._estimate(pilots, double=not pair)
            self.pending[buffer] = None
        else:
            self.pending[buffer] = (ns, pilots)

    def finish(self):
        for buffer in (0, 1):
            if self.pending[buffer] is not None:
                self._estimate(self.pending[buffer][1], double=True)
                self.pending[buffer] = None
        if self.symbols == 0:
            return 0, 0, 0

        pilot_mean = self.pilot_sum // self.estimates
        rsrp = min(RSRP_MAX, (pilot_mean // 3) >> RSRP_SHIFT)
        total_mean = self.total_sum // self.symbols
        rssi = total_mean >> RSSI_SHIFT

        # Both means are shifted until the total fits the divisor
        while total_mean >> RSRQ_DIVISOR_BITS:
            pilot_mean >>= 1
            total_mean >>= 1
        if total_mean == 0:
            rsrq = 0
        else:
            rsrq = min(RSRQ_MAX, (pilot_mean << (RSRQ_FRACTION - 4)) // total_mean)
        return rsrp, rssi, rsrq
