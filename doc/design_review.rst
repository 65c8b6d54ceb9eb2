Design review
=============

The plan was reviewed before any design work by three reads that had only the requirements and the plan. Each worked concrete cases through one kind of failure: ordinary operation, limits, errors and mode changes, and the budgets. A second read of the plan added four cases (R2-1 to R2-4). The FFT's buffered radix-8 lanes and multiplier bypass of release 1.1 got a read of their own, with the requirements, the plan, the FFT section and the model, which added five cases (R3-1 to R3-5). The lanes then moved from two input buffers to one buffer and a register of first-level sums, and that change got a read of its own, which added two cases (R3-6 and R3-7). The lag record of release 1.2 (R2-4) got a read with the requirements, the plan, the PSS section and the model, which added six cases (R4-1 to R4-6). The speed grade of 1.2 GHz of release 1.3 got a read with the requirements, the plan, the report FIFO change, the layout change and the timing of r22 and r23, which added six cases (R5-1 to R5-6). The power recovery of release 1.4 got a read with the requirements, the plan's section "Power recovery at both grades", the RTL changes and the flow changes, which added seven cases (R6-1 to R6-7). Every fault below was shown with a failing case. The last column names the test or run that covers it, and its result where it has run.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - high
     - A flop behind a closed clock gate misses the synchronous reset, so a report FIFO that starts from random pointers sends garbage reports after reset, and an ``irq`` flop that starts at 1 stays at 1.
     - Every gate enable is ORed with its domain's synchronized reset, at every level.
     - Bench run ``core_reset`` (reset with ``rpt_ready`` held low, then no report and no ``irq``): passes. Gate-level runs of every bench run on the synthesized and the final netlist, from three random starts and from all ones: 22 of 22 items pass in the sign-off of r13 and of r18, and 24 of 24 (with the run ``fade``) in the release run of 1.2 on r20.
   * - DR-02
     - high
     - At one sample in 16 cycles the delay line shifts while an evaluation still reads it, so the metric mixes lags.
     - ``fe_valid`` at most once in 40 cycles. One evaluation per shift, finished within 80 cycles.
     - Assertions in ``ncs_capture`` (sample spacing) and ``ncs_pss`` (no evaluation spans a shift), active in every run. Bench run ``search`` at the 40-cycle spacing: passes.
   * - DR-03
     - high
     - Evaluating one lag in four loses a cell 2 or 6 samples off the eight-sample grid in every half-frame.
     - Every decimated lag is evaluated and the largest of the four is kept with its lag.
     - Bench run ``search`` with cells at all eight sample offsets: all found.
   * - DR-04
     - high
     - Metrics of 13 bits summed over 16 half-frames overflow, so a strong cell wraps below a weak one.
     - N is 1, 2, 4, 8 or 16, each half-frame metric is shifted right by log2 N, and the sum saturates.
     - Bench runs ``search`` (N = 1) and ``search16`` (N = 16, full-scale cell, sums saturate at 8,176): pass.
   * - DR-05
     - high
     - In the last, partly filled pass, lanes with h of 1008 or more write wrapped addresses and enter the maximum as duplicates.
     - Each lane carries a valid flag. Invalid lanes make no metric access and never enter the maximum.
     - ``tests/run_lanes.py`` (detection at LANES 24, 32, 40 and 48) and the SSS unit test: pass.
   * - DR-06
     - high
     - Repetitions 5 ms apart see m0 and m1 swapped, so the half-frame position is a coin toss.
     - A repetition an odd number of half-frames after the first loads its lanes with m0 and m1 swapped.
     - Bench run ``detect`` (repetitions 5 ms apart from subframe 5, and 10 ms apart): passes.
   * - DR-07
     - high
     - A radix-4 CRS transform does not fit beside the SSS transforms at 48 lanes, and a CRS load inside an SSS job overwrites its data.
     - Radix-8 stages. A CRS transform runs only between one job's SSS transform and the next job's PSS load.
     - Bench run ``full_load``: 2,685 cycles a symbol at 24 lanes with four CRS symbols a cell and the FFT busy 81.5% of the window on r20 as on r18, within ceil(1008/24) x 64 = 2,688. The array ownership assertion in ``ncs_fft`` holds in every run.
   * - DR-08
     - high
     - Ungated flops, a capture writer clocked while armed and LVT leakage put idle power at 25 to 32% of full load.
     - Only synchronizers and gate-enable registers run ungated. Capture is clocked once per sample. RVT is the base threshold voltage.
     - Gated-flop script: 99.9% of flops behind gates on r13 and r18, 99.5% on r20 with the 57 spare flops counted as ungated. Power-share script on the routed netlist: idle 26.0% and measure 84.6% of full load on r06, idle 8.2% and measure 79.4% on r10 (``runs/r10_power.rst``), idle 8.2% and measure 56.1% on r13 (release 1.0, measure missed, ``runs/r11_measure_power.rst``), idle 9.8% and measure 42.9% on r18 (release 1.1, ``runs/r14_fft_energy.rst``), and idle 9.8% and measure 42.7% on r20 (release 1.2): met.
   * - DR-09
     - high
     - With the clock pin in a corner and three gate levels, insertion delay at the far lane corner reaches 365 to 430 ps.
     - Lanes behind two levels, clock pin at the middle of the east edge, large LVT clock gates and buffers, clock nets on M5 to M7.
     - Insertion and skew script at SS on the routed design: 317.7 ps latest sink and 40.8 ps skew on r20 (306.7 and 39.4 ps on r13).
   * - DR-10
     - medium
     - The SRAM rows carry about three times the current density at which 1.3% drop was seen, so 3.5 to 4% drop is expected against 3%.
     - M5 macro grids at 2.16 um pitch over every SRAM, and a bump array placed so that bumps sit over the SSS metric row and the capture row.
     - Sign-off IR with the bump array as power sources, at full load against 2.4%: 2.07% (VDD) and 1.66% (VSS) on r20 (2.08% on r13).
   * - DR-11
     - medium
     - A 16x16 multiply with its adder in one stage takes about 950 ps at SS.
     - Every 16x16 multiply takes two pipeline stages.
     - Placed timing at SS: +22.4 ps (p04); routed, sign-off setup slack at SS +14.1 ps on r13 and +12.0 ps on r20.
   * - DR-12
     - medium
     - Reset ports are unconstrained endpoints, shift paths are untimed with ``scan_en`` held at 1, and ``scan_out`` has no budget in ``func``.
     - Bounded, commented exceptions for ``rst_n`` and ``presetn``, ``scan_en`` free in ``shift``, scan ports at 40% of the period in both modes.
     - Early sign-off in CI in both modes: passes.
   * - R2-1
     - high
     - A 4-cycle core reset during an APB transfer is missed by the ``pclk`` synchronizer, and each side then waits for the other, so the APB bus hangs.
     - A core-reset flag that is held until the APB side has synchronized and acknowledged it. On seeing it the APB side ends the open transfer with ``apb_pslverr``.
     - APB unit test (a short reset swept over a write) and bench run ``core_reset``: pass.
   * - R2-2
     - high
     - The SSS metric SRAMs hold one candidate's sums, so interleaved repetitions of two candidates mix their sums.
     - The scheduler finishes every repetition of one candidate before it starts another. Only single-repetition jobs share a capture.
     - Bench run ``detect`` with two candidates of two repetitions each: passes.
   * - R2-3
     - medium
     - Two offset 50 um bump grids model twice the bumps that a 50 um pitch allows.
     - One 50 um array with VDD and VSS alternating is modelled, and the grid and bump origin are designed for it (integration notes).
     - Sign-off IR with the checkerboard as sources: 2.08% (VDD) and 1.74% (VSS) on r13, 2.07% and 1.66% on r20, against 2.4%.
   * - R2-4
     - medium
     - The winning lag of a weak, fading cell is taken from the last half-frame alone and can be 6 samples off, which costs RSRP.
     - Release 1.2: each position keeps a lag record in unused words of the PSS metric SRAM, the lag of the latest half-frame whose term reaches the mean of the earlier ones, and the peak finder takes it (plan, "Timing of a fading cell").
     - PSS unit test ``fade``: the last half-frame's lag is 6 samples off, the recorded lag exact. Bench case ``fade``: fails on the RTL of release 1.1, passes on 1.2.
   * - R3-1
     - low
     - The FFT section's energy table did not match its own text: 218 complex products for 161 drained points and 62 last-stage points, and a sum stage of 200 bits a butterfly against 168 bits described.
     - 223 products. The text names the index and buffer bits (4 an input) that made up the 200; after the change to one buffer only the index (3 bits) remains, 192 a butterfly.
     - Recount in the review's own script: agrees.
   * - R3-2
     - low
     - The model checks the 20-bit sum of a middle-stage radix-8 output but not the 16 bits that the lane keeps, so an input that no window can produce gives a wrapped output in bits 18:3 while the model passes.
     - The model checks every middle-stage radix-8 output against 16 bits, as it did for the load stage.
     - FFT unit test and model tests pass with the check. The largest middle-stage output over 858 windows in the review's script was 20,995.
   * - R3-3
     - low
     - In the reviewed plan of two input buffers a lane, a reset that leaves the two buffer selects alone and lands between a lane's last input and its completion leaves both selects on one buffer, so the first butterfly after it fills the buffer that the sum tree reads.
     - Reset returned both selects to fixed buffers. The plan then changed to one buffer and a register of first-level sums taken at completion (224 fewer registers, which keeps every scan chain under 1,000 flops), which has no selects.
     - FFT unit test with resets in 160 cycles of a CRS transform: passes on both plans. On the two-buffer plan it failed on the lane's buffer assertion with the selects left out of the reset.
   * - R3-4
     - medium
     - If input 0 of the next butterfly went straight into its buffer, it would overwrite a slot while the previous butterfly in that buffer drains its last output, in the cycle the next butterfly completes.
     - Input 0 waits one cycle in the sum stage. Each lane asserts that its buffer takes none of the next butterfly's inputs between the last input and the completing edge.
     - FFT unit test and every bench run: pass. With input 0 written straight into its buffer, the unit test fails on that assertion.
   * - R3-5
     - medium
     - The plan gave no timing budget for the path from a buffer slot through three adder levels and the output select to the multiplier operands.
     - The path replaces the bank-to-operand path, which had 530 ps of slack at SS on r13.
     - Routed layout r14: the flow's setup slack at SS is +10.0 ps over the whole block.
   * - R3-6
     - low
     - The revised plan said only that the first-level sums need 17 or 18 bits. Held in 17 bits, x0 + x4 + 8 with both inputs at 32,767 (65,542) and z1 - z5 (up to 92,681) overflow, and output 0 of an all-32,767 butterfly comes out as 8,192 against the model's 16,384.
     - The plan names the four sums held in 18 bits and the four in 17.
     - The review's script: no mismatch against the model in 164,000 cases (random, extreme values, and every sign pattern of full-scale inputs), and no first-level sum beyond its width. FFT unit test with full-scale random rings and sign patterns: passes.
   * - R3-7
     - low
     - The plan said that every register bit of a lane loads once a butterfly, but the sum stage's index loads with every input and its rotation sums with every odd input.
     - The sentence is limited to the buffer and the first-level register.
     - Text only.
   * - R4-1
     - high
     - The lag record's first form added 27 flops (a 24-bit lag word and three control flops). The 15 core chains held 14,974 flops on r18 and may hold 14,985 at 999 a chain, so one chain would reach 1,001.
     - The lag word is read, updated and written back at every position, and it passes through the sum registers while they are free. The change adds no flop (3,686 registers in the unit against 3,687 before).
     - Synthesis of the unit before and after. On r20 the 15 core chains hold 997 to 999 flops (layout check), and the scan shift check flushes all 16 chains.
   * - R4-2
     - low
     - The plan gave about 400 cells and compared only with the largest form of the fine-timing estimate, and said the change adds no power to the power workloads, which its cells' leakage does.
     - The plan gives the synthesized count (375 cells, no flop), compares with both forms, and names the leakage.
     - Text, with the synthesis of the unit.
   * - R4-3
     - low
     - The plan counted 8 PSS transforms in the ``full_load`` window, which holds 11 (66 transforms: 11 PSS, 11 SSS, 44 CRS).
     - Corrected to 11.
     - Text.
   * - R4-4
     - low
     - The plan rejected the fine-timing estimate for 60 to 240 added cycles against 1,290 cycles of three transforms, but a complex multiplier fed as the last stage writes H adds only a pipeline tail, and a job's own transforms take 908 cycles.
     - The cycle row gives both forms and the case in which the serial form no longer fits. The choice rests on cells, flops and the changed detection results.
     - Text.
   * - R4-5
     - low
     - The PSS unit test accepted a recorded lag up to 2 samples off in ``fade``, while the plan claims exact timing there.
     - ``fade`` fails unless the recorded t_c is exact.
     - PSS unit test: passes, and fails with a model that keeps the last half-frame's lag.
   * - R4-6
     - low
     - The plan's memory table described ``u_metric`` as sums only.
     - It names the lag record in words 1,200 to 1,499.
     - Text.
   * - R5-1
     - high
     - The plan said that ``rpt_ready`` becomes the last select of the report FIFO. Synthesis folds the prepared values back into the enables of four clock gates on ``head`` and a select tree, so on r23 ``rpt_ready`` still passes eight stages, and the report group gained 38.2 ps from r22 to r23, as much as units whose RTL did not change.
     - An A/B layout with the FIFO of release 1.2 and the layout change (r25): the ``rpt_ready`` group is the worst of r25 at +8.9 ps against +11.2 ps on r23, so the change gains 2.3 ps and is kept. The plan says that the layout change made the gain of all groups, and what the netlist does with the FIFO's selects.
     - Sign-off slack at 833 ps of r23 and r25 (``scripts/failing_groups.py --after``).
   * - R5-2
     - high
     - The plan gave the SSS magnitude crossing as one endpoint at -17.5 ps on r22 and +13.6 ps on r23. Six endpoints failed, the worst at -21.0 ps, and on r23 the crossing holds the worst path of the layout, +10.3 ps, of which about 64 ps are the crossing's buffers and wire.
     - Figures corrected. The floorplan stays: the next worst endpoints outside the crossing are at +10.8 ps (``fe_valid``) and +11.2 ps (``rpt_ready``) on r23, so a guide that took the whole crossing away would raise the layout's margin by less than 1 ps.
     - Sign-off slack of r22, r23 and the closing layout, restricted to the magnitude registers' paths.
   * - R5-3
     - high
     - The plan claimed every target at the new clock, but power, the shares and the IR drop of the new layout had not been measured at either grade, and it gave the shares' direction wrongly: leakage does not scale with the clock, so every share falls at 1.2 GHz.
     - Measured at both grades on r23: the ``measure`` share at 1.064 GHz rose to 45.1% against 45%, through 873 SLVT scan flops that the leakage recovery never touched. The recovery now takes flops too, under a hold check (r26). The plan and the integration notes give power, shares and IR per rail at both grades, and the chip's share of the IR limit at the 1.2 GHz grade.
     - ``scripts/power_share.py`` and the sign-off's power and IR checks at both grades on the closing layout.
   * - R5-4
     - low
     - The FIFO's clock gate now opens on a valid word, so its clock runs in every cycle in which a word waits for ``rpt_ready``, about 81 uW at 1.064 GHz and 91 uW at 1.2 GHz, which the plan booked as none.
     - The plan gives the figure. No power workload holds ``rpt_ready`` low, and gating on the read again would put ``rpt_ready`` back on the gate's enable, whose clock arrives ahead of the registers'.
     - Text, with the vectorless estimate of the gated branch on r23.
   * - R5-5
     - low
     - The hand-off views held the 940 ps constraints only, and ``doc/interface.rst`` gave only the 940 ps clock and the sample spacing of 554 or 555 cycles.
     - ``make views`` writes and reads back ``ncs_top_func_1g2.sdc`` too. The interface gives both clocks and the spacing at 1.2 GHz (625 cycles).
     - ``make views`` on the closing layout.
   * - R5-6
     - low
     - The plan gave 32,015 endpoints where the sign-off counts 31,899, and said that ``rpt_ready`` steered both pointers, where it never reached the write pointer.
     - Text corrected.
     - Text.
   * - R6-1
     - high
     - The leakage recovery keeps the setup slack at 833 ps above its floor by the layout tool's timer, which read the ``rpt_ready`` paths, the worst of the layout, 0.8 to 2.3 ps better than the sign-off on the same parasitics. With a floor of 10 ps, r29 signed off at +8.7 ps and r31 at +8.9 ps, under the +10 ps that release 1.4 keeps. The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read: the flow had picked it after the tree, on estimated wires with both corners loaded, and the sign-off picks it on the routed wires at SS alone.
     - The flow reads the constraints again once the routed parasitics are read (``flow/extract.tcl``), and the recovery's floor is 11 ps (``NCS_RECOVERY_FLOOR`` in ``flow/config.mk``). The gap moves from layout to layout, so each new layout needs the sign-off's slack check at 1.2 GHz.
     - Sign-off slack at 833 ps: +8.9 ps on r31 (floor 10), +10.2 ps on r31b and on the closing layout r34 (floor 11).
   * - R6-2
     - medium
     - The plan's savings for ``measure`` at 1.064 GHz add up to 155 to 185 uW, which leaves 3,681 to 3,711 uW against the target of 3,697 uW, so the target was met only in the upper half of the range, and the plan called it met.
     - The plan gives the range. The recovery then tried a further cause (the floor and the hold margin, r30 to r32), and the figure that remains is listed as open in ``signoff/pending`` with what limits it.
     - Workload reports on r34: ``measure`` 3.777 mW at 1.064 GHz, missed by 80 uW.
   * - R6-3
     - low
     - Small clock ends (BUFx4 at the ends of short clock nets) slow the branches they end, so insertion and skew move toward their limits of 350 and 80 ps, which the plan did not weigh: on r30a, 332.1 ps and 60.6 ps.
     - None needed within the limits; the figures are given.
     - ``scripts/clock_insertion.tcl`` on the closing layout r34.
   * - R6-4
     - low
     - The fault patch ``tests/faults/sram_enable_idle.patch`` applied to the gated SRAM wrapper only with an offset and fuzz, at lines that the gate moved, so the planted fault was not the reviewed text.
     - The patch is rebased on the gated wrapper and applies exactly. A macro that is not enabled keeps its contents and its read data in its model, so the gate changes no result.
     - The faults check: 3 of 3 caught at 1.064 GHz in the release run of 1.4.
   * - R6-5
     - medium
     - The flow's extraction wrote its SPEF over the file of an earlier step, so a failed extraction left the older file, which the timer then read without an error. The flow's ``final.spef`` was the layout tool's own extraction, not the one that the recovery read.
     - The extraction deletes its SPEF before it runs, so a failure stops the step, and ``final.spef`` is the recovery's extraction (``flow/extract.tcl``, ``flow/flow.mk``).
     - ``scripts/sram_hold.tcl`` on r34 reads the same slack with the flow's and the sign-off's SPEF at all 512 capture SRAM data inputs.
   * - R6-6
     - low
     - The SRAM gates' enables are the access requests, which now must meet the gate's setup a little ahead of the macro's clock; a late request, reset and scan shift each must still open the gate when the macro is used.
     - No request comes later than the gate allows: on r30a the enables have 234 to 452 ps of setup slack at 833 ps. Reset needs no access, and in shift the test enable ``scan_en`` opens the gate as every other gate.
     - Sign-off slack at 833 ps of r34 (the gating checks of the slack check), and the bench and gate-level runs.
   * - R6-7
     - low
     - The report FIFO's storage gate opens on a push, so a write on a cycle without a push would be lost.
     - The storage is written only on a push, so the gate is exact. It saves about 0.07 mW of the FIFO's clock while a word waits.
     - Unit bench of the report FIFO, the locked bench at both clocks, and equivalence of the final netlist with the RTL.
