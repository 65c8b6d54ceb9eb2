Neighbor-cell search engine
===========================

The engine finds and measures LTE neighbor cells for an LTE-M modem. It watches the 1.92 Msps baseband stream, searches it for the three PSS roots, captures two subframes around each candidate, transforms the PSS, SSS and CRS symbols with a 128-point FFT, tests all 1,008 SSS hypotheses in a lane array, measures RSRP and RSRQ of known cells, and reports on a 64-bit stream. It is one flat block, ``ncs_top``, in ASAP7 at 1.064 GHz (940 ps), with a second speed grade at 1.2 GHz (833 ps) on the same layout.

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
     - 0.940 ns (0.833 ns at 1.2 GHz)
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

Above the level-1 gates the tree runs in every cycle, so delay there costs power in every workload. The tree builder balances the trunk with clock buffers. The eight synchronizer and reset flops of ``clk`` and the eight of ``pclk``, which no gate drives, would sit at the end of chains of single-fanout buffers as deep as the gated branches, and shallow gated branches get a buffer that drives one buffer. After the tree is built, ``flow/clock_delay.tcl`` rebuilds each branch that ends at registers alone as one leaf buffer at the registers behind delay cells (HB1xp67 to HB4xp67), and each chain of padding buffers as delay cells, sized until the branch's arrival is within 4 ps of what the tree gave it. Where no size comes that close, the nearest is kept, and at the ungated registers an early arrival is preferred to a late one, which would raise the insertion delay. A delay cell gives 30 to 80 ps at SS for about a quarter of the internal power of one BUFx4, which gives 30 ps.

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

Speed grade of 1.2 GHz
----------------------

Release 1.3 adds a second speed grade, 1.2 GHz (833 ps), on the same die and the same layout, for a modem whose front end and DSP run on a faster tree. Every other figure above holds unchanged at that clock: the port budgets in ps (420 ps in, 375 ps out, 4.5 ns on APB), uncertainty, insertion delay and skew, static IR at 1.25 times full load, the SLVT and gating shares, the ``idle`` and ``measure`` shares, the SSS symbol time in cycles, routing on M1 to M7, scan at 200 MHz in 16 chains. The layout closes at 833 ps (``constraints/ncs_func_1g2.sdc``), and the sign-off times the same files at both grades: ``signoff/ncs.toml`` with ``constraints/ncs_func.sdc`` at 940 ps and ``signoff/ncs_1g2.toml`` with ``constraints/ncs_func_1g2.sdc`` at 833 ps. Every constraint of the 940 ps grade is as loose as or looser than its 833 ps form, so timing closed at 833 ps covers both. The bench runs each grade at its own clock, and its outputs are the same at both.

No cycle count changes, so each job takes 11.3% less time at 1.2 GHz. Dynamic power rises with the clock and leakage does not, so each workload's standard-cell power rises by somewhat less than 12.8%, its energy falls a little, and every share falls at the faster clock, since leakage weighs more in ``idle`` and ``measure`` than in ``full_load``. The grade that decides the shares is therefore 1.064 GHz.

Paths at 833 ps
~~~~~~~~~~~~~~~

We laid out the RTL of release 1.2 with the flow unchanged but for the clock (r22) and timed it with the sign-off at 833 ps: 1,208 of its 31,899 endpoints miss, by 27.0 ps at worst and 15.6 ns in all. The table groups them by unit and cause (``scripts/failing_groups.py``). The cause comes from the worst path of each endpoint on the same layout with ideal clocks and estimated wires (``scripts/path_groups.tcl``): a port at either end, a wire of 15 ps or more or 40 ps of wire in all, a net of 24 loads or more, and otherwise the depth of the logic. An endpoint that meets there fails on the clock tree and the extracted wires. The last column is the worst slack of the same endpoints on the closing layout r26.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - r26 (ps)
   * - ``u_report``
     - port budget
     - 47
     - -27.0
     - -542
     - +10.3
   * - ``u_crs``
     - logic depth
     - 51
     - -27.0
     - -845
     - +11.0
   * - ``u_fft``
     - logic depth
     - 281
     - -26.1
     - -4,704
     - +11.1
   * - ``u_sss``
     - logic depth
     - 106
     - -25.9
     - -1,534
     - +11.2
   * - ``u_pss``
     - logic depth
     - 82
     - -25.7
     - -1,170
     - +11.9
   * - ``u_capture``
     - logic depth
     - 31
     - -25.5
     - -464
     - +13.0
   * - ``u_pss``
     - fanout
     - 11
     - -25.3
     - -117
     - +13.8
   * - ``u_sched``
     - logic depth
     - 25
     - -24.0
     - -390
     - +13.7
   * - ``u_sss``
     - wire
     - 23
     - -23.8
     - -379
     - +13.2
   * - ``u_fft``
     - wire
     - 52
     - -23.8
     - -811
     - +11.6
   * - ``u_capture``
     - clock, wires
     - 14
     - -22.7
     - -218
     - +15.0
   * - ``u_fft``
     - clock, wires
     - 165
     - -22.7
     - -1,644
     - +10.9
   * - ``top``
     - clock, wires
     - 17
     - -21.9
     - -228
     - +14.5
   * - ``u_fft``
     - fanout
     - 4
     - -21.5
     - -58
     - +13.1
   * - ``u_capture``
     - port budget
     - 6
     - -21.3
     - -77
     - +13.5
   * - ``u_sched``
     - clock, wires
     - 39
     - -20.0
     - -310
     - +15.0
   * - ``u_sched``
     - fanout
     - 1
     - -19.2
     - -19
     - +19.5
   * - ``u_crs``
     - fanout
     - 48
     - -18.8
     - -476
     - +20.2
   * - ``u_pss``
     - clock, wires
     - 53
     - -18.2
     - -349
     - +14.0
   * - ``u_sss``
     - fanout
     - 2
     - -17.3
     - -29
     - +14.2
   * - ``u_crs``
     - clock, wires
     - 138
     - -15.9
     - -1,188
     - +11.7
   * - ``u_capture``
     - wire
     - 2
     - -15.4
     - -28
     - +32.4
   * - ``u_pss``
     - wire
     - 7
     - -9.9
     - -50
     - +30.0
   * - ``u_sss``
     - clock, wires
     - 3
     - -7.8
     - -11
     - +21.4

The worst group is the report stream. ``rpt_ready`` arrives 420 ps after the clock, which leaves it 385 ps at 833 ps, and it steered the read enable, the head register's select, the read pointer, the count and the enable of the FIFO's clock gate, eight stages with a fanout of 32. The other 1,161 endpoints lie between -27 ps and 0 in every unit, in multipliers, squarers and adders of 21 to 35 stages, in wires and in fanout. So many ends at nearly one slack is the mark of a repair that stopped at its target rather than of one long path. The layout times ``scan_en`` free, with the scan ports' 40% of the period as its input delay. At 833 ps its tree into the clock gates' and flops' test pins missed by up to 439 ps after the clock tree was built. The repair of that stage spent itself there (24,642 cells resized, 3,583 buffers added) and ended with 396 endpoints failing, so the real paths were left to the repair at global route. That repair brought them to zero on estimated wires, and detailed routing read them 25 to 30 ps lower.

The two splits of the unit placement (``doc/integration.rst``) take part as follows. The FFT lane inputs across the capture row, the endpoints of ``u_fft.u_lane0`` and ``u_lane1`` whose worst path starts at the capture ring's read data, the FFT's read data or a tag or ring select, missed at 14 endpoints by -23.6 ps at worst (-213 ps in all) and meet on r23 with +13.9 ps. The SSS magnitude crossing, the paths from the magnitude registers of metric stage 3 into the squarer, missed at 6 endpoints by -21.0 ps at worst (-81 ps in all). On r23 it holds the worst path of the layout, +10.3 ps, of which about 64 ps are the crossing's buffers and wire.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Flops
     - Cycles
     - Power (estimate)
   * - Layout: ``scan_en`` is timed from the mean clock arrival with no input delay, one core period, in place of 40% of the period (``flow/scan_enable.tcl``). The functional sign-off mode holds ``scan_en`` at 0, and the shift mode gives its paths 3 ns at 200 MHz.
     - no RTL cell. The layout's repair at the tree resized 2 cells in place of 24,642.
     - 0
     - 0
     - none of its own
   * - Report FIFO: every register that ``rpt_ready`` steers has both next values prepared, and ``rpt_ready`` is the last select in front of it. The FIFO's clock gate opens on a valid word instead of a read (``rtl/ncs_report_fifo.sv``).
     - +2 (1,133 to 1,135 by synthesis of the unit)
     - 0
     - 0: ``rpt_valid`` and ``rpt_data`` move in the same cycles as before
     - none in the power workloads, whose consumer is always ready. The FIFO's clock now runs in every cycle in which a word waits for ``rpt_ready``, about 81 uW at 1.064 GHz and 91 uW at 1.2 GHz (vectorless, r23).
   * - Leakage recovery: flops take part, and an SLVT cell that cannot take its RVT twin tries its LVT twin, under the setup floor and the routed hold margin (``flow/leakage_recovery.tcl``).
     - layout only: on r26, 889 more cells (flops) take RVT and 734 take LVT
     - 0
     - 0
     - ``measure`` at 1.064 GHz 4.100 to 3.910 mW, ``full_load`` 9.100 to 8.890 mW, ``idle`` 1.134 to 0.994 mW (measured, r23 against r26)

The layout change carries the gain. From r22 to r23 every group gained 36 to 39 ps, the report group among them. An A/B layout with the FIFO of release 1.2 and the layout change (r25) shows what the FIFO change adds: there the ``rpt_ready`` group is the worst of the layout at +8.9 ps, against +11.2 ps on r23, so it gains 2.3 ps. It gains no more because synthesis turns the prepared values back into the enables of four clock gates on the head register and a select tree, so ``rpt_ready`` still passes eight stages in the netlist. Keeping ``rpt_ready`` off the FIFO's own gate costs the idle power above while a word waits.

Closing at 833 ps moved the ``measure`` share at 1.064 GHz to 45.1% on r23 (4.100 of 9.100 mW), over its limit, with ``idle`` at 12.5%. Against r20 at 940 ps, sequential leakage rose from 0.17 to 0.30 mW and combinational leakage from 0.33 to 0.43 mW in ``idle``. The repair had made 873 scan flops SLVT (366 on r20), which leak 150 to 390 nW each at SS, and the leakage recovery skipped every flop, because it took a cell with a clock pin for a clock cell. It now skips only cells that drive a clock net, checks hold as well as setup after each batch, and tries LVT where RVT does not fit. On r26 400 SLVT flops remain, and ``measure`` reads 44.0% at 1.064 GHz.

Each change keeps the flop count, 15,064 registers by synthesis, so every core chain stays under 1,000 flops. The floorplan does not change. The FFT lane inputs meet with the margin of the other units. The SSS crossing sets the worst path of r23, but the next worst endpoints outside it are at +10.8 ps (``fe_valid``) and +11.2 ps (``rpt_ready``), so a guide that took the whole crossing away would raise the layout's margin by less than 1 ps, against the risk of a new floorplan for both grades.

Results at both grades
~~~~~~~~~~~~~~~~~~~~~~

On the closing layout r26, with the sign-off's slack, power and IR checks of each grade and the project's power-share script:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.064 GHz
     - 1.2 GHz
   * - setup at SS, ``func``
     - +98.7 ps
     - +10.1 ps
   * - hold at FF
     - +5.8 ps
     - +5.8 ps
   * - ``full_load``, standard cells
     - 8.890 mW
     - 9.960 mW
   * - ``measure``, standard cells, share
     - 3.910 mW, 44.0%
     - 4.340 mW, 43.6%
   * - ``idle``, standard cells, share
     - 0.994 mW, 11.2%
     - 1.029 mW, 10.3%
   * - power at full load as the sign-off counts it (estimate)
     - 61.5 mW
     - 64.9 mW
   * - static IR at full load, VDD and VSS
     - 2.06%, 1.66%
     - 2.18%, 1.76%

Full-load standard-cell power rises 12.0% with the clock, less than the clock's 12.8%, and every share falls at 1.2 GHz, as leakage does not scale. The 1.064 GHz grade therefore sets the ``measure`` share, 1.0 point under its limit against 2.3 points on r20, and the 1.2 GHz grade sets the IR drop.

Power recovery at both grades
-----------------------------

Closing the layout at 833 ps cost the 1.064 GHz grade power that release 1.2 did not spend. By the sign-off's power check on each workload (``make workload-reports``, standard cells at SS), ``idle`` rose from 0.826 mW on r20 to 0.955 mW on r26 and ``measure`` from 3.697 to 3.866 mW. Release 1.4 wins this back on the same die, with one layout for both grades and the bench unchanged. Its targets come on top of every figure above:

- ``idle`` at most 0.826 mW at 1.064 GHz, and at 1.2 GHz lower than 0.990 mW by at least as much as at 1.064 GHz.
- ``measure`` at most 3.697 mW at 1.064 GHz with its share at most 42.7%, and at 1.2 GHz lower than 4.285 mW by at least as much.
- ``full_load`` no higher than on r26 at either grade.
- Setup at 1.2 GHz at least +10 ps and hold at FF at least +5.8 ps at sign-off, so that no margin pays for leakage.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` splits the sign-off's per-instance power of each workload by kind of cell, threshold voltage, unit and level of the clock tree, and ``scripts/cell_slack.tcl`` gives the setup slack at 833 ps and the hold slack at FF at each cell's output. At 1.064 GHz, in uW:

.. list-table::
   :header-rows: 1

   * - Part
     - ``idle`` r20
     - ``idle`` r26
     - ``measure`` r20
     - ``measure`` r26
   * - leakage of logic, with the logic that the repair rebuilt
     - 266.3
     - 377.2
     - 196.0
     - 266.9
   * - leakage of flops
     - 152.0
     - 147.1
     - 165.5
     - 161.4
   * - leakage of setup repair buffers and inverters
     - 34.1
     - 38.2
     - 28.4
     - 30.2
   * - leakage of hold buffers
     - 9.8
     - 9.9
     - 9.2
     - 9.3
   * - leakage of clock buffers and gates
     - 97.6
     - 96.6
     - 94.1
     - 93.1
   * - leakage of the ``scan_en`` tree, spares and ties
     - 2.7
     - 3.8
     - 2.7
     - 3.8
   * - clock network, dynamic
     - 255.8
     - 273.7
     - 1,025.5
     - 1,054.7
   * - everything else, dynamic
     - 7.9
     - 8.5
     - 2,175.8
     - 2,247.2
   * - total
     - 826.1
     - 954.9
     - 3,697.0
     - 3,866.4

The causes, with their figures on r26:

- SLVT from the repair at 833 ps. SLVT cells rose from 3,102 to 4,279 and their leakage in ``idle`` from 275.2 to 401.7 uW, 60% of all leakage. Of the 2,910 SLVT logic cells, 2,621 sit on paths with 10 to 20 ps of setup slack at 833 ps, and of the 401 SLVT flops 256 do. The leakage recovery's floor is 10 ps, so these paths are spent. It took LVT and SLVT cells to RVT together, most slack first, so the LVT swaps, which save a sixth as much, used slack that SLVT swaps could have had. The FFT holds 330 of the 673 uW of leakage in ``idle``, most of it in adders and multipliers of 21 to 35 stages.
- The clock trunk above the level-1 gates. Its 38 buffers draw 269.7 uW in ``idle``, 28% of it, and the same in every workload. Five SRAMs hang on the trunk, the four capture rings and the PSS metric SRAM, and their clock pins (25 fF each) turn in every cycle although none of the eleven is enabled in ``idle``. In ``measure`` the rings are enabled in 2 to 5% of the cycles and the PSS SRAM in none. Each of their leaf buffers draws about 16 uW (5 internal, 11 switching). The tree builder also ends the trunk at each level-1 gate with a BUFx12f or BUFx16f that drives that gate's clock pin alone, 5 to 7 uW of internal power each.
- Clock cells in LVT. The 1,312 clock buffers and 733 clock gates leak 96.6 uW in ``idle``, as on r20.
- Hold buffers. The 4,910 hold buffers leak 9.9 uW, 1% of ``idle``. They serve the routed hold margin of 8 ps (10 ps at placement), and 3,838 of them have 20 to 50 ps of hold slack at FF at their own output, because they sit early on their paths. There is little to win here.
- Clock gates open in ``idle``. Eight gates are open at all: four synthesized gates of 16 registers each always (``clockgate$_137`` to ``_140``), and the capture unit's gate with three below it in 0.18% of the cycles, once per sample. Their branches draw under 1 uW.

The same breakdown of ``measure`` puts the rest of the increase in the FFT's dynamic power (+90 uW), which follows the same SLVT and upsized cells.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Saving it should give, 1.064 / 1.2 GHz
     - Cost
   * - SRAM clock gate: each SRAM wrapper clocks its macro through a clock gate whose enable is the access request (``rtl/ncs_sram_*.sv``). The SSS banks already have such a gate and keep it.
     - ``idle`` 80 / 90 uW, ``measure`` 85 / 95 uW: the five trunk branches of the rings and the PSS SRAM, and the FFT work RAM in the 27% of ``measure`` cycles in which the FFT's gate is open without an access. The sign-off's SRAM estimate also loses most of its 15.7 mW of clock power in ``idle``.
     - 7 clock gates, 0 flops, 0 cycles. The access request must now meet the gate's setup, a little ahead of the SRAM clock.
   * - Small ends of the tree: after the tree is built, a clock buffer that drives four clock pins at most on a short net takes BUFx4 (``flow/cts_repair.tcl``).
     - 40 / 45 uW in every workload
     - no cells. A few ps on each such branch, which the repair after the tree sees.
   * - Leakage recovery takes SLVT cells first, to RVT and then to LVT, and LVT cells last (``flow/leakage_recovery.tcl``).
     - 30 to 60 uW of leakage in every workload, from the SLVT flops and logic at 10 to 30 ps of slack
     - none. The floor stays 10 ps at 833 ps.
   * - Routed wires as the sign-off extracts them: the hold repair after routing and the leakage recovery read the open extractor's SPEF at both corners (``flow/extract.tcl``), finding a of the review of 1.3.
     - none of its own
     - about 30 s of extraction per step
   * - Report FIFO: the eight storage words get a gate of their own that opens on a push, so that only the pointers and the head are clocked while a word waits (``rtl/ncs_report_fifo.sv``).
     - none in the workloads, whose consumer is always ready. About 0.08 mW while a word waits.
     - 1 clock gate, 0 flops, 0 cycles

Together these should bring ``idle`` to about 0.79 mW and ``measure`` to about 3.69 mW at 1.064 GHz. ``measure`` has the least room, so it decides whether a further cause must be taken.

Two changes were weighed and not taken:

- Clock cells in RVT. A layout with the leaf buffers and the synthesized gates in RVT (r27) saves about 60 uW of leakage, but it delays the mean register clock arrival by 34 ps, which is the reference of every port budget. The path from ``fe_valid`` into the capture unit's level-1 gate, whose clock arrives near the root, then lost 34 ps and missed setup after the repair, and the insertion delay came near its cap of 350 ps. With the unit gates of the RTL in RVT as well it missed by 90 ps.
- Retiming the FFT's long adders and multipliers, which hold most of the SLVT. It would change the cycle counts of every transform, which the bench fixes.

Finding a of the review of 1.3, hold at the capture SRAM inputs: the layout tool's extraction and the sign-off's differ at the ten worst pins in capacitance, not in resistance. ``scripts/spef_compare.py`` on r26 gives the clock nets of the SRAM branch 0.4 to 2.4 fF (up to 7%) more in the sign-off's file, mostly coupling, and the data nets into the pins 0.4 to 0.6 fF less. Wire and via resistance agree within 1%, since both take the platform's cut resistances. The layout tool's extraction options (coupling reach, context depth, coupling threshold) and its four older engine versions leave the table as it was. The open extractor, run on the routed DEF, writes the sign-off's SPEF exactly, so the flow now reads that.

Results
~~~~~~~

The closing layout is r34, built from ``019184f``; ``runs/r27_power_recovery.rst`` gives every run and each change at both grades. Against r26, in uW of standard-cell power by the sign-off's power check:

.. list-table::
   :header-rows: 1

   * - Change
     - Planned saving, ``idle`` / ``measure`` at 1.064 GHz
     - Measured, ``idle`` at 1.064 / 1.2 GHz
     - Measured, ``measure`` at 1.064 / 1.2 GHz
   * - SRAM clock gates (r35)
     - 80 / 85
     - -54.6 / -59.2
     - +30.5 / +37.2
   * - SLVT first in the recovery, on the sign-off's extraction (r36)
     - 30 to 60 / 30 to 60
     - -48.1 / -48.1
     - -46.6 / -48.1
   * - Small clock ends (r37)
     - 40 / 40
     - -39.3 / -44.8
     - -36.6 / -41.6
   * - Constraints read again on the routed parasitics, floor 11 ps, FIFO storage gate (r34)
     - none
     - +13.5 / +11.8
     - -37.1 / -44.0
   * - All
     - 150 to 180 / 155 to 185
     - -128.5 / -140.3
     - -89.8 / -96.5

Two things came out otherwise than planned. The SRAM gates alone raised ``measure``, since the layout around the new gates changed and the recovery of release 1.3 kept more SLVT on it; the changes after them won that back. And the recovery's floor of 10 ps gave +8.7 to +9.4 ps at sign-off at 833 ps, because the layout tool's timer reads the worst paths, into the report FIFO from ``rpt_ready``, up to 2.3 ps better than the sign-off (review case R6-1). The floor is now 11 ps, which keeps +10.2 ps at sign-off and costs about 13 uW of ``idle`` against r37.

On r34, ``idle`` reads 0.826 mW at 1.064 GHz (826.4 uW, 0.3 uW over release 1.2's 826.1 uW) and 0.850 mW at 1.2 GHz, 140.3 uW under release 1.3 where 128.5 uW were needed. ``measure`` reads 3.777 mW at 1.064 GHz against 3.697 mW, and 4.189 mW at 1.2 GHz, 96.5 uW under release 1.3 where 89.8 uW were needed. ``full_load`` falls at both grades. Setup at 833 ps is +10.2 ps and hold at FF +7.7 ps. The ``idle`` and ``measure`` targets at 1.064 GHz and the ``measure`` share of 42.7% (44.7% on r34) are missed after changes at four causes, and stand in ``signoff/pending`` with what limits them: 3,628 SLVT cells that the 833 ps paths hold leak 352 of the 639 uW of leakage in ``idle``, the 31 trunk buffers above the level-1 gates draw 173 uW in every workload, and the FFT is busy in 87% of the ``measure`` window.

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
   * - The report FIFO prepares both next values of every register that ``rpt_ready`` steers, so that ``rpt_ready`` is their last select, and its clock gate opens on a valid word (``rtl/ncs_report_fifo.sv``).
     - Sign-off of r22, the RTL of release 1.2 laid out at 833 ps: the worst endpoint was ``rpt_ready`` into the FIFO's count, -27.0 ps, with 47 endpoints behind the same port (plan, "Speed grade of 1.2 GHz").
   * - Each SRAM wrapper clocks its macro through a clock gate opened by the access request, with ``scan_en`` as its test enable. The SSS banks keep the gates they had (``rtl/ncs_sram_*.sv`` and the units that place them).
     - Power breakdown of r26, ``idle`` (section "Power recovery at both grades"): the capture rings and the PSS metric SRAM hang on the clock trunk and drew about 16 uW each in every cycle, none of them enabled in ``idle``.
   * - The report FIFO's eight storage words get a clock gate of their own that opens on a push (``rtl/ncs_report_fifo.sv``).
     - Design review R5-4: while a report waits for ``rpt_ready`` the FIFO's gate stays open, and ``u_report`` drew 0.112 mW against 0.009 mW without a waiting word on r26.

The outline stays frozen through later changes. With the clock gates that synthesis now infers the netlist lost its hold multiplexers, so it fills 52.4% of the frozen core (r10) against the 54% at freeze, 57.4% after repair and the tree on the closing layout of release 1.0 (r13), 57.3% on that of release 1.1 (r18), and 57.5% on that of release 1.2 (r20), spare cells included. The layout check in CI holds the core to the frozen size and reports that share.

``LANES`` stays at 24, the lane count nearest the instance estimate of about 48,000. Every lane count synthesizes above it (58,780 cells at 24 lanes on r10, 64,774 at 24 and 72,245 at 48 at freeze), so the corrected size estimate of the block is about 59,000 synthesized cells at 24 lanes. The throughput goal follows the lane count, ceil(1008 / 24) x 64 = 2,688 cycles a symbol. The chain length of 1,000 flops in the test plan is our own choice and sets no lane count.

Known weaknesses
----------------

- The lag of each PSS position comes from the latest half-frame whose term reaches the mean of the earlier ones. A cell that is weak in every half-frame still gets a lag that noise can move, and the lags keep the 2-sample grid of the decimated correlation.
- After the scheduler clears the 64 contexts, the context port's write strobe stays high until the scheduler's gate next opens, so context 63 is written with zeros a second time. The write is harmless, since it writes what the clearing wrote, and the scheduler's unit bench checks the registers below the gate only inside jobs for this reason.
