SSS correlator
--------------

``ncs_sss`` tests all 1,008 SSS hypotheses of one equalized SSS symbol X. The
hypotheses are h = 2 NID + f, with NID from 0 to 503 and f the half-frame
position (0 for the SSS of subframe 0, 1 for subframe 5). A lane array of
``LANES`` lanes (a multiple of 8 from 24 to 48) tests ``LANES`` hypotheses in
one pass of 64 cycles, so a sweep takes ceil(1008 / ``LANES``) passes. Each
lane forms the I and Q sums of X against its own sequence, the metric path
squares them into a metric and adds it into the SSS metric SRAMs, and during
the last repetition of a detection it keeps the largest and second largest
sums.

The unit is built from five modules:

- ``ncs_sss`` holds the job control, the lane port, the broadcast timing, the
  metric SRAMs and their clock gates.
- ``ncs_sss_group`` holds eight lanes with their level-1 clock gate, broadcast
  registers and result multiplexer.
- ``ncs_sss_lane`` holds the sequence generators, the accumulators and the
  result latch of one lane.
- ``ncs_sss_hypothesis`` writes the sequence states of the next pass into the
  lanes.
- ``ncs_sss_metric`` reads the latched sums out, squares them, updates the
  metric SRAMs and keeps the running maximum.

Ports
~~~~~

All ports are in the ``clk`` domain. Values that come with ``sss_start`` are
sampled only in its cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sss_start``
     - in
     - 1
     - starts one sweep, only while ``sss_busy`` is low
   * - ``sss_xbuf``
     - in
     - 1
     - X buffer that the sweep reads
   * - ``sss_first``
     - in
     - 1
     - first repetition: the metrics are written, otherwise added
   * - ``sss_last``
     - in
     - 1
     - last repetition: the running maximum is kept and reported
   * - ``sss_swap``
     - in
     - 1
     - hypothesis (NID, f) is tested with the sequence of (NID, 1 - f)
   * - ``sss_busy``
     - out
     - 1
     - high from the cycle after ``sss_start`` until the cycle before the last ``lane_rd``
   * - ``sss_done``
     - out
     - 1
     - one-cycle pulse when the results of a last repetition are final
   * - ``best_h``, ``best_metric``, ``second_metric``
     - out
     - 10, 32, 32
     - results of the last repetition (below)
   * - ``lane_slot``
     - in
     - 1
     - the lane port may be used in the next cycle
   * - ``lane_rd``, ``lane_rd_addr``
     - out
     - 1, 5
     - read of X word ``lane_rd_addr[3:0]`` of buffer ``lane_rd_addr[4]``
   * - ``lane_rd_data``
     - in
     - 64
     - the word, valid exactly 3 cycles after ``lane_rd``

Hypothesis order
~~~~~~~~~~~~~~~~

Pass j tests h = j ``LANES`` + l in lane l. Because ``LANES`` is even, lane l
always tests f = l mod 2, and the two lanes of a pair test the two half-frame
positions of the same NID. Lanes with h of 1008 or more (only in the last pass
at 32 and 40 lanes) carry a clear valid flag. Their clocks stay off, they make
no metric access and they never enter the maximum.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Passes
     - Cycles a sweep
     - Invalid lanes in the last pass
   * - 24
     - 42
     - 2,688
     - 0
   * - 32
     - 32
     - 2,048
     - 16
   * - 40
     - 26
     - 1,664
     - 32
   * - 48
     - 21
     - 1,344
     - 0

Sequences
~~~~~~~~~

The sequences are those of 3GPP TS 36.211, "Physical channels and
modulation", section 6.11.2.1. With NID1 = NID / 3 and NID2 = NID mod 3, the
SSS of subframe 0 is d(2n) = s0(m0)(n) c0(n) and d(2n+1) = s1(m1)(n) c1(n)
z1(m0)(n). The SSS of subframe 5 is the same with m0 and m1 exchanged, so a
lane that tests f = 1 simply takes m1 for the even subcarriers and m0 for the
odd ones. The detection itself is the correlation search over m0 and m1 of
"Cell Search and Uplink Synchronization in LTE", section 2.2, carried out for
all hypotheses at once.

We keep the m-sequences s~ and z~ as 5-bit generators rather than 31-bit
rotated copies. The five chips x(m) to x(m + 4) of an m-sequence are its
generator state at position m, so loading that state and stepping the
recursion gives s~((n + m) mod 31) for n = 0 to 30. Each lane holds three
generators (s for the even subcarriers, s for the odd ones, and z) and steps
them after every odd subcarrier.

- The hypothesis generator walks NID1 through table 6.11.2.1-1 without
  division. The table is a series of runs at a fixed distance m1 - m0 of 1
  to 7, and in each run m0 counts up from 0 until m1 reaches 30.
- For each NID it looks up the states of s~ at m0 and m1 and of z~ at
  m0 mod 8 and m1 mod 8 in constant tables built from the recursions, and
  writes them with NID2 and the valid flag (NID < 504) into both lanes of a
  pair, one pair a cycle.
- A pass takes its records when its first word arrives, and the generator
  then writes the records of the next pass, which takes 2 + ``LANES`` / 2
  cycles. After the last pass it writes pass 0 of the next sweep, because the
  records do not depend on the job. After reset the first sweep waits for
  these records (about 30 cycles).
- ``sss_swap`` is applied when a lane loads its record: the lane exchanges m0
  and m1 if f xor swap is 1.
- c~ runs once, as a 6-chip window c~(i) to c~(i + 5) in the control. For
  subcarrier 2i the group broadcasts c0 = c~(i + NID2) of all three NID2, and
  for subcarrier 2i + 1 c1 = c~(i + NID2 + 3). Each lane picks its own NID2.

A sequence bit of 0 is the value +1 and 1 is -1, so a lane's sign is the XOR
of its s, c and (on odd subcarriers) z bits.

Broadcast pipeline
~~~~~~~~~~~~~~~~~~

The lanes read one X word of four subcarriers in each lane slot (one cycle in
four), so the subcarriers reach the lanes at one a cycle, without gaps across
passes or back-to-back sweeps. A read of word k with ``lane_rd`` high in cycle
r moves as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - r - 1
     - ``lane_slot`` seen, ``lane_rd`` set
   * - r + 1
     - FFT memory read
   * - r + 3
     - ``lane_rd_data`` into the unpack register, and with word 0 the lanes load the sequence states of the pass
   * - r + 4 + p
     - subcarrier 4k + p in the unpack register
   * - r + 5 + p
     - subcarrier 4k + p in the group registers, added into the accumulators at the end of the cycle

From the FFT memory read to the accumulator this is four cycles for the first
subcarrier of a word, within the six allowed. The sequence side runs one
subcarrier ahead, so each lane registers its sign and its clear flag one cycle
before the data arrive. A central register drives at most six group registers,
and a group register drives its eight lanes, so no broadcast net sees more
than eight lanes.

Each lane adds or subtracts the 8-bit I and Q of every subcarrier into 14-bit
accumulators in one cycle, and clears them with subcarrier 0. While subcarrier
62 is in the group registers, the accumulators hold the sum over subcarriers
0 to 61 and the result latch takes them. Slots 62 and 63 are never summed.

Metric arithmetic
~~~~~~~~~~~~~~~~~

- A lane sum is at most 62 x 128 = 7,936 in size, so 14 bits hold it without
  overflow.
- E_h = I_h^2 + Q_h^2 is at most 2 x 7,936^2 = 125,960,192, which needs 27
  bits.
- Each magnitude a of 13 bits is split at bit 7 into a = 128 aH + aL, and
  a^2 = aH^2 2^14 + aH aL 2^8 + aL^2. The three short products take one
  stage, and the four-operand sum of both squares takes the next.
- The first repetition writes E_h into the metric SRAM. Later ones add it to
  the stored value and saturate at 2^32 - 1. Sixteen repetitions reach at
  most 2.0 x 10^9, so saturation only occurs after about 34.

The metric path reads the latched sums of pass j during pass j + 1, one lane a
cycle, so the last pass's tail overlaps the next sweep's first pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
   * - 0
     - lane counter, h, lane select to the groups
   * - 1
     - group select registers
   * - 2
     - group result registers, SRAM read registers set
   * - 3
     - group multiplexer and magnitudes, SRAM read
   * - 4
     - three products each for I and Q, read data registered
   * - 5
     - E_h, sum with saturation into the write data register
   * - 6
     - SRAM write, compare with the maximum
   * - 7
     - running maximum updated

Bank schedule
~~~~~~~~~~~~~

Hypothesis h lives in bank h mod 4 (``g_metric[bank].u_metric``) at address
h / 4. Since ``LANES`` is a multiple of 8, the bank of lane l is l mod 4 in
every pass. A bank is read in stage 3 and written in stage 6 of the same
hypothesis, three cycles apart, and the next hypothesis of that bank comes
four cycles later, so a read and a write never meet in one bank. Each bank
sees at most ``LANES`` / 2 accesses a pass (24 of 64 cycles at 48 lanes).
The first repetition makes no reads.

Every bank has its own address register and clock gate. The gate opens only
in a cycle with an access and, unlike every other gate of the unit, its
enable leaves reset out: the macro has no state to reset, and an edge during
reset would present the power-up values of the access registers as an access.

Results
~~~~~~~

During a sweep with ``sss_last`` set, the metric path keeps the largest
metric sum (``best_metric``), its hypothesis (``best_h``, the lowest h on a
tie) and the largest sum over all other valid hypotheses
(``second_metric``). The compare against the maximum is a one-cycle loop, so
stage 6 compares a sum with the registers and with the sum ahead of it, and
stage 7 takes the result that holds after that sum's own update.

``sss_done`` is asserted ``LANES`` + 14 cycles after the last ``lane_rd`` of a
last repetition, when the results are final. They hold until the metric path
starts on the next last repetition, at least one pass after its
``sss_start``. Sweeps without ``sss_last`` give no ``sss_done``.

Job control
~~~~~~~~~~~

A sweep raises its first ``lane_rd`` in the cycle after the first
``lane_slot`` in or after the cycle of ``sss_start``, and then one in every
slot. ``sss_busy`` falls in the cycle of the sweep's last ``lane_rd``. A start
in the cycle of a lane slot reads at once, so a scheduler that answers within
three cycles of ``sss_busy`` falling keeps back-to-back sweeps exactly
ceil(1008 / ``LANES``) x 64 cycles apart. Note that the FFT must go on
answering the last reads after ``sss_busy`` falls.

Clock gating
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Level
     - Open while
   * - control
     - 1
     - a sweep, its reads, the metric path or the record writes are active, or ``sss_start``
   * - group of 8 lanes
     - 1
     - the broadcast, record writes or result reads are active, and one cycle after
   * - lane run
     - 2
     - the lane is valid and its pass is running, or it loads a record
   * - lane result latch
     - 2
     - a valid lane latches its sums (once a pass)
   * - lane record
     - 2
     - the generator writes the lane's next record (once a pass)
   * - metric path
     - 2
     - a pass is read out, until its last write and ``sss_done``
   * - metric read data
     - 2
     - a bank returns read data (one gate per bank)
   * - metric bank
     - 2
     - a bank is accessed (one gate per bank, without reset)

Every lane flop sits behind exactly two levels. Every enable but the bank
gates' is ORed with ``reset``, and ``scan_en`` is the test enable of every
gate.

Verification
~~~~~~~~~~~~

The model is ``model/ncs_model/sss.py`` (``sweep``, ``accumulate``, ``best``).
``tests/unit/sss/run.py`` runs the unit at 24, 32, 40 and 48 lanes from a
random start state against it, with a lane port that answers 3 cycles after
each read from an X buffer. Each run checks every result, the metric SRAM
contents at the end, and the cycles between back-to-back sweeps. The X vectors
are:

- random X;
- SSS of NID 0 and NID 499 at f = 0 and f = 1, with noise and a phase error,
  over one, two and three repetitions with and without swap;
- ties (an all-zero X, and X on one subcarrier, which gives every hypothesis
  the same metric);
- mixtures of noise-free sequences whose best and second best come at
  neighbouring hypotheses and at the start of a sweep;
- 35 full-scale repetitions at 48 lanes, which saturate.

One sweep is cut by a core reset in its middle, and the next sweep starts in
the first cycle after that reset. The bench carries its own model of the
metric SRAM, because the kit's model ORs the write data into the stored word.
The FFT's side of the lane port is left to the top-level testbench.

Size
~~~~

Synthesis of the unit alone at SS for 940 ps, without a layout, gives the
figures below. A lane with its share of the group costs about 310 cells, and
the four SRAMs come on top.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
   * - 24
     - 10,202
     - 3,427
   * - 32
     - 12,752
     - 4,303
   * - 40
     - 15,166
     - 5,179
   * - 48
     - 17,608
     - 6,055
