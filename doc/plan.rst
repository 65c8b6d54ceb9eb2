Neighbor-cell search engine
===========================

The engine finds and measures LTE neighbor cells for an LTE-M modem. It watches the 1.92 Msps baseband stream, searches it for the three PSS roots, captures two subframes around each candidate, transforms the PSS, SSS and CRS symbols with a 128-point FFT, tests all 1,008 SSS hypotheses in a lane array, measures RSRP and RSRQ of known cells, and reports on a 64-bit stream. It is one flat block, ``ncs_top``, in ASAP7 at 1.064 GHz (940 ps).

The engine idles most of its life, so every unit sits behind its own clock gate and every SRAM is enabled only in a cycle that reads or writes it.

The signal processing follows the references "Cell Search and Uplink Synchronization in LTE" (the PSS and SSS structure and the two-step search) and "Implementation of PSS Detection in LTE" (the centrally symmetric matched filter, decimated metric storage, and one correlator shared by the conjugate roots 29 and 34). The sequences are those of 3GPP TS 36.211, "Physical channels and modulation" (PSS 6.11.1, SSS 6.11.2, CRS 6.10.1, pseudo-random sequences 7.2).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - ``clk``
     - 0.940 ns
     - 5.0 ns
     - core, every unit and SRAM
   * - ``pclk``
     - ``pclk``
     - 10.0 ns
     - 5.0 ns
     - APB slave only, asynchronous to ``clk``

- Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Derates are 5% early and late, and 10% on the SRAMs, whose Liberty is typical only.
- ``rst_n`` resets the core domain and ``presetn`` the APB domain. Each port is sampled by two plain flops in its own domain (``ncs_reset_sync``), and the result is a synchronous reset everywhere else, because no scan flop of the library has an asynchronous reset. The internal reset ends two cycles after the port rises, and the port must be held low for at least 4 cycles of a running clock.
- Every clock gate's enable is ORed with its domain's synchronized reset, so a reset reaches every flop whatever the gates were doing.
- In ``func`` the scan enable is 0 by case analysis. In ``shift`` both clocks run at 200 MHz and ``scan_en`` is free with the scan port budget, so its buffer tree is timed and the clock passes the gates' test enables.
- The ``clk`` to ``pclk`` handshake and the two reset ports are the only exceptions: each is bounded by a maximum delay of one ``clk`` period with no hold check.

Data flow
---------

Normal operation is a search, then detection of the candidates, then measurement of the detected cells. Each is a job started by a write to the command register.

1. The PSS search runs on the live derotated stream for N half-frames of 9,600 samples (N = 1, 2, 4, 8 or 16), keeps the four strongest positions per root, and writes those above a threshold as candidate contexts.
2. For each candidate the capture writer records two subframes (3,840 samples) in the capture ring, aligned so that the candidate's PSS and SSS symbols and its CRS symbols fall inside.
3. The FFT transforms the PSS symbol and stores the channel estimate, then transforms the SSS symbol and stores the equalized vector in one of two X buffers.
4. The lane array tests all 1,008 hypotheses against X, ``LANES`` at a time, in passes of 64 cycles, and sums the metrics over repetitions in the SSS metric SRAMs.
5. The CRS unit measures RSRP, RSSI and RSRQ of a detected cell on its CRS symbols.

The unit sections below give each unit's arithmetic and timing exactly, since the reference model in ``model/ncs_model`` follows them bit for bit.

.. include:: units/capture.rst

.. include:: units/pss.rst

.. include:: units/fft.rst

.. include:: units/sss.rst

.. include:: units/crs.rst

.. include:: units/sched.rst

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Organization
   * - ``u_capture.g_ring[0..3].u_ring``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - four samples a word, bank = word address bits 9:8
   * - ``u_pss.u_metric``
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - word p = {root 34, root 29, root 25}, 13 bits each, and the lag record in words 1,200 to 1,499, four positions a word
   * - ``u_sss.g_metric[0..3].u_metric``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - hypothesis h in bank h mod 4 at address h / 4
   * - ``u_sched.u_context``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - one candidate a word
   * - ``u_fft.u_work``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - array A, channel estimate H, X buffers 0 and 1

All are single-port. Each sits behind a wrapper whose only enable is an access request, and the wrapper asserts in every simulation that no enable comes without an access. ``fakeram7_128x64`` and ``fakeram7_64x256`` ship no behavioural model, so ours is in ``macros/``. The eleven macros cover 12,327 um2.

Sizes and margins
-----------------

Outline
~~~~~~~

The outline is a rectangle of 3:2, height to width, at 54% utilization, where utilization counts standard cells, taps and macros over the core. The PSS metric SRAM is 166.6 um tall, so only a portrait core takes every SRAM in its native orientation. With ``A`` the standard-cell and tap area, the core area is ``(A + 12,327) / 0.54`` and the core width is the square root of two thirds of it.

At RTL freeze the synthesized netlist has 9,739 um2 of standard cells at placement and about 7,400 taps, which with the SRAMs gives a core of 165.888 x 248.940 um (41,296 um2, 3072 sites by 922 rows) and a die of 168.048 x 251.100 um (42,197 um2) with a 1.08 um margin. Scan flops, repair buffers and the clock tree bring the final fill to 58.7%.

Insertion delay
~~~~~~~~~~~~~~~

The clock enters at the middle of the east edge, so the farthest sink is about 280 um of Manhattan wire away. The budget of 350 ps at SS covers the trunk buffers on M5 to M7, the level-1 gate near the root, a branch buffer, the level-2 gate near the sinks, and the small gate that synthesis puts in front of each register group with a shared enable. Of the 3,427 lane flops, 398 sit behind one gate level, 2,546 behind two and 483 behind three (r10). Clock nets are routed with double spacing at the least width, because the width table of M5 to M7 has no step at twice the least width (M5 goes from 0.024 to 0.12 um).

Power
~~~~~

The standard-cell power of ``idle`` must be at most 15% of ``full_load`` and that of ``measure`` at most 45%, at SS from the routed netlist. We budget 10% for ``idle`` (leakage, the clock trunk above the level-1 gates, the synchronizers and the per-sample capture clock) and 40% for ``measure``. The plan assumed that the lanes carry more than half of full-load power, which would make ``measure`` small. The routed design does not bear this out. The FFT is busy 87% of the measure window and 81.5% of the full-load window, and at full load the SSS lanes and their metric path draw less than half of the standard-cell power (``runs/r11_measure_power.rst``), so ``measure`` stays above 45%.

Synthesis turns every enable that four or more register bits share into a clock gate (about 500 gates), so a register group is clocked only in the cycles that load it. After routing, logic cells with setup slack to spare take their RVT twin, which has the same footprint, to cut leakage at SS (``flow/leakage_recovery.tcl``).

Static IR drop
~~~~~~~~~~~~~~

The drop must be at most 3% per rail at 1.25 times full-load power, which is 2.4% (15.1 mV at 0.63 V) at full-load power. Each enabled SRAM counts 3 mW, so the SRAM rows set the drop. Supply comes from one 50 um bump array with VDD and VSS alternating, so the nearest bumps of one supply are 70.7 um apart. The bump origin is chosen so that a bump of each supply lies over the SSS metric row and over the capture row (see the integration notes).

Timing of a fading cell
-----------------------

Release 1.1 took the winning lag of each PSS position from the last half-frame alone (R2-4 in the design review). A weak cell that fades in that half-frame then gets a lag that noise chose, its PSS window t_c can be up to 6 samples off, and every later FFT window of the cell moves with it. A window that starts late takes samples of the next symbol, so RSRP and the SSS metrics lose power. Release 1.2 fixes this. We compared two ways, both with the PSS metric SRAM kept at 2048x39.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - Lag record in the PSS metric SRAM
     - Fine timing from the PSS channel estimate
   * - Method
     - For every position and root, keep the lag of the latest half-frame whose term reaches the mean of the earlier terms. The peak finder takes that lag.
     - After each PSS transform, sum H(n+1) conj(H(n)) over the 60 neighbouring pairs of the 62 PSS subcarriers, turn its phase into a timing offset of -8 to +8 samples (128 / 2 pi samples a radian), and move the SSS and CRS windows of the cell and its stored reference by that offset.
   * - Storage
     - 300 of the 848 unused words of ``u_metric`` (addresses 1,200 to 1,499), four positions a word, and no register
     - two accumulators of about 40 bits, the offset in each context word
   * - Cells (estimate)
     - 375 by synthesis of the unit alone: three 4 x 13-bit products with 13-bit comparators, the word address adder and wider address, data and read multiplexers. No flop, because the lag word passes through the sum registers while they are free.
     - about 2,000 with one complex multiplier, or about 700 with one real multiplier used 240 times a transform, plus the phase quantizer (16 comparisons against tangent constants) and the window adders of the scheduler, with about 80 flops
   * - Scan
     - no flop added. The 15 core chains hold 14,974 flops on r18 against 14,985 at 999 a chain.
     - about 80 flops, which the 15 core chains have no room for
   * - Cycles
     - none added to a search: up to two lag-word accesses per position, a read from the second half-frame on and a write before the last, in the 320 cycles between positions
     - a pipeline tail of a few cycles on every PSS transform with a complex multiplier that takes each pair as the last stage writes H, or 240 cycles with one real multiplier. A job's PSS and SSS transforms take up to 908 cycles, 1,290 with a CRS transform between sweeps, in a sweep of 2,688 cycles at 24 lanes. At 48 lanes (1,344 cycles) the serial form no longer fits when a CRS symbol falls in every sweep.
   * - Power in ``measure``
     - leakage of the new cells only: no search runs there, and the PSS unit is not clocked
     - none: a measurement runs CRS transforms only
   * - Power in ``full_load``
     - leakage of the new cells only: no search runs there
     - the slope sum on the 11 PSS transforms of the 30.5 us window, a few tens of uW estimated
   * - What it corrects
     - the lag of a cell that faded in the last half-frame of an N > 1 search, before the candidate is written
     - every detected cell's window to one sample, in every window, but not the search result itself, and not a cell whose PSS is faded in the detection window
   * - Outputs changed
     - ``peak_lag``, and so t_c, of positions whose last half-frame lost to an earlier one
     - the timing of every detected cell, so every detection and measurement result

We chose the lag record. It costs 375 cells and no flop, against 700 to 2,000 cells and about 80 flops that the scan chains have no room for, adds no cycle to any job and only the leakage of its cells to either power workload, and stays inside one unit and its existing memory. It mends the search result where the fault arises, so the candidate context, the capture window and every later FFT window are right from the start. The fine-timing estimate would also correct the 2-sample grid of the lags and slow drift, but it changes every detection result and adds work to the FFT's busiest path. A third way, per-lag sums kept only for the positions that the search keeps, does not work on a live stream: the kept positions are known only after the last half-frame, so the sums of the earlier ones would have to be kept for every position (4,800 words) or the search run twice.

The rule keeps the lag of a half-frame only when its term, times the number of earlier half-frames, is at least the stored sum. A cell that fades in the last half-frame keeps the lag of a strong one, and a steady cell follows its latest half-frame that is not below its mean. With N = 1 the result is exactly that of release 1.1. The arithmetic, the word layout and the schedule are in the PSS section.

Test
----

Full scan. Flops are swapped for scan flops after the floorplan and stitched by location after global placement, in 15 chains on ``clk`` and one on ``pclk``, each under 1,000 flops. No chain crosses a clock domain or ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable, and ``scan_en`` has its own buffer tree.

Timing is flat, since the block has no hardened partition, so no timing across a hierarchy is needed.

RTL freeze
----------

The RTL is frozen at commit ``796d08d``, the last change to ``rtl/``, and the outline is frozen with it (``NCS_FROZEN_CORE`` in ``flow/config.mk``). A later RTL change needs a reason from a report, a review or a failing test.

Changes after freeze, each with the report that asked for it:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The scheduler's level-1 gate stays shut while a job waits for its capture window, and ``cap_done`` opens it (``rtl/ncs_sched.sv``).
     - Power-share report on r06: ``idle`` at 26.0% of ``full_load`` against 15%. The scheduler's clock ran in every cycle of the wait.
   * - Every pipeline register of the FFT datapath loads only behind its valid flag: read tags, radix-8 input sums and rotations, multiplier operands and partial products, last-stage results (``rtl/ncs_fft.sv``, ``rtl/ncs_fft_radix8.sv``, ``rtl/ncs_fft_multiplier.sv``).
     - Power by unit on r10, ``measure``: the FFT drew 5.43 mW of its 8.10 mW, of which the two radix-8 lanes 2.30 mW, the multipliers 1.23 mW and their operand registers 0.41 mW, all loaded in every busy cycle (``runs/r11_measure_power.rst``).
   * - The scheduler's four context sets and the context state shadow sit behind clock gates of their own, open only in the states that write them (``rtl/ncs_sched.sv``, ``rtl/ncs_sched_context.sv``).
     - Same report: 384 scheduler register bits clocked in every cycle of a measure job drew 0.39 mW, and the scheduler's clock tree 0.56 mW.
   * - Each FFT radix-8 lane fills one of two input buffers while a radix-2-cubed sum tree reads the other, in place of eight accumulators and an output bank. Drained points whose twiddle is W^0 bypass the multiplier. The lanes, the multipliers and the last-stage registers have a level-2 gate each, open in their stages (``rtl/ncs_fft.sv``, ``rtl/ncs_fft_radix8.sv``, ``rtl/ncs_fft_multiplier.sv``, plan in ``doc/units/fft.rst``).
     - Power by unit on r13, ``measure`` (``runs/r14_fft_energy.rst``): the FFT drew 3.63 of 5.67 mW, 1.49 nJ a CRS transform, of which the two lanes 1.62 mW and the multipliers with their operands 0.94 mW.
   * - The CRS pipeline stages load only behind their valid flags, the descramble stages only for pilots, and the level-1 gate stays shut while the unit waits in ``STREAM`` for the FFT's first subcarrier (``rtl/ncs_crs.sv``, ``rtl/ncs_crs_square.sv``).
     - Same report: the CRS unit's clock ran in 97.9% of the ``measure`` window and its datapath clock in 31.7%, with subcarriers in 16.5% of the cycles, and it drew 0.66 mW in ``measure`` against 0.47 mW at full load.
   * - The scheduler's level-1 gate is also shut in the cycles of ``ST_RUN`` in which only a done pulse or a falling busy input can move the job on (``rtl/ncs_sched.sv``).
     - Same report: the scheduler's gate was open in 99.5% of the ``measure`` cycles, and its 43 clock buffers drew 0.34 mW while its registers drew 0.11 mW.
   * - The capture unit derotates a sample only for a capture window or while a PSS search starts or runs (``rtl/ncs_capture.sv``, ``rtl/ncs_top.sv``).
     - Same report: the derotation ran for every sample, in 35% of the cycles of both windows (0.20 mW), with no capture and no search running.
   * - The PSS correlator keeps a lag record for every position and root in unused words of its metric SRAM, and the peak finder takes the recorded lag in place of the last half-frame's (``rtl/ncs_pss.sv``, ``model/ncs_model/pss.py``, plan in "Timing of a fading cell" above).
     - Design review R2-4: a weak cell that fades in the last half-frame of a search was timed up to 6 samples off, which the bench case ``fade`` shows on release 1.1.

The outline stays frozen through later changes. With the clock gates that synthesis now infers the netlist lost its hold multiplexers, so it fills 52.4% of the frozen core (r10) against the 54% at freeze, 57.4% after repair and the tree on the closing layout of release 1.0 (r13), 57.3% on that of release 1.1 (r18), and 57.5% on that of release 1.2 (r20), spare cells included. The layout check in CI holds the core to the frozen size and reports that share.

``LANES`` stays at 24, the lane count nearest the instance estimate of about 48,000. Every lane count synthesizes above it (58,780 cells at 24 lanes on r10, 64,774 at 24 and 72,245 at 48 at freeze), so the corrected size estimate of the block is about 59,000 synthesized cells at 24 lanes. The throughput goal follows the lane count, ceil(1008 / 24) x 64 = 2,688 cycles a symbol. The chain length of 1,000 flops in the test plan is our own choice and sets no lane count.

Known weaknesses
----------------

- The lag of each PSS position comes from the latest half-frame whose term reaches the mean of the earlier ones. A cell that is weak in every half-frame still gets a lag that noise can move, and the lags keep the 2-sample grid of the decimated correlation.
- After the scheduler clears the 64 contexts, the context port's write strobe stays high until the scheduler's gate next opens, so context 63 is written with zeros a second time. The write is harmless, since it writes what the clearing wrote, and the scheduler's unit bench checks the registers below the gate only inside jobs for this reason.
