import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from ncs_model import lte


def reference_gold(c_init, length):
    # Bit-packed shift registers, independent of the array form in the model
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(lte.GOLD_OFFSET + length):
        if n >= lte.GOLD_OFFSET:
            bits.append((x1 ^ x2) & 1)
        x1_new = ((x1 >> 3) ^ x1) & 1
        x2_new = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (x1_new << 30)
        x2 = (x2 >> 1) | (x2_new << 30)
    return np.array(bits, dtype=np.uint8)


def test_pss_symmetry():
    for nid2 in range(3):
        d = lte.pss_sequence(nid2)
        assert d.shape == (62,)
        assert np.allclose(np.abs(d), 1.0)
        assert np.array_equal(d, d[::-1])
    assert np.allclose(lte.pss_sequence(2), np.conj(lte.pss_sequence(1)))


def test_pss_time_domain_central_symmetry():
    for nid2 in range(3):
        bins = np.zeros(64, dtype=complex)
        d = lte.pss_sequence(nid2)
        bins[-31:] = d[:31]
        bins[1:32] = d[31:]
        x = np.fft.ifft(bins)
        assert np.allclose(x[1:], x[1:][::-1])


def test_sss_values():
    seen = set()
    for nid in range(504):
        for subframe in (0, 5):
            d = lte.sss_sequence(nid, subframe)
            assert d.shape == (62,)
            assert set(np.unique(d)) <= {-1, 1}
            seen.add(d.tobytes())
    assert len(seen) == 1008


def test_sss_index_table():
    assert lte.sss_indices(0) == (0, 1)
    assert lte.sss_indices(29) == (29, 30)
    assert lte.sss_indices(30) == (0, 2)
    assert lte.sss_indices(58) == (28, 30)
    assert lte.sss_indices(59) == (0, 3)


def test_sss_subframes_swap_m0_m1():
    d0 = lte.sss_sequence(100, 0)
    d5 = lte.sss_sequence(100, 5)
    parts = lte.sss_components(100)
    assert np.array_equal(d0[0::2] * parts["c0"], parts["s0"])
    assert np.array_equal(d5[0::2] * parts["c0"], parts["s1"])


def test_gold_first_bits():
    for c_init in (0, 1, 0x12345, lte.crs_c_init(19, 4, 503)):
        assert np.array_equal(lte.gold_sequence(c_init, 240), reference_gold(c_init, 240))
    assert lte.gold_sequence(0, 8).tolist() == reference_gold(0, 8).tolist()


def test_crs():
    assert lte.crs_c_init(0, 0, 0) == (1 << 10) * 8 + 1
    pilots = lte.crs_pilots(0, 0, 0)
    assert [k for k, _ in pilots] == list(range(0, 72, 6))
    pilots = lte.crs_pilots(1, 4, 7)
    assert [k for k, _ in pilots] == list(range(4, 72, 6))
    for _, value in pilots:
        assert np.isclose(abs(value), 1.0)
        assert np.isclose(abs(value.real), np.sqrt(0.5))


def test_subcarrier_bins():
    assert lte.bin_of_subcarrier(0) == 92
    assert lte.bin_of_subcarrier(35) == 127
    assert lte.bin_of_subcarrier(36) == 1
    assert lte.bin_of_subcarrier(71) == 36
    assert lte.bin_of_subcarrier(lte.sync_subcarrier(0)) == 128 - 31
    assert lte.bin_of_subcarrier(lte.sync_subcarrier(61)) == 31


def test_symbol_timing():
    assert lte.window_offset(0) == 10
    assert lte.window_offset(4) == 558
    assert lte.window_offset(5) == 695
    assert lte.window_offset(6) == 832
    assert lte.symbol_start(6) + 137 == lte.SLOT_SAMPLES
    assert lte.subframe_window_offset(7) == 970


def test_ofdm_round_trip():
    rng = np.random.default_rng(1)
    values = rng.normal(size=72) + 1j * rng.normal(size=72)
    samples = lte.ofdm_symbol(values, 0)
    assert samples.shape == (138,)
    assert np.allclose(samples[:10], samples[-10:])
    assert np.allclose(lte.demodulate(samples[10:]), values)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"{test.__name__} passed")
