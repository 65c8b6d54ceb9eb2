CRS measurement unit
====================

``ncs_crs`` measures one known cell on the cell-specific reference signals of
antenna port 0. For every CRS symbol that the FFT streams, it descrambles the
twelve pilots on the 72 centre subcarriers, averages each pilot with the same
pilot of the other slot of the subframe, and accumulates the pilot power and
the total power. When the scheduler finishes the measurement, a serial divider
turns the sums into RSRP, RSSI and RSRQ.

The unit is built from four modules:

- ``ncs_crs`` holds the control, the pilot buffers, the streaming pipeline and
  the sums.
- ``ncs_crs_sequence`` computes the 24 scrambling bits of a symbol.
- ``ncs_crs_square`` squares an 18-bit magnitude in two stages (two instances).
- ``ncs_crs_divider`` is a restoring divider with a 54-bit numerator and a
  20-bit divisor.

Ports
-----

All ports are in the ``clk`` domain. Pulses last one cycle, and the values
that come with a pulse are sampled only in that cycle.

=============== ===== ========= ==================================================
Port            Width Direction Use
=============== ===== ========= ==================================================
``reset``       1     in        synchronous core reset
``scan_en``     1     in        test enable of the three clock gates
``crs_start``   1     in        clears the sums for the cell in ``crs_nid``
``crs_nid``     9     in        physical cell identity, 0 to 503
``crs_symbol``  1     in        the next stream is slot ``crs_ns``, symbol ``crs_l``
``crs_ns``      5     in        slot number, 0 to 19
``crs_l``       4     in        symbol in the slot, 0 or 4
``crs_finish``  1     in        computes the results
``crs_busy``    1     out       a symbol or a finish is in progress
``crs_done``    1     out       pulse when the results are final
``crs_valid``   1     in        one streamed subcarrier
``crs_index``   7     in        subcarrier k, 0 to 71
``crs_i``       16    in        real part, two's complement
``crs_q``       16    in        imaginary part, two's complement
``crs_last``    1     in        marks the last subcarrier of the symbol
``rsrp``        24    out       held from ``crs_done`` until the next results
``rssi``        24    out       held from ``crs_done`` until the next results
``rsrq``        16    out       held from ``crs_done`` until the next results
=============== ===== ========= ==================================================

Normal operation
----------------

A measurement is a ``crs_start``, one to eight symbols and a ``crs_finish``.
For each symbol the scheduler waits for ``crs_busy`` to be low and raises
``crs_symbol``, and the FFT then streams the 72 subcarriers in any order, at
most one a cycle and with gaps allowed. The unit has no back-pressure.
``crs_busy`` rises in the cycle after ``crs_symbol`` and falls once the symbol
is in the sums. The unit accepts the stream from 14 cycles after
``crs_symbol``, well inside the 200 cycles that the FFT leaves.

``crs_finish`` may arrive while a symbol is still being accumulated. It is
then held and served when the symbol is done. ``crs_busy`` stays high through
the finish, and ``crs_done`` follows. The results hold until the next
``crs_done``.

Pilot sequence
--------------

The pilots are the QPSK values r(m) of 3GPP TS 36.211, Physical channels and
modulation, section 6.10.1.1, built from the Gold sequence c(n) of section 7.2
with

    c_init = 2^10 (7 (ns + 1) + l + 1)(2 NID + 1) + 2 NID + 1.

With six resource blocks, pilot m (0 to 11) carries r(m + 104), so it uses
c(2m + 208) and c(2m + 209). We therefore need the 24 bits c(208) to c(231).

The first m-sequence does not depend on the cell, so its 24 bits after
1,808 steps (1,600 skipped plus 208) are constants. The second m-sequence is
linear over GF(2) in c_init, so each of its 24 bits after 1,808 steps is the
XOR of a fixed subset of the c_init bits. ``ncs_crs_sequence`` derives the 24
rows of this jump matrix with a constant function at elaboration, and the
hardware is 24 XOR trees over the 28 bits of c_init that can be nonzero. The
product in c_init is formed by shift and add over ten cycles. The scrambling
bits are registered 12 cycles after ``crs_symbol``.

The pilots of port 0 sit on subcarriers k = 6m + (v + NID mod 6) mod 6, with
v = 0 in symbol 0 and v = 3 in symbol 4 (section 6.10.1.2). Any ``crs_l``
other than 0 is taken as symbol 4.

Descrambling and channel averaging
----------------------------------

A received pilot y = H r + n is descrambled as

    z = y conj(r) sqrt(2) = (I s0 + Q s1) + j (Q s0 - I s1),

where s0 = 1 - 2 c(2m + 208) and s1 = 1 - 2 c(2m + 209). So z is sqrt(2) H
plus noise, in 17 bits.

We average each pilot with the same pilot of the other slot of the subframe:
symbol 0 with symbol 7, and symbol 4 with symbol 11. Both symbols of a pair
use the same subcarriers, so the phase ramp that a timing error puts across
the subcarriers is the same in both, and the coherent sum loses nothing to
it. Averaging neighbouring pilots, which are six subcarriers apart, would lose
0.38 dB at a timing error of 2 samples and 1.6 dB at 4 samples. The two
symbols of a pair are 0.5 ms apart, so a residual frequency error costs
0.11 dB at 100 Hz and 1.0 dB at 300 Hz.

For a pair, the pilot estimate is ``|z_a + z_b|^2 / 8``, which is ``|H|^2`` plus half
the noise power of one resource element. A slot that has no partner counts
alone as ``|2 z|^2 / 8``, which is ``|H|^2`` plus the full noise power. The pairing
follows from the slot numbers alone:

======================================================= ==========================================
Symbol                                                  Action
======================================================= ==========================================
even slot                                               z is held in the buffer of its l
odd slot, buffer of its l holds slot ns - 1             z_a + z_b gives one estimate
odd slot, no partner held                               z alone gives one estimate
even or odd slot, buffer of its l holds another slot    the held slot first gives its own estimate
``crs_finish``                                          every held slot gives its own estimate
======================================================= ==========================================

The buffers hold 2 x 12 complex values of 18 bits, which is room for the sum
of a pair. Held slots are flushed during the 200 cycles before the stream,
so a flush never meets streamed data.

Sums
----

Two sums and two counts are kept for the cell:

- The total power sum adds I^2 + Q^2 over all 72 subcarriers of every symbol.
  Its count is the number of symbols.
- The pilot power sum adds ``|z_a + z_b|^2`` or ``|2 z|^2`` over the twelve pilots of
  every estimate. Its count is the number of estimates.

Because ``|z|^2 = 2 |y|^2`` and ``|y|^2`` is at most 2^31, a pilot term is at most
2^35, and eight estimates of twelve pilots stay below 2^42. The total power
sum stays below 8 x 72 x 2^31 < 2^41.

Results
-------

All results are truncated. With P the pilot power sum over N_est estimates
and Y the total power sum over N_sym symbols, we form the means
p = floor(P / N_est) and y = floor(Y / N_sym).

======== =========================================== ============================================
Result   Value                                       Scaling
======== =========================================== ============================================
``rsrp`` min(2^24 - 1, floor(p / 3) >> 12)           2^7 LSB^2 of power per resource element
``rssi`` y >> 14                                     2^14 LSB^2 of power summed over 72 subcarriers
``rsrq`` min(2^16 - 1, floor(2^12 p' / y'))          RSRQ times 2^16, unsigned
======== =========================================== ============================================

RSRP is the mean pilot power per resource element, p / 96, since an estimate
over twelve pilots is ``96 |H|^2``, and 96 x 2^7 = 3 x 2^12. It saturates only
when every pilot has I = Q = -32768. RSSI is the mean over the symbols of the
power summed over the 72 subcarriers. It reaches at most 9,437,184 and never
saturates. RSRQ is 6 RSRP / RSSI, the definition of 3GPP TS 36.214, Physical
layer measurements, section 5.1.3, with six resource blocks. In the sums this
is p / (16 y). For the divider, p and y are shifted right together by the
fewest bits that bring y below 2^20, which gives p' and y'. A fully loaded
cell without noise gives 1/12 (5,461). RSRQ cannot exceed 0.75 for real
data, and the saturation is reached only by signals of a few LSB, where the
truncated means dominate.

A finish with no symbol gives zero for all three results, and RSRQ is zero
when y is zero.

Pipeline and timing
-------------------

The stream and the flush of a buffer share one pipeline, so every stage has at
most one operation a cycle.

===== ==================================================================================
Stage Work
===== ==================================================================================
0     operand register (stream input, or a buffer entry for an estimate)
1     magnitudes, doubled for a lone slot; pilot number, sign bits and inverted parts
2     six 6 x 6 products of each magnitude; descrambled z
3     squares; read of the held pilot
4     I^2 + Q^2; pilot buffer write
5     lower 21 bits of the sum, carry held
6     upper bits of the sum
===== ==================================================================================

No adder in the stream pipeline is wider than 21 bits except the 36-bit power
sum, and the divider subtracts 20 bits a cycle. The unit synthesizes to about
7,400 cells with 1,780 registers, of which 864 are the pilot buffers. Set for
800 ps, synthesis leaves at least 44 ps of slack against the 940 ps clock at
the slow corner.

=============================================== =================
Interval                                        Cycles
=============================================== =================
``crs_symbol`` to the first accepted subcarrier 14
last subcarrier to ``crs_busy`` low, even slot  10
last subcarrier to ``crs_busy`` low, odd slot   28
``crs_finish`` to ``crs_done``, idle unit       at most 280
=============================================== =================

The finish flushes up to two buffers (24 cycles) and runs four divisions of
54 cycles each, with up to 18 cycles of shifting before the last.

Clock gating
------------

Three clock gates are used. Every enable includes ``reset``, so that the
synchronous reset reaches every register.

=================== ===== ============================================== ===========================================================
Gate                Level Registers                                      Enable besides ``reset``
=================== ===== ============================================== ===========================================================
``u_gate_unit``     1     control, counts, pipeline flags, sequence      ``crs_start``, ``crs_symbol``, ``crs_finish``, ``crs_valid``,
                                                                         ``crs_busy`` outside ``STREAM``, ``crs_done``, a held finish,
                                                                         a pipeline flag
``u_gate_datapath`` 2     pipeline, sums, divider, results               ``crs_start``, ``crs_valid``, a pipeline flag, the division
``u_gate_buffer``   2     pilot buffers                                  a pilot write in stage 3
=================== ===== ============================================== ===========================================================

While the unit waits in ``STREAM`` for the FFT's first subcarrier,
all three gates are closed, since only ``crs_valid``
can change a register then. Once idle, all three gates are closed. Inside the
datapath each pipeline stage loads only behind its valid flag, and the
descramble stages only for pilots.

Reset and misuse
----------------

``reset`` returns the control to idle and clears the results and the sums.
Subcarriers that arrive during the reset are ignored, and a ``crs_start`` in
the first cycle after it is served. ``crs_start`` also abandons a symbol or a
finish in progress. Assertions report a ``crs_symbol`` while busy, a
subcarrier outside an announced symbol, an index above 71 and a ninth symbol.

Verification
------------

``tests/unit/crs/run.py`` builds the testbench with Verilator and compares
the three results with ``model/ncs_model/crs.py`` bit for bit. The synthetic
cells have a two-path channel, a timing offset, a slow phase drift, noise and
random QPSK data outside the pilots. The stream comes in the digit-reversed
order of an 8 x 8 x 2 FFT or in random order with gaps. The cases are:

- NID 0, 250 and 503, the eight CRS symbols of two subframes each. RSRP comes
  within 0.15 dB of the channel power, and RSRQ within 0.15 dB of -10.8 dB.
- A lone odd slot, an even slot made stale by the next one, and a finish with
  two slots held.
- One symbol with ``crs_finish`` issued while it is still being accumulated.
- No symbol.
- One slot at full scale, which saturates RSRP.
- A reset in the middle of a stream, followed by a measurement that starts in
  the first cycle after it.
- A lone slot of unit pilots among silent pairs, which saturates RSRQ.

The testbench also checks that ``crs_busy`` rises after every ``crs_symbol``,
that ``crs_done`` is a single pulse for each finish, and that all gates are
closed at the end. The run takes about 15 seconds.
