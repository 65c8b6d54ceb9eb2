r11 to r13: the measure power share at its cause
=================================================

After r10 the standard-cell power of ``measure`` was 79.4% of ``full_load``
against 45%. Two findings stood behind it: the ``full_load`` run did not reach
the specification's full load (the FFT was busy only 44.4% of its window), and
nothing had yet been changed at the cause that r10 named, the FFT datapath.
These runs take both on. ``scripts/power_units.py`` gives the power of every
workload by unit and by group from the routed netlist, its parasitics and the
gate-level activity, and checks that its sums equal the timer's totals.

Cause
-----

Power by unit on r10, ``measure`` window (151,413 to 154,700 ns), SS:

.. list-table::
   :header-rows: 1

   * - Unit or group
     - Sequential (mW)
     - Combinational (mW)
     - Clock tree (mW)
   * - FFT, whole unit
     - 2.017
     - 2.357
     - 1.053
   * - FFT radix-8 lanes 0 and 1 (1,432 registers)
     - 0.795
     - 1.088
     - 0.413
   * - FFT multipliers 0 and 1 (386 registers)
     - 0.496
     - 0.688
     - 0.043
   * - FFT multiplier operands and copies (256 registers)
     - 0.399
     - 0.006
     - 0.005
   * - Scheduler
     - 0.492
     - 0.026
     - 0.561
   * - CRS unit
     - 0.311
     - 0.099
     - 0.266
   * - Capture
     - 0.134
     - 0.143
     - 0.230

- The FFT's input sums, rotations, operands, partial products and results
  loaded in every busy cycle, valid or not ("operands load in every datapath
  cycle, and the valid flag says when they count"), so the multipliers saw a
  new operand in every cycle between drained words and between last-stage
  points.
- In the scheduler, the four 64-bit context sets and the 128-bit state
  shadow were clocked in every cycle of a measure job, at 1.0 uW a bit
  (0.39 mW), although they change only in ten states and on context writes.
- Below the clock gates the tree builder starts every gated net with its
  root buffer: 471 BUFx24 in r10, most of them driving one leaf of 12 to 16
  registers (the CRS buffer gate alone has 73 BUFx24 for 72 leaves of 12).

Changes
-------

- r11: every FFT datapath register group loads only behind its valid flag
  (``a7ef050``), and the ``full_load`` run measures four CRS symbols a cell
  (``a1f1e21``), so that the FFT is busy 81.5% of the full-load window while
  the sweep period stays at 2,685 cycles.
- r12: the scheduler's context sets and state shadow sit behind clock gates
  of their own (``8165449``). After the tree is built, a BUFx24 that a clock
  gate drives and that drives only 24 register clock pins or fewer takes
  BUFx8 (``flow/cts_repair.tcl``, 480 buffers).
- r13: sign-off found three hold misses at FF into an SRAM's data inputs on
  r12 (-3.2 ps), on paths that the flow had met with its 10 ps margin. The
  SRAM clock pins get 15 ps more hold uncertainty in the layout's own
  sessions, and the flow is rerun from the clock tree.

Results
-------

Standard-cell power at SS from ``scripts/power_share.py``'s method
(sequential, combinational and clock tree; leakage included):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
     - r12
   * - ``full_load`` (mW)
     - 10.20
     - 10.86
     - 10.09
   * - ``measure`` (mW)
     - 8.10
     - 6.44
     - 5.64
   * - ``idle`` (mW)
     - 0.84
     - 0.87
     - 0.80
   * - FFT busy over the ``full_load`` window
     - 44.4%
     - 81.5%
     - 81.5%
   * - ``measure`` share (limit 45%)
     - 79.4%
     - 59.3%
     - 55.9%
   * - ``idle`` share (limit 15%)
     - 8.2%
     - 8.0%
     - 7.9%
   * - ``measure`` by group: sequential, combinational, clock (mW)
     - 3.01, 2.76, 2.33
     - 2.17, 1.95, 2.32
     - 1.80, 1.91, 1.93
   * - FFT in ``measure``: sequential, combinational, clock (mW)
     - 2.02, 2.36, 1.05
     - 1.18, 1.55, 1.12
     - 1.19, 1.52, 0.90
   * - Scheduler in ``measure``: sequential, clock (mW)
     - 0.49, 0.56
     - 0.49, 0.52
     - 0.11, 0.39
   * - Synthesized cells
     - 58,780
     - 59,365
     - 59,497

On r13, the closing layout, the whole sign-off passes with setup +14.1 ps at
SS and hold +3.4 ps at FF, and ``scripts/power_share.py`` reads ``full_load``
10.12 mW, ``measure`` 5.68 mW (56.1%) and ``idle`` 0.825 mW (8.2%), with the FFT
busy 81.5% of the full-load window. Its hold margin of 15 ps at the SRAM clock
pins gave those paths +3.4 ps at sign-off, so the gap between the flow's
timing and the sign-off's is about 20 ps there.

The r11 and r12 figures come from one gate-level run a workload on each
netlist, over the windows that the RTL bench prints (``full_load`` 383,668 to
414,132 ns with four CRS symbols a cell, r10's window ended at 413,013 ns).

What stays missed
-----------------

The ``measure`` share is still above 45%. In the measure window the FFT
transforms the cell's eight CRS symbols back to back (87% busy), and at full
load it is busy 81.5%, so its power counts almost equally on both sides of the
share. The share can fall to 45% only if the work that ``measure`` lacks, the
SSS lanes and their metric path, carries 55% or more of full-load power. On
r12 the three lane groups, the SSS top and the metric path draw
4.80 of 10.09 mW (48%), and the FFT 3.53 mW (35%). The FFT, CRS and scheduler that
both workloads share take most of the rest. The item stays in
``signoff/pending`` with the closing run's figure.

Whole sign-off of r13 (``signoff run signoff/ncs.toml --record -j 10``, 99
minutes), excerpt::

  PASS  equiv        6 of 6 items passed, 441 s
  PASS  slack        36 of 36 items passed, 480 s
  PASS  lvs          7 of 7 items passed, 655 s
  PASS  routing      6 of 6 items passed, 1136 s
  PASS  power        4 of 4 items passed, 2409 s
  PASS  ir           2 of 2 items passed, 2699 s
  PASS  drc          3 of 3 items passed, 3994 s
  PASS  mutants      2 of 2 items passed, 4902 s
  PASS  gatesim      22 of 22 items passed, 5920 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... bench_sss_symbol_cycles=2685 synth_cells=59486 die_area_um2=42197 power_mw=65.472
           setup_slack_ns=0.014084 hold_slack_ns=0.003439
  SIGNOFF PASS ncs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout, excerpt::

  FIGURE clock_insertion_ps 306.7
  FIGURE clock_skew_ps 39.4
  FIGURE slvt_cell_pct 4.2
  FIGURE gated_flop_pct 99.9
  FIGURE unknown_control_outputs 0
  FIGURE scan_chains_flushed 16
  FIGURE full_load_fft_busy_pct 81.5
  FIGURE idle_power_pct 8.2
  FIGURE measure_power_pct 56.1
  power_share: FAIL, measure 56.1% is above 45.0%
