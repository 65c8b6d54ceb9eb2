import numpy as np

# FRAME AND SYMBOL TIMING
SAMPLE_RATE = 1_920_000
FFT_SIZE = 128
SUBCARRIERS = 72
SUBFRAME_SAMPLES = 1920
SLOT_SAMPLES = 960
HALF_FRAME_SAMPLES = 9600
SYMBOLS_PER_SLOT = 7
MAX_RESOURCE_BLOCKS = 110
DOWNLINK_RESOURCE_BLOCKS = 6

PSS_SYMBOL = 6
SSS_SYMBOL = 5
CRS_SYMBOLS = (0, 4)

PSS_ROOTS = (25, 29, 34)


def cyclic_prefix(symbol):
    """Cyclic prefix length in samples of symbol 0..6 of a slot."""
    return 10 if symbol == 0 else 9


def symbol_start(symbol):
    """Offset in the slot of the first cyclic prefix sample of a symbol."""
    if symbol == 0:
        return 0
    return 138 + 137 * (symbol - 1)


def window_offset(symbol):
    """Offset in the slot of the first sample of a symbol's FFT window."""
    return symbol_start(symbol) + cyclic_prefix(symbol)


def subframe_window_offset(symbol):
    """FFT window offset in the subframe of symbol 0..13."""
    slot, local = divmod(symbol, SYMBOLS_PER_SLOT)
    return slot * SLOT_SAMPLES + window_offset(local)


def bin_of_subcarrier(k):
    """FFT bin (0..127) of center subcarrier k (0..71); bin 0 (DC) is unused."""
    if not 0 <= k < SUBCARRIERS:
        raise ValueError(f"subcarrier {k} outside 0..71")
    if k < SUBCARRIERS // 2:
        return FFT_SIZE + k - SUBCARRIERS // 2
    return k - SUBCARRIERS // 2 + 1


SUBCARRIER_BINS = np.array([bin_of_subcarrier(k) for k in range(SUBCARRIERS)])


def sync_subcarrier(n):
    """Center subcarrier that carries element n (0..61) of the PSS or SSS."""
    return n + 5


# PRIMARY SYNCHRONIZATION SIGNAL
def pss_root(nid2):
    return PSS_ROOTS[nid2]


def pss_sequence(nid2):
    """The 62 values d_u(n) of the PSS for NID2 0..2.

    3GPP TS 36.211, Physical channels and modulation, section 6.11.1.1.
    """
    u = pss_root(nid2)
    n = np.arange(62)
    exponent = np.where(n <= 30, u * n * (n + 1), u * (n + 1) * (n + 2))
    # Reduce modulo 126 before the exponential so that the values are exact
    # to double precision and the symmetries hold bit for bit.
    exponent = exponent % 126
    return np.exp(-1j * np.pi * exponent / 63)


# SECONDARY SYNCHRONIZATION SIGNAL
def _msequence(taps, length=31):
    x = [0, 0, 0, 0, 1]
    while len(x) < length:
        i = len(x) - 5
        x.append(sum(x[i + t] for t in taps) % 2)
    return 1 - 2 * np.array(x[:length], dtype=np.int64)


S_TILDE = _msequence((2, 0))
C_TILDE = _msequence((3, 0))
Z_TILDE = _msequence((4, 2, 1, 0))


def sss_indices(nid1):
    """(m0, m1) of NID1 0..167.

    3GPP TS 36.211, Physical channels and modulation, section 6.11.2.1 and
    its table 6.11.2.1-1.
    """
    q_prime = nid1 // 30
    q = (nid1 + q_prime * (q_prime + 1) // 2) // 30
    m_prime = nid1 + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1


def sss_components(nid):
    """Sequences s0, s1, c0, c1, z1(m0), z1(m1) of cell NID 0..503."""
    nid1, nid2 = divmod(nid, 3)
    m0, m1 = sss_indices(nid1)
    n = np.arange(31)
    return {
        "s0": S_TILDE[(n + m0) % 31],
        "s1": S_TILDE[(n + m1) % 31],
        "c0": C_TILDE[(n + nid2) % 31],
        "c1": C_TILDE[(n + nid2 + 3) % 31],
        "z0": Z_TILDE[(n + m0 % 8) % 31],
        "z1": Z_TILDE[(n + m1 % 8) % 31],
    }


def sss_sequence(nid, subframe):
    """The 62 values (+1 or -1) of the SSS of cell NID in subframe 0 or 5.

    3GPP TS 36.211, Physical channels and modulation, section 6.11.2.1.
    """
    parts = sss_components(nid)
    d = np.zeros(62, dtype=np.int64)
    if subframe == 0:
        d[0::2] = parts["s0"] * parts["c0"]
        d[1::2] = parts["s1"] * parts["c1"] * parts["z0"]
    elif subframe == 5:
        d[0::2] = parts["s1"] * parts["c0"]
        d[1::2] = parts["s0"] * parts["c1"] * parts["z1"]
    else:
        raise ValueError("the SSS is sent in subframes 0 and 5 only")
    return d


def sss_hypothesis(h):
    """(nid, subframe) tested by SSS hypothesis h = 2 NID + f."""
    nid, f = divmod(h, 2)
    return nid, 5 * f


# PSEUDO-RANDOM SEQUENCE
GOLD_OFFSET = 1600


def gold_sequence(c_init, length):
    """First `length` bits of the length-31 Gold sequence.

    3GPP TS 36.211, Physical channels and modulation, section 7.2.
    """
    total = GOLD_OFFSET + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return (x1[GOLD_OFFSET:total] ^ x2[GOLD_OFFSET:total]).astype(np.uint8)


# CELL-SPECIFIC REFERENCE SIGNALS
def crs_c_init(ns, l, nid):
    """Scrambling seed of the CRS of slot ns and symbol l, normal cyclic prefix."""
    return (1 << 10) * (7 * (ns + 1) + l + 1) * (2 * nid + 1) + 2 * nid + 1


def crs_sequence(ns, l, nid):
    """The 2 N_RB^max QPSK values r(m) of the CRS of slot ns and symbol l.

    3GPP TS 36.211, Physical channels and modulation, section 6.10.1.1.
    """
    c = gold_sequence(crs_c_init(ns, l, nid), 4 * MAX_RESOURCE_BLOCKS).astype(np.int64)
    return ((1 - 2 * c[0::2]) + 1j * (1 - 2 * c[1::2])) / np.sqrt(2)


def crs_shift(l, nid):
    """Frequency offset (v + v_shift) mod 6 of the port 0 pilots in symbol l."""
    if l == 0:
        v = 0
    elif l == 4:
        v = 3
    else:
        raise ValueError("port 0 pilots are in symbols 0 and 4 of a slot")
    return (v + nid % 6) % 6


def crs_pilots(ns, l, nid):
    """The 12 pairs (k, value) of port 0 pilots on the 72 center subcarriers.

    Mapping of 3GPP TS 36.211, Physical channels and modulation, section
    6.10.1.2, with sequence index m + 104 for six resource blocks.
    """
    r = crs_sequence(ns, l, nid)
    shift = crs_shift(l, nid)
    first = MAX_RESOURCE_BLOCKS - DOWNLINK_RESOURCE_BLOCKS
    return [(6 * m + shift, r[m + first]) for m in range(2 * DOWNLINK_RESOURCE_BLOCKS)]


# OFDM SYMBOLS
def ofdm_symbol(values, symbol):
    """Time samples, cyclic prefix first, of one symbol from 72 subcarrier values.

    The body is x(n) = sum_k a_k exp(j 2 pi b_k n / 128) without scaling, so
    that a forward FFT of the window returns 128 a_k at bin b_k.
    """
    values = np.asarray(values, dtype=complex)
    if values.shape != (SUBCARRIERS,):
        raise ValueError("expected 72 subcarrier values")
    bins = np.zeros(FFT_SIZE, dtype=complex)
    bins[SUBCARRIER_BINS] = values
    body = np.fft.ifft(bins) * FFT_SIZE
    prefix = cyclic_prefix(symbol)
    return np.concatenate([body[-prefix:], body])


def demodulate(window):
    """Subcarrier values a_k of one 128-sample FFT window (inverse of ofdm_symbol)."""
    window = np.asarray(window, dtype=complex)
    return np.fft.fft(window)[SUBCARRIER_BINS] / FFT_SIZE


def sync_values(sequence):
    """Place the 62 values of a PSS or SSS on the 72 center subcarriers."""
    values = np.zeros(SUBCARRIERS, dtype=complex)
    values[5:67] = sequence
    return values
