FFT
---

``ncs_fft`` is a memory-based 128-point FFT. It reads one OFDM symbol from the capture ring, transforms it in three passes over its own single-port SRAM (``u_work``, 128 words of 64 bits) and keeps only the center subcarriers. A PSS transform leaves the channel estimate H in the SRAM, an SSS transform leaves the equalized vector X in one of two X buffers for the lanes, and a CRS transform streams the 72 center subcarriers to the CRS unit. The lanes read X through the same SRAM port in every fourth cycle.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fft_start``
     - in
     - 1
     - starts a transform, only while ``fft_busy`` is low
   * - ``fft_kind``
     - in
     - 2
     - 0 PSS, 1 SSS, 2 CRS, valid with ``fft_start``
   * - ``fft_offset``
     - in
     - 12
     - ring sample of the first window sample, 0 to 3,712
   * - ``fft_root``
     - in
     - 2
     - NID2 of the PSS (roots 25, 29, 34)
   * - ``fft_xbuf``
     - in
     - 1
     - X buffer that an SSS transform writes
   * - ``fft_busy``
     - out
     - 1
     - high from the cycle after ``fft_start`` up to the cycle before ``fft_done``
   * - ``fft_done``
     - out
     - 1
     - one-cycle pulse after the last write or the last streamed subcarrier
   * - ``ring_rd``, ``ring_rd_addr``
     - out
     - 1, 10
     - ring word read, data in ``ring_rd_data`` 3 cycles later
   * - ``ring_rd_data``
     - in
     - 128
     - four samples, sample j in bits 32j + 31 to 32j as {I, Q}
   * - ``sss_active``
     - in
     - 1
     - keeps the unit clock and the slot counter running for the lanes
   * - ``lane_slot``
     - out
     - 1
     - high one cycle in four; ``lane_rd`` may follow in the next cycle
   * - ``lane_rd``, ``lane_rd_addr``
     - in
     - 1, 5
     - X word read, address {xbuf, word}
   * - ``lane_rd_data``
     - out
     - 64
     - X word, valid exactly 3 cycles after ``lane_rd``
   * - ``crs_valid``, ``crs_index``, ``crs_i``, ``crs_q``, ``crs_last``
     - out
     - 1, 7, 16, 16, 1
     - one subcarrier Y(k) of a CRS transform, ``crs_last`` with k = 71

Every output comes from a flop. Parameters are registered in the start cycle, so they need not hold after it.

Decomposition
~~~~~~~~~~~~~

With the window sample n = n1 + 16 n2 and the bin k = 64 j1 + 8 j2 + k2, the transform is computed in three stages.

1. Load stage: for each n1 (0 to 15) a radix-8 DFT over n2 gives y(n1, k2), which is multiplied by W128^(n1 k2). This stage reads the ring directly, so the samples never pass through the SRAM unrotated.
2. Middle stage: with n1 = m1 + 2 m2, a radix-8 DFT over m2 for each (m1, k2) gives z(m1, j2, k2), which is multiplied by W16^(m1 j2).
3. Last stage: Y(k) = (z(0, j2, k2) + (-1)^j1 z(1, j2, k2)) / 2, computed only for the bins that are needed.

Each SRAM word of array A holds the two lane values m1 = 0 and m1 = 1 of one (k2, m2) or (k2, j2), so one word read feeds both radix-8 lanes in the middle stage and one whole radix-2 butterfly in the last stage. The load stage writes word 8 k2 + m2, and the middle stage reads and rewrites block k2 in place at 8 k2 + m2 and 8 k2 + j2. Bin k is therefore in word 8 (k mod 8) + (k mod 64) / 8.

Work memory
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
     - Layout
   * - 0 to 63
     - array A
     - bits 31:0 lane 0, bits 63:32 lane 1, each {I[15:0], Q[15:0]}
   * - 64 to 94
     - H, word 64 + i
     - H(2i) in bits 31:0, H(2i + 1) in bits 63:32, each {I[15:0], Q[15:0]}
   * - 96 to 111
     - X buffer 0, word 96 + n / 4
     - X(n) in bits 16 (n mod 4) + 15 to 16 (n mod 4) as {I[7:0], Q[7:0]}, slots 62 and 63 zero
   * - 112 to 127
     - X buffer 1
     - as X buffer 0
   * - 95
     - unused
     -

Element n of the PSS or SSS (n = 0 to 61) is subcarrier n + 5. H and X are stored in n order, which is the order in which the last stage produces them, so an SSS transform reads each H word once, just before the two points that use it.

Arithmetic
~~~~~~~~~~

The model ``model/ncs_model/fft.py`` is bit exact. Every right shift below rounds half up (add half an LSB, then shift arithmetically).

- A radix-8 lane gives output k the sum of its eight inputs, input m rotated by W8^(mk). The rotations by odd multiples of 45 degrees use s = (I + Q) / sqrt(2) and d = (Q - I) / sqrt(2) of the input, each the 17-bit result of multiplying by 46341 and shifting right by 16. Every other rotation is a choice of I, Q, s or d with a sign. Only odd inputs meet odd multiples, at odd k, so s and d are formed for inputs 1, 3, 5 and 7 alone.
- The sum starts at the rounding constant and is shifted right by 4 in the load stage and by 3 in the middle stage. It is formed in any order (see Radix-8 lanes), since integer sums are exact, and kept modulo 2^20, since the shifted output uses bits 19:3 at most.
- Twiddles are cos and sin of 2 pi e / 128 rounded to Q14, so W^0 is exactly 16,384. The multiplier forms a conj(b) and shifts the product right by 14.
- The last stage shifts z0 + z1 or z0 - z1 right by 1, so Y(k) is the DFT of the window divided by 256.
- The PSS sequences d_u(n) of TS 36.211 section 6.11.1.1 are quantized to I and Q of 9 bits, round(255 cos) and round(255 sin), in a 186-entry table. In the 24 entries where 255 cos is -127.5, the table holds -127 where the phase of d_u(n) is -2 pi/3 and -128 where it is -4 pi/3, since the rounding is half up on the double-precision product, which falls on either side of the tie. H(n) = Y(n) conj(P(n)) shifted right by 8.
- X(n) = Y(n) conj(H(n)) shifted right by 8 and saturated to -128 to 127 in I and Q.

The twiddle and PSS tables (``rtl/ncs_fft_twiddle.sv``, ``rtl/ncs_fft_pss_table.sv``) are generated by ``python3 -m ncs_model.fft`` from ``model/``, and the unit test fails if they differ from the model.

Scaling
~~~~~~~

The shifts are fixed and chosen so that no 16-bit input can overflow a stored value. With A = 32,768:

- A load-stage sum has parts of at most (4 + 4 sqrt 2) A = 9.66 A, so 20-bit accumulators hold it, and it is 0.60 A after the shift by 4. Its magnitude is at most 8 sqrt 2 A / 16 = 0.71 A, and the twiddle keeps the magnitude.
- The middle stage sums eight values of magnitude 0.71 A and shifts by 3, so its outputs stay at 0.71 A.
- The radix-2 sum is at most 1.41 A and 0.71 A after the shift by 1. H is at most 255.5 / 256 times the magnitude of Y, also inside 16 bits.

The model checks every stored value against its width. Full-scale random windows and full-scale sign patterns that maximize one bin reach at most 20,857 in the model. The overall gain of 1/256 is the smallest power of two that is safe for a 128-point window of full-scale complex samples.

For a cell of rms amplitude 2,000 (the default of the test scenarios), Y has a magnitude of about 120 on a PSS or SSS subcarrier and X one of about 55, so X saturates for cells about 6 dB stronger. Saturation keeps the sign, which is what the lane correlation mostly uses. Against the exact DFT divided by 256, Y is within 1.5 LSB.

Radix-8 lanes
~~~~~~~~~~~~~

Each lane holds an input buffer of eight inputs and four rotated inputs (s and d of inputs 1, 3, 5 and 7) and a register of eight first-level sums. Inputs 1 to 7 are written into the buffer as they arrive. Input 0 and the rotated inputs are written one cycle later from the sum stage, which holds input 0, I + Q and Q - I of each odd input, and the index of every input (3 bits). When the butterfly completes, its first-level sums are taken into their register, and the drain reads only that register while the next butterfly fills the buffer. Input 0 waits in the sum stage because the next butterfly's input 0 can arrive in the cycle before the completion, and its write must not land before the sums are taken. Every bit of the buffer and of the first-level register therefore loads once a butterfly, and the levels after the first see still registers while they are read.

The sum tree is a radix-2 cubed split of the 8-point DFT in which the 45-degree rotations stay on the inputs, so every output holds exactly the terms of the model:

- The first level forms x0 + x4 and x0 - x4 (each with the rounding constant), x2 + x6, x2 - x6, x1 + x5, x3 + x7, z1 - z5 and z3 - z7, with z = s + jd the rotated input. x0 + x4 and x0 - x4 with the rounding constant reach 65,543 and the rotated differences 92,681, so these four are held in 18 bits, and the other four in 17 bits.
- The second level forms the 4-point DFT E(k) of the even inputs at k = 0 to 3, the 4-point DFT of the plain odd inputs at k = 0 and 2, and that of the rotated odd inputs at k = 1 and 3.
- Output k is E(k mod 4) plus the odd part at k mod 4 rotated by W8^k for even k, or by W8^(k - 1) for odd k, whose first 45 degrees the rotated inputs carry. Both rotations are multiples of 90 degrees.

The first level (16 adders) settles after each buffer write that feeds it, twice an input. The second level (16 adders of 20 bits) settles once per butterfly, when the first-level register loads, and the last level (2 adders) is selected by the drain's output index and settles once per drained word. The path from the first-level register through two adder levels and the output select to a multiplier operand replaces the bank-to-operand path of 1.0, which had 530 ps of slack at SS on r13.

Multipliers
~~~~~~~~~~~

The drain feeds both multipliers with one output of each lane and its twiddle. A twiddle W^0 gives the operand itself, exactly, because W^0 is 16,384 in Q14. Such a point loads only a pass register in each of the two pipeline stages, and the operand and partial-product registers keep their values, so the multiplier arrays do not switch. Of the 256 drained points of a transform, 95 have the twiddle W^0: in the load stage the first output of every butterfly and every output of lane 0's first butterfly (23), in the middle stage every output of lane 0 and the first output of each lane 1 butterfly (72). Multiplier 1 works only for drained points; in the last stage only multiplier 0 loads.

Datapath energy
~~~~~~~~~~~~~~~

Register bits loaded per transform by the groups that the lanes and the multipliers changed, counted from the schedule above:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 (accumulating lanes)
     - 1.1 (buffered lanes)
   * - radix-8 lanes, 32 butterflies
     - 125,440 (sum and rotation stages 1,104, accumulators 2,560 and bank 256 a butterfly)
     - 27,648 (sum stage 192, buffer 392 and first-level sums 280 a butterfly)
   * - multiplier operands, 128 drains
     - 34,688
     - 25,824
   * - partial products and product pipeline, 128 drains
     - 52,352
     - 36,933
   * - last-stage operands and products, PSS and SSS only (62 points)
     - 42,160
     - 22,134
   * - sum for a CRS transform
     - 212,480
     - 90,405
   * - sum for a PSS or SSS transform
     - 254,640
     - 112,539

The other registers of the unit (read tags, port registers, read data, last-stage results, CRS outputs) load as before. Per transform the lanes perform 2,048 additions of 17 to 20 bits instead of 4,096 and 256 rotations by 46341 instead of 512, and the multipliers 161 complex products instead of 256 (223 instead of 380 with the 62 last-stage points of a PSS or SSS transform, since multiplier 1 no longer runs there).

On the 1.0 layout (r13) the FFT drew 3.63 mW of standard-cell power over the 3,287 ns of the ``measure`` window, which holds eight CRS transforms, so 1.49 nJ a transform. Of that the two radix-8 lanes took 0.67 nJ (registers and their clock 0.36 nJ, logic 0.30 nJ), and the multipliers with their operands 0.39 nJ. We estimated the change from the counts above: the lanes' registers and clock fall with their loads by 78% and their logic with the additions by 50%, about 0.43 nJ less, and the multipliers fall with their work by about 35%, about 0.14 nJ less. That gives about 0.92 nJ a CRS transform, 38% below 1.0. The measured figures of each layout are in the release records.

Registers of the changed groups: 1,438 in the two 1.0 lanes against 1,488 in the buffered lanes, and 132 more pass and flag registers at the multipliers.

Schedule
~~~~~~~~

A 2-bit slot counter runs whenever the unit is clocked. ``lane_slot`` is high in phase 0, ``lane_rd`` arrives in phase 1 and its access is in phase 2, so the lanes own every fourth SRAM cycle whether they use it or not. The FFT uses the three cycles in phases 3, 0 and 1. A write always takes precedence over an FFT read.

.. list-table::
   :header-rows: 1

   * - Stage
     - PSS
     - SSS
     - CRS
   * - load (ring reads, SRAM writes)
     - 64 writes
     - 64 writes
     - 64 writes
   * - middle
     - 64 reads, 64 writes
     - 64 reads, 64 writes
     - 64 reads, 64 writes
   * - last
     - 62 reads, 31 writes of H
     - 62 reads, 31 reads of H, 16 writes of X
     - 72 reads
   * - SRAM accesses
     - 285
     - 301
     - 264
   * - cycles from ``fft_start`` to ``fft_done``
     - 411 to 439
     - 467 to 469
     - 380 to 382

The last stage reads each needed word once per output point. A CRS transform reads the nine words that carry two of its subcarriers (bins 28 to 36 and 92 to 100) twice, so it streams one subcarrier per read, in k order. The cycle counts are from the unit test and depend on the sample phase of ``fft_offset`` and on the slot phase at the start. The buffered lanes of 1.1 left them as they were. A PSS, an SSS and a CRS transform take at most 1,290 cycles together, which is 63% of a 2,048-cycle SSS sweep at 32 lanes and 78% of one at 40 lanes. At 48 lanes (1,344 cycles) the sum still fits but leaves no room for scheduling gaps.

- The load stage reads one ring word per pair of samples. When the pair straddles two ring words (sample phase 3) it reads both and keeps sample 3 of the first. After 15 consecutive ``ring_rd`` cycles it leaves one cycle free for the capture writer.
- Each radix-8 lane takes its first-level sums into a register when a butterfly completes, so the next butterfly fills the input buffer while the previous one drains from that register. A butterfly drains one word per cycle, except in phase 3, whose write would land in the lanes' cycle. The read that finishes a butterfly waits until the previous butterfly is sure to have drained when it completes.
- The last stage issues a read that finishes an H or X word only where its write, 6 cycles later, misses the lanes' cycle.
- Stages do not overlap. Each starts when the previous one has written its last word.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``lane_rd``
     - ``lane_rd_data`` valid
     - 3
   * - ``ring_rd``
     - ``ring_rd_data`` used
     - 3
   * - SRAM read access
     - data in the read register
     - 2
   * - last input of a butterfly in its input register
     - its outputs ready to drain
     - 3
   * - drain of one output
     - its SRAM write
     - 3
   * - last-stage read access
     - H or X write access
     - 6
   * - ``fft_start``
     - first ``crs_valid``
     - about 295 (at least 200)

Memory ownership
~~~~~~~~~~~~~~~~

Array A is scratch for every transform. H is written by a PSS transform and read by the next SSS transform, and the X buffers alternate between SSS jobs, so the lanes read one buffer while the next job's transforms write the other. The lanes never see a buffer that is being written, because the scheduler passes the buffer in ``fft_xbuf`` and ``sss_xbuf``. A CRS transform touches only array A.

The unit asserts in simulation:

- ``fft_start`` comes only while ``fft_busy`` is low, and never with kind 3.
- No CRS transform comes between a PSS transform and its SSS transform, and no SSS transform comes without a PSS transform before it since reset.
- No FFT write is due in the cycle that belongs to the lanes.
- ``lane_rd`` comes only in the cycle after ``lane_slot``.
- No radix-8 butterfly completes before the previous one has drained.
- No input buffer of a radix-8 lane takes the next butterfly's inputs between the last input and the completion, except at the completing edge.

The SRAM wrapper asserts that the macro is enabled only in a cycle with an access.

Clocks and reset
~~~~~~~~~~~~~~~~

The level-1 gate runs the whole unit while ``reset``, ``fft_start``, ``fft_busy``, ``fft_done`` or ``sss_active`` is high, and while a lane read is in flight. Three level-2 gates divide the datapath by stage. The lane gate runs both radix-8 lanes while ``fft_busy`` is high in the load and middle stages, the multiplier gate runs the operands, pass registers and multipliers while ``fft_busy`` is high except in the last stage of a CRS transform, and the last-stage gate runs the H, X and CRS output registers in the last stage. Each also runs during ``reset``. All take ``scan_en`` as their test enable. Inside the datapath every pipeline register loads only behind its valid flag: the read tags, the radix-8 input sums, buffer slots and first-level sums, the multiplier operands, pass registers and partial products, and the last-stage results. Synthesis gives each such group its own clock gate, so in the cycles between drained words and between last-stage points the multipliers see neither a clock edge nor a new operand. A reset ends any transform at once, clears the flags and the H ownership state, and a start is accepted in the first cycle after it. The SRAM contents survive a reset.

Verification
~~~~~~~~~~~~

``tests/unit/fft/run.py`` builds a SystemVerilog bench with Verilator and compares every H word, X word and CRS subcarrier with the model. It runs full-scale random rings at every sample phase, a full-scale sign pattern, a reset in mid-transform followed by a start in the first cycle after it, resets in 160 different cycles of a CRS transform (some between a lane's last input and its completion), and one LTE cell (NID 301), whose X gives the right SSS hypothesis. A lane reader reads X words in lane slots during the transforms and checks them, and a ring responder returns data exactly 3 cycles after ``ring_rd`` with random data in every other cycle. It checks the 16-cycle ring gap, the CRS stream timing and the cycle counts above. Four-state simulation and gate-level runs are left to the top-level bench.
