PSS correlator
--------------

``ncs_pss`` searches the derotated stream for the primary synchronization signals of the three roots. It decimates the stream to 0.96 Msps, correlates every decimated lag with the time-domain PSS of root 25 and of the conjugate pair 29 and 34, keeps the largest of the four lags in each group of eight input samples, and sums these metrics over N half-frames in the PSS metric SRAM. Beside each sum it keeps a lag record, the winning lag of the latest half-frame that was not weak for that position and root. During the last half-frame it keeps the four strongest positions of each root, each with its recorded lag.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rot_valid``, ``rot_i``, ``rot_q``, ``rot_subframe``, ``rot_time``
     - in
     - 1, 16, 16, 1, 24
     - derotated sample from the capture writer, at most one in 40 cycles
   * - ``search_start``
     - in
     - 1
     - starts a search, or restarts one that is running
   * - ``search_log2n``, ``search_shift``
     - in
     - 3, 5
     - N = 2^log2n half-frames (values above 4 count as 4), metric shift, registered with ``search_start``
   * - ``search_busy``
     - out
     - 1
     - high from the cycle after ``search_start`` until the search ends
   * - ``search_done``
     - out
     - 1
     - one-cycle pulse with ``search_busy`` low, after the last position is stored
   * - ``search_base``
     - out
     - 24
     - ``rot_time`` of the first sample of the search
   * - ``peak_index``
     - in
     - 4
     - root_index * 4 + rank, root_index 0, 1, 2 for roots 25, 29, 34 (NID2 0 to 2)
   * - ``peak_valid``, ``peak_position``, ``peak_lag``, ``peak_metric``
     - out
     - 1, 11, 2, 13
     - the selected peak entry, combinational from its flops, invalid for indexes 12 to 15

The search begins with the first ``rot_valid`` sample after ``search_start`` that has ``rot_subframe`` set. The capture unit derotates samples for the search from the ``search_start`` cycle on, so that sample was accepted in or after that cycle. At the ports of ``ncs_top`` it is the first sample with ``fe_subframe`` set that is taken 5 or more cycles after the cycle in which the core performs the ``COMMAND`` write (``search_start`` comes 5 cycles after that cycle, and a sample taken in the ``search_start`` cycle is derotated). That sample is r(0) of the search, and the search takes 9,600 N samples. A candidate's PSS FFT window starts t_c = (8 p + 2 lag - 126) mod 9600 samples after ``search_base``, where p is the peak position.

Matched filter
~~~~~~~~~~~~~~

The input is decimated by two, d(k) = (r(2k) + r(2k + 1) + 1) >> 1 in I and Q, and every d(k) shifts a 64-sample delay line. After each shift the lag k is evaluated over d(k - 63) to d(k):

C_u(k) = sum over n = 0..63 of conj(p_u(n)) d(k - 63 + n)

Here p_u is the 64-point inverse DFT of the 62 values of the PSS in 3GPP TS 36.211 (Physical channels and modulation), section 6.11.1.1, on subcarriers -31 to -1 and 1 to 31, which is the PSS as it appears at 0.96 Msps. The sequence is symmetric about DC, so p_u(n) = p_u(64 - n) and the filter is centrally symmetric. We pre-add the two samples that share a tap before the multiply, as in "Implementation of PSS Detection in LTE", section III.D (Modified area efficient architecture), which leaves 33 taps: i = 0 and i = 32 alone, and i = 1 to 31 with d(k - 63 + i) + d(k + 1 - i).

Root 34 is the complex conjugate of root 29 ("Cell Search and Uplink Synchronization in LTE", section 2), and so are their time-domain taps. With the pre-added sample c + js and the root 29 tap a + jb, the four real products ac, bs, as and bc give both roots:

- root 29: I = ac + bs, Q = as - bc
- root 34: I = ac - bs, Q = as + bc

One complex multiplier (four 17x8 real multipliers) is therefore shared by all three roots. It takes root 25's tap i and then the pair's tap i on the same pre-added sample, 66 products per lag. This is the serial use of one multiplier that section III.C of the same paper describes, at the 1.92 Msps input rate of this design.

Taps
~~~~

The taps are quantized to 8-bit I and Q. One scale, 127 / 11.69 = 10.86, is used for all three roots, so their metrics can be compared. 11.69 is the largest real or imaginary part of p_u over the roots. Only taps 0 to 32 are quantized, so the symmetry and the conjugate relation of roots 29 and 34 hold exactly. The quantization noise is 46 dB below the tap energy. Roots 25 and 29 are stored in ``rtl/ncs_pss_taps.sv``, which ``python3 -m ncs_model.pss`` generates from ``model/``, and the unit test fails if the two differ.

Arithmetic
~~~~~~~~~~

The model is ``pss.search`` in ``model/ncs_model/pss.py``, bit exact.

- A pre-added sample is 17 bits and a product 25 bits. The two product terms of an accumulator step are added in their own pipeline stage.
- The correlation sums are 29 bits signed. The largest \|I\| that any input can produce is 2.22 x 10^8 with these taps, below 2^28.
- The lag metric is m = min(8191, (a^2 + b^2) >> (8 + shift mod 2)), where a = min(2048, \|I\| >> (2 + floor(shift / 2))) and b likewise for Q. This is about \|C\|^2 / 2^(12 + shift). The magnitudes keep four bits below the square root of the metric, and 2048 already saturates the metric, so two 12-bit squarers are enough.
- At shift 0 the metric saturates at \|C\| of about 5,800, and at shift 31 at about 2.7 x 10^8, above the largest possible correlation. A cell at an rms amplitude of 2,000 peaks near 6,000 at shift 22.
- Per root, the largest metric of the four lags of position p = k / 4 is kept, the first lag on a tie, together with its lag k mod 4.
- Half-frame h (0 to N - 1) adds the term t_h = m >> log2n of this maximum to the sum S of the earlier terms. It also replaces the recorded lag with its own lag when h t_h >= S, which half-frame 0 always does. The recorded lag is therefore that of the latest half-frame whose term reaches the mean of the earlier terms. Since h < N and t_h <= 8191 / N, the product h t_h stays below 8,191 and is formed in 13 bits.

Outside the search base the delay line reads as zero. Lags k = 0 to 62 of the first half-frame therefore see only part of their window, which affects positions 0 to 15 of the first half-frame only.

Schedule
~~~~~~~~

A lag is evaluated in 74 cycles after its shift, and the next shift comes at least 80 cycles later.

.. list-table::
   :header-rows: 1

   * - Cycle after the shift
     - Action
   * - 0 to 65
     - the delay line is read for tap i = cycle / 2, root 25 in even cycles and the pair in odd ones
   * - 1 to 66
     - pre-add and tap lookup
   * - 2 to 68
     - products, in two stages (carry-save tree, then carry-propagate adder)
   * - 4 to 69
     - product terms
   * - 5 to 70
     - accumulation
   * - 71 to 73
     - roots 25, 29 and 34 issued to the metric pipeline
   * - 79
     - last maximum updated
   * - 81
     - read of word p
   * - 82
     - old sums into ``stored``, read of lag word 1,200 + (p >> 2)
   * - 83
     - add, lag test h t_h >= S, lag word and test results into ``stored``
   * - 84
     - write of word p, field of p replaced in the lag word, peak insertion in the last half-frame
   * - 85
     - write of the lag word

Cycles 81 to 85 follow lag 3 of a position only, and each access in them is made only where the table below lists it. Every access has its own cycle, no cycle both reads and writes, and ``u_metric`` is enabled in no other cycle. The metric pipeline and the memory access run while the next lag is evaluated. They read the group maxima and the position without copies, because these change only with the next group's first metric, at least 157 cycles after the shift of the group's last lag.

.. list-table::
   :header-rows: 1

   * - Half-frame
     - Word p
     - Lag word
   * - 0, with N = 1
     - write
     - none
   * - 0, with N > 1
     - write
     - read and write, write only for p mod 4 = 0
   * - 1 to N - 2
     - read and write
     - read and write
   * - N - 1, with N > 1
     - read and write
     - read

A search therefore makes 1,200 (2N - 1) accesses to the words of the sums and, for N > 1, 2,400 N - 1,500 to the lag words. At N = 16 that is 37,200 and 36,900, at most four accesses in the 320 or more cycles of a position.

Metric memory
~~~~~~~~~~~~~

Word p (0 to 1,199) of ``u_metric`` holds {root 34, root 29, root 25} in bits 38:26, 25:13 and 12:0. Half-frame 0 writes m >> log2n, and every later half-frame adds m >> log2n to the stored value. Each term is at most 8191 / N, so a sum of N terms never exceeds 8,191 and no saturation is needed. A full-scale cell at N = 16 reaches 16 x 511 = 8,176.

Words 1,200 to 1,499 hold the lag record, four positions a word. Position p is in word 1,200 + (p >> 2), in the field j = p mod 4:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 6j + 1 : 6j
     - recorded lag of root 25
   * - 6j + 3 : 6j + 2
     - recorded lag of root 29
   * - 6j + 5 : 6j + 4
     - recorded lag of root 34
   * - 38:24
     - written as zero

No register holds a lag word. Every position reads the word after its own word p, replaces its own field and writes the word back. In half-frame 0, position 4g does not read the word, which may still hold an earlier search. It writes its own field with the other three zero, and positions 4g + 1 to 4g + 3 fill these in later in the same half-frame. The last half-frame reads the word for the peak finder and writes nothing back, since no search reads it. A search with N = 1 keeps the lag of its only half-frame and makes no lag access. Words 1,500 to 2,047 are not used.

The macro's read data is valid only in the cycle after the read, so ``stored`` takes the old sums at cycle 82 and the lag word at cycle 83, each through one AND-OR stage. The lag test is made at cycle 83 on the old sums, before they are replaced. Its three results go into bits 26:24 of ``stored``, where the lag word always holds zero. At the end of cycle 84, in the edge at which word p takes the new sums, ``metric_wdata`` is loaded with the lag word from ``stored`` with the field of p replaced. The lag record therefore adds no register to the unit.

Peak finder
~~~~~~~~~~~

During the last half-frame each final sum goes to the peak finder of its root, with the position and the recorded lag after this half-frame's update. The four entries of a root are sorted by metric, with the valid ones first. A new sum goes in at the first entry that is invalid or holds a smaller sum, and the entries below move down by one. An equal sum never displaces an entry, so among equal sums the earliest position ranks first. All three roots insert in the same cycle. The entries are cleared by ``search_start`` and hold until the next one.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Level
     - Enable
     - Clocks
   * - ``u_unit_gate``
     - 1
     - ``search_start``, ``search_busy``, ``search_done``
     - control, counters, metric memory access
   * - ``u_line_gate``
     - 2
     - a delay line shift
     - the 64 x 32-bit delay line
   * - ``u_evaluation_gate``
     - 2
     - evaluation or metric pipeline busy
     - pre-adder, multipliers, accumulators, metric pipeline, group maxima
   * - ``u_peak_gate``
     - 2
     - ``search_start`` or a peak insertion
     - peak entries

Every enable is ORed with ``reset``. Between searches the unit is not clocked at all.

Special cases and limitations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A ``search_start`` during a search restarts it. Evaluations and memory accesses in flight are dropped.
- While ``reset`` is high the inputs are ignored. The reset ends any search without ``search_done`` and clears the peak entries.
- A cell that fades in the last half-frame keeps the lag of its latest strong half-frame, because the faded term stays below the mean of the earlier ones. This also holds when it fades in other half-frames too, before or after its first strong one, as long as the strong terms dominate the earlier sum.
- The rule takes the latest half-frame that reaches the mean, not the strongest one. A half-frame just above the mean whose best lag was chosen by noise therefore still replaces a good lag. For a cell that is near the noise in every half-frame the recorded lag is as random as each half-frame's best lag, and t_c can still be off by up to 6 samples.
- With N = 1 the recorded lag is the lag of the only half-frame, as it was before the lag record.
- A restart leaves stale lag words in the memory. They are never read, because in half-frame 0 position 4g writes its word without reading it, before positions 4g + 1 to 4g + 3 read it.
- A cell whose PSS window starts less than 126 samples before the end of a half-frame (t_c of 9,474 or more) has its first occurrence partly before ``search_base``. With N = 1 it is found only with a reduced metric, and with N > 1 only its first half-frame's term is reduced.

Assertions
~~~~~~~~~~

- The delay line never shifts while a lag is evaluated, from the shift until its last root is issued (``fe_valid`` at most once in 40 cycles guarantees 80 cycles between shifts).
- Each access of ``u_metric`` goes to word p at cycles 81 and 84 and to the lag word at cycles 82 and 85.
- A search with N = 1 makes no lag access.
- The product h t_h fits 13 bits, which the lag test relies on.
- The SRAM wrapper checks that read and write are never both high and that no enable comes without an access.

Verification
~~~~~~~~~~~~

``tests/unit/pss/run.py`` renders LTE streams with ``model/ncs_model/scenario.py``, runs ``tb_pss.sv`` in Verilator at one sample in 40 cycles, and compares all 12 peak entries and ``search_base`` with ``pss.search``. It also checks that the model finds each cell within 2 samples of its timing (except in ``ties``, where the saturated sidelobes of the strong cell tie with its peak) and checks the busy and done handshake. For a faded cell it prints the timing error with the last half-frame's lag and with the recorded lag. It fails if the first is within 2 samples, since the case would then not test the record, and it fails if the second is not 0. A faded cell is placed on the lag grid (an even window start), so its recorded lag must time it exactly.

.. list-table::
   :header-rows: 1

   * - Case
     - Stream
     - Samples
     - Cycles
     - Run time
   * - ``offsets``
     - eight cells on the eight sample offsets, two or three per root, N = 1, ``rot_time`` wrapping
     - 9,645
     - 385,814
     - 0.5 s
   * - ``interrupted``
     - two cells, a restart after 1,000 samples, a reset after 2,000 with inputs toggling during it and a start in the first cycle after it, N = 2
     - 23,085
     - 923,421
     - 1.5 s
   * - ``ties``
     - the strong cell alone at shift 19, so that its sidelobes saturate many lags and positions, N = 1
     - 9,645
     - 385,814
     - 0.9 s
   * - ``full_scale_n1``
     - a cell at rms amplitude 9,000 (saturated metrics, ties) and one 7 dB weaker, N = 1
     - 9,645
     - 385,814
     - 0.5 s
   * - ``full_scale_n16``
     - the same at N = 16
     - 153,645
     - 6,145,814
     - 14 s
   * - ``fade``
     - a cell at rms amplitude 2,000 (NID 40) faded by 25 dB in the last of N = 4 half-frames, and a steady cell of another root, noise 500. With the last half-frame's lag its t_c is 6 samples off, with the recorded lag it is exact.
     - 38,445
     - 1,537,814
     - 3 s
