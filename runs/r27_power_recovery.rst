r27 to r37: power recovery at both grades
=========================================

Release 1.4 wins back at 1.064 GHz the ``idle`` and ``measure`` power that closing the layout at 833 ps had cost in release 1.3, on the same die, with one layout for both grades and the locked bench unchanged. The breakdown of r20 and r26 that names the causes, and the changes with the savings they should give, are in ``doc/plan.rst``, section "Power recovery at both grades". Power here is the sign-off's power check of one workload, standard cells only (clock, sequential and combinational power of ``report.json``), from ``make workload-reports``; the 1.2 GHz runs add ``SIGNOFF_CONFIG=signoff/ncs_1g2.toml`` and ``WORKLOAD_SDC=constraints/ncs_func_1g2.sdc``. Slack is the sign-off's slack check at 833 ps (setup at SS) and its hold at FF.

Runs
----

r27 to r33 were judged in turn, each from the stage that changed. Their databases are gone; r35 to r37 rebuild the steps between r26 and the closing layout from their commits, so that each change has its figures at both grades.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Setup at 833 ps (ps)
     - Hold at FF (ps)
     - ``idle`` at 1.064 GHz (uW)
     - ``measure`` at 1.064 GHz (uW)
     - Verdict
   * - r26
     - closing layout of release 1.3
     - +10.1
     - +5.8
     - 954.9
     - 3,866.4
     - the reference
   * - r27
     - r26 with the leaf clock buffers and the synthesized gates in RVT
     - -17 (flow)
     - not run
     - not run
     - not run
     - rejected: the mean register clock arrival, which every port budget counts from, moved 34 ps later, and ``fe_valid`` into the capture unit's level-1 gate missed setup; with the RTL's unit gates in RVT too it missed by 90 ps
   * - r28
     - SRAM clock gates, the flow reading the sign-off's extraction, SLVT cells first in the leakage recovery
     - +10.0
     - +8.1
     - 852.2
     - not run
     - kept
   * - r29
     - small clock ends (BUFx4) and the report FIFO's storage gate
     - +8.7
     - +7.7
     - 822.5
     - not run
     - setup under +10 ps
   * - r30a
     - r29 with the recovery's floor at 12 ps
     - +10.7
     - +7.7
     - 828.2
     - 3,777.3
     - passes; the floor of 12 ps leaves 0.7 ps unused
   * - r30b
     - r29 without the FIFO's storage gate, floor 10 ps
     - +9.4
     - +8.1
     - 812.9
     - 3,813.7
     - setup under +10 ps
   * - r31
     - r29 with the constraints read again on the routed parasitics, floor 10 ps
     - +8.9
     - +7.7
     - 822.8
     - 3,772.4
     - setup under +10 ps
   * - r31b
     - r31 with the floor at 11 ps
     - +10.2
     - +7.7
     - 826.4
     - 3,776.6
     - chosen
   * - r32a
     - r31b with a routed hold margin of 8 ps in the repair after routing
     - +8.7
     - +8.1
     - not run
     - not run
     - setup under +10 ps, a gap of 2.3 ps between the flow and the sign-off
   * - r32b
     - hold margin 6 ps
     - +3.2 (flow)
     - not run
     - not run
     - not run
     - stopped at the flow's final report
   * - r33
     - register floor 10.5 ps and port paths' floor 2 ps more
     - not run
     - not run
     - not run
     - not run
     - about 25 more swaps than r31b; dropped unjudged
   * - r34
     - r31b rebuilt from ``019184f``
     - +10.2
     - +7.7
     - 826.4
     - 3,776.6
     - closing layout of release 1.4
   * - r35
     - r26 with the SRAM gates alone, rebuilt from ``4e64992``
     - +6.3
     - +7.5
     - 900.3
     - 3,896.9
     - a step between r26 and r28
   * - r36
     - r28 rebuilt from ``016837c``
     - +10.0
     - +8.1
     - 852.2
     - 3,850.3
     - equals r28
   * - r37
     - r30b rebuilt from ``2617b5a``
     - +9.4
     - +8.1
     - 812.9
     - 3,813.7
     - equals r30b

The rebuilt runs read the same figures as the runs they repeat, so the flow is deterministic at its 8 threads.

Each change at both grades
--------------------------

From r26 through r35, r36 and r37 to r34, one step at a time. Savings are negative figures; the slack is setup at 833 ps and hold at FF, both at sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - ``idle`` 1.064 / 1.2 GHz (uW)
     - ``measure`` 1.064 / 1.2 GHz (uW)
     - Setup at 833 ps, hold (ps)
     - Cost
   * - r26, release 1.3
     - 954.9 / 990
     - 3,866.4 / 4,285
     - +10.1, +5.8
     - 58,710 synthesized cells
   * - r35: SRAM clock gates
     - 900.3 / 930.8 (-54.6 / -59.2)
     - 3,896.9 / 4,322.2 (+30.5 / +37.2)
     - +6.3, +7.5
     - 7 clock gates, no flop, no cycle; 59,499 synthesized cells
   * - r36: the recovery's order (SLVT first) on the sign-off's extraction
     - 852.2 / 882.7 (-48.1 / -48.1)
     - 3,850.3 / 4,274.1 (-46.6 / -48.1)
     - +10.0, +8.1
     - no cell; about 30 s of extraction for each of two steps
   * - r37: small clock ends
     - 812.9 / 837.9 (-39.3 / -44.8)
     - 3,813.7 / 4,232.5 (-36.6 / -41.6)
     - +9.4, +8.1
     - 18 buffers resized to BUFx4; insertion and skew rise (R6-3)
   * - r34: constraints read on the routed parasitics, floor 11 ps, FIFO storage gate
     - 826.4 / 849.7 (+13.5 / +11.8)
     - 3,776.6 / 4,188.5 (-37.1 / -44.0)
     - +10.2, +7.7
     - 1 clock gate; 59,296 synthesized cells
   * - r26 to r34
     - -128.5 / -140.3
     - -89.8 / -96.5
     - +0.1, +1.9
     - 586 synthesized cells more

The SRAM gates alone (r35) save 54.6 uW in ``idle`` at 1.064 GHz and 59.2 uW at 1.2 GHz, but ``measure`` rose by 30.5 and 37.2 uW, and setup at 833 ps fell to +6.3 ps: the layout around the seven new gates changed, and the recovery on the layout tool's extraction of release 1.3 kept more SLVT. The recovery's new order and the sign-off's extraction (r36) won that back. The small ends of the tree (r37) took 44.7 uW of clock power at 1.064 GHz, as planned, but left setup at +9.4 ps. The last step (r34) reads the constraints again on the routed parasitics, raises the recovery's floor to 11 ps and adds the FIFO's storage gate, which changes the netlist and so the whole layout. Against r37 its ``idle`` gains 29.4 uW of combinational power, most of it leakage that the higher floor keeps, and loses 16.1 uW of clock power, and setup comes to +10.2 ps; the storage gate itself saves nothing in these workloads, whose consumer is always ready.

Closing layout r34
------------------

r34 is built from ``019184f`` with ``make final`` in 16 minutes at 8 threads. Global routing ends with 8 tracks over the adjusted capacity on 8 gcell edges, all with free tracks, and detailed routing with no violation. The leakage recovery swapped 7,991 SLVT cells to RVT and 576 to LVT, and 10,156 LVT cells to RVT, keeping the flow's worst setup slack at 11.0 ps and its hold at 8.3 ps.

Sign-off at both grades (``signoff run --only size,placement,slack,clocks,electrical,power,ir``), each check passing:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.064 GHz
     - 1.2 GHz
   * - Setup at SS, ``func``
     - +116.0 ps
     - +10.2 ps
   * - Setup at SS, ``shift`` (200 MHz)
     - +2,187.2 ps
     - +2,187.2 ps
   * - Hold at FF, ``func`` and ``shift``
     - +7.7 ps
     - +7.7 ps
   * - IR drop at full load, VDD and VSS
     - 1.81% and 1.61%
     - 1.91% and 1.63%
   * - Power at full load, SRAMs included (estimate)
     - 46.6 mW
     - 48.0 mW
   * - Leakage in that power
     - 1.914 mW
     - 1.914 mW
   * - Clock latency and skew by the sign-off's clock check
     - 275.0 ps, 53.8 ps
     - same
   * - Synthesized cells
     - 59,296
     - same

The project's checks (``make signoff-checks``) give an insertion delay of 331.9 ps and a skew of 60.4 ps (312.6 and 39.5 ps on r26), SLVT at 5.1% of cells (6.0%), 99.5% of flops behind clock gates and 16 chains that shift. ``scripts/power_share.py`` reads ``idle`` at 10.2% (0.862 of 8.460 mW) and ``measure`` at 44.7% (3.780 of 8.460 mW) at 1.064 GHz, and 9.3% and 44.4% (0.884 and 4.200 of 9.470 mW) at 1.2 GHz.

Power, window and energy by workload, beside releases 1.3 and 1.2:

.. list-table::
   :header-rows: 1

   * - Workload
     - 1.2 (r20), 1.064 GHz
     - 1.3 (r26), 1.064 GHz
     - 1.3 (r26), 1.2 GHz
     - 1.4 (r34), 1.064 GHz
     - 1.4 (r34), 1.2 GHz
   * - ``idle``
     - 0.826 mW, 10,419 ns, 516.3 nJ
     - 0.955 mW, 10,419 ns, 517.6 nJ
     - 0.990 mW, 9,244 ns, 476.4 nJ
     - 0.8264 mW, 10,419 ns, 367.2 nJ
     - 0.8497 mW, 9,244 ns, 326.0 nJ
   * - ``measure``
     - 3.697 mW, 3,287 ns, 180.8 nJ
     - 3.866 mW, 3,287 ns, 181.4 nJ
     - 4.285 mW, 2,917 ns, 168.5 nJ
     - 3.777 mW, 3,287 ns, 132.7 nJ
     - 4.189 mW, 2,917 ns, 119.8 nJ
   * - ``full_load``
     - 8.674 mW, 30,464 ns, 1,869.3 nJ
     - 8.788 mW, 30,464 ns, 1,873.2 nJ
     - 9.837 mW, 27,029 ns, 1,753.1 nJ
     - 8.436 mW, 30,464 ns, 1,418.1 nJ
     - 9.445 mW, 27,029 ns, 1,298.2 nJ

The energy is the sign-off's ``workload_energy_nj``, SRAMs included, and falls more than the power because the SRAMs' Liberty power lost most of its clock power to the SRAM gates (5.1 mW at full load on r34 against 19.7 mW on r26). The targets at 1.2 GHz ask ``idle`` and ``measure`` to fall there by at least as much as at 1.064 GHz: ``idle`` falls by 140.3 against 128.5 uW and ``measure`` by 96.5 against 89.8 uW, so both are met. ``full_load`` falls at both grades, by 352 and 392 uW.

``idle`` by kind of cell at 1.064 GHz on r34 (``scripts/power_breakdown.py`` on the sign-off's per-instance power), in uW:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Leakage
     - Dynamic
   * - logic, SLVT
     - 2,706
     - 249.8
     - 0.0
   * - logic, LVT and RVT
     - 38,461
     - 101.8
     - 0.0
   * - logic rebuilt by the timing repair
     - 2,113 (411 SLVT)
     - 27.2
     - 0.0
   * - setup repair buffers and inverters
     - 3,607 (211 SLVT)
     - 29.8
     - 0.2
   * - flops
     - 15,064 (300 SLVT, 705 LVT)
     - 120.8
     - 7.4
   * - hold buffers, all RVT
     - 4,873
     - 9.9
     - 0.0
   * - clock buffers, all LVT
     - 1,334
     - 71.3
     - 172.4
   * - clock gates, all LVT
     - 741
     - 24.6
     - 7.5
   * - ``scan_en`` tree, spares and ties
     - 2,181
     - 3.8
     - 0.0

By ``scripts/cell_slack.tcl`` at 833 ps (setup at SS on the sign-off's SPEF; it reads the constraints before the parasitics, so its port paths read a few ps lower than the sign-off's and a few cells read below zero), 2,476 of the 2,706 SLVT logic cells, with 228.6 uW of their 249.8 uW, sit at 10 to 15 ps of slack at their output, just above the recovery's floor of 11 ps, and so do 158 of the 300 SLVT flops (30.4 of 56.2 uW) and 376 of the 411 SLVT cells that the repair rebuilt. These are the paths that keep them in SLVT. Of the 4,873 hold buffers, which serve the routed hold margin of 8 ps, 3,613 have 20 to 50 ps of hold slack at FF at their own output, because they sit early on their paths; together they leak 9.9 uW, 1.2% of ``idle``.

The clock buffers above the level-1 gates, 31 cells, draw 172.8 uW of it, against 269.7 uW in the 38 buffers of r26. The SLVT cells, 3,628 in all, leak 352 uW of the 639 uW of leakage. Eight gates are open in ``idle``: four synthesized gates of 16 registers each at all times, and the capture unit's gate with three below it once per sample (0.18% of the cycles); their branches draw under 1 uW.

What is left open
-----------------

- ``idle`` at 1.064 GHz reads 826.4 uW against release 1.2's 826.1 uW, 0.3 uW over. r30b and r37 read 812.9 uW, but at +9.4 ps of setup at 833 ps, and the margin of release 1.3 is kept. At 1.2 GHz ``idle`` falls by 140.3 uW, more than the 128.5 uW at 1.064 GHz, so that target is met.
- ``measure`` at 1.064 GHz reads 3,776.6 uW against 3,697 uW. The FFT is busy in 87% of its window, and its dynamic power and the SLVT cells of its 833 ps paths hold most of the rest. Retiming the FFT's adders and multipliers would change the cycle counts that the locked bench fixes.
- The ``measure`` share reads 44.7% against release 1.2's 42.7%, within the specification's 45%.

All three stand in ``signoff/pending``.

Hold at the capture SRAM data inputs
------------------------------------

``scripts/sram_hold.tcl`` times the 512 capture SRAM data inputs at FF in ``func`` on the final DEF with a given SPEF. On r26 the flow's SPEF came from the layout tool's own extraction, and the sign-off's from the open extractor. Since r28 the flow repairs hold after routing and recovers leakage on the open extractor's SPEF of the routed DEF, which writes the sign-off's file exactly (``flow/extract.tcl``), and ``build/flow/final.spef`` is that file. The ten worst pins of r34, in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Flow's SPEF
     - Sign-off's SPEF
     - Layout tool's extraction
   * - ``u_capture.g_ring[1].u_ring.u_ram/wd_in[7]``
     - 9.81
     - 9.81
     - 10.78
   * - ``u_capture.g_ring[2].u_ring.u_ram/wd_in[79]``
     - 11.26
     - 11.26
     - 12.17
   * - ``u_capture.g_ring[3].u_ring.u_ram/wd_in[80]``
     - 13.56
     - 13.56
     - 15.85
   * - ``u_capture.g_ring[1].u_ring.u_ram/wd_in[37]``
     - 13.64
     - 13.64
     - 14.84
   * - ``u_capture.g_ring[3].u_ring.u_ram/wd_in[79]``
     - 13.76
     - 13.76
     - 14.52
   * - ``u_capture.g_ring[2].u_ring.u_ram/wd_in[91]``
     - 14.23
     - 14.23
     - 15.37
   * - ``u_capture.g_ring[3].u_ring.u_ram/wd_in[84]``
     - 15.22
     - 15.22
     - 16.61
   * - ``u_capture.g_ring[2].u_ring.u_ram/wd_in[1]``
     - 16.81
     - 16.81
     - 18.21
   * - ``u_capture.g_ring[2].u_ring.u_ram/wd_in[25]``
     - 17.08
     - 17.08
     - 18.17
   * - ``u_capture.g_ring[2].u_ring.u_ram/wd_in[65]``
     - 17.16
     - 17.16
     - 17.57

Before, on r26 (``r22_speed_grade.rst``), flow's against sign-off's: ``wd_in[94]`` of ring 1 9.27 against 5.84, ``wd_in[74]`` of ring 1 8.60 against 6.26, ``wd_in[62]`` of ring 1 9.09 against 7.12, ``wd_in[93]`` of ring 1 10.07 against 7.27, ``wd_in[94]`` of ring 0 10.54 against 7.43.

The flow and the sign-off read the same slack, to 0.01 ps, at all 512 pins, within the 1 ps aimed at. The layout tool's own extraction of the same layout reads the 512 pins 1.9 ps higher on average and up to 7.8 ps apart, from the capacitance differences that ``scripts/spef_compare.py`` showed on r26. The worst pin is +9.81 ps, against +5.84 ps on r26, and the worst hold of the layout, +7.7 ps, is elsewhere.

The report FIFO while a word waits
----------------------------------

Review case R5-4 of release 1.3: the FIFO's clock gate opens on a valid word, so its clock runs while a word waits for ``rpt_ready``. A bench run that holds ``rpt_ready`` low with words waiting, measured on r30a over two windows of 846 ns (1059.615 to 1905.615 ns and 2844.675 to 3690.675 ns at 1.064 GHz), gives ``u_report`` 0.0577 mW with a word waiting (0.0392 mW of it in its clock) against 0.0158 mW with none; on r26 it was 0.1123 mW against 0.0094 mW. At 1.2 GHz: 0.0636 mW (0.0437 mW of clock) against 0.0163 mW, and 0.1255 mW against 0.0094 mW on r26. The storage gate takes away about 0.055 mW at 1.064 GHz and 0.062 mW at 1.2 GHz; the pointers and the head still need the clock, since ``rpt_ready`` comes too late for a gate's enable.

The same windows show a larger cost elsewhere: the block draws 0.482 mW more at 1.064 GHz (0.545 mW at 1.2 GHz) while a word waits, 0.429 mW (0.484 mW) of it in ``u_sched``, whose level-1 gate stays open while the report waits. This is listed as open in the README.

Release run
-----------

Release 1.4 is commit ``a748cd3``. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of it, beside a copy of the lock, in 177 minutes. It rebuilt the layout from the RTL to GDS, and the final DEF and netlist are byte for byte those of r34 (MD5 ``a7d2191c7298...`` and ``7989a0a019ba...``). Both grades sign off; the project's own checks pass (6 at 1.064 GHz, 2 at 1.2 GHz) and 16 of 16 figures of the README's table agree in each grade's column. Gate-level runs pass 24 of 24 items at each grade, DRC and LVS pass, and the faults check catches 3 of 3 at 1.064 GHz and 2 of 2 at 1.2 GHz. The worst paths, from ``build/signoff/*/report.json``::

  ncs      setup/func/SS   0.11722 ns  rpt_ready to u_report.head[53]$_DFFE_PP_/D
  ncs      hold/func/FF    0.007731 ns fe_data[26] to u_capture.sample_data[26]$_DFF_P_/D
  ncs      setup/shift/SS  2.1872 ns   scan_en to clockgate$_488/SE
  ncs_1g2  setup/func/SS   0.010221 ns rpt_ready to u_report.head[53]$_DFFE_PP_/D
  ncs_1g2  output_setup/func/SS 0.04975 ns u_report.count[1]$_DFF_P_/QN to rpt_valid
  ncs_1g2  hold/shift/FF   0.007731 ns fe_data[26] to u_capture.sample_data[26]$_DFF_P_/D

The DRC deck ran on 89 of the die's 442 windows, the sign-off's sample, and its 71,500 markers in 15 rules that stock blocks break too were not judged. The mutant check caught 28 of 30 over all modules and 18 of 20 in control logic at 1.064 GHz, and 28 of 30 and 17 of 20 at 1.2 GHz (``doc/checks.rst``). The last lines of ``make signoff``::

  make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 16 of 16 figures agree
  make signoff: SIGNOFF PASS ncs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 2 passed and 0 failed; compare_figures: 16 of 16 figures agree

``make views`` then ran on the same checkout and passed in 20 minutes. Its read-back at SS gives +116.0 ps in ``func``, +10.2 ps in ``func_1g2`` and +2,187.2 ps in ``shift``, with hold at +20.8 ps at SS.
