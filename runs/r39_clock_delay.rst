r39: delay cells on the clock trunk
===================================

Release 1.4.1 (r38) drew more power than release 1.4 (r34) in every workload, and most of the rise sat in the clock trunk above the level-1 gates, which runs in every cycle. r39 keeps the netlist and placement of r38 and changes only the clock tree and what follows it. Power here is the sign-off's power check of one workload, standard cells only, from ``make workload-reports``, and slack is the sign-off's slack check (setup at SS, hold at FF).

Cause
-----

The tree builder balances the trunk's branches with clock buffers. On r38 the deepest branch ended at the eight ungated synchronizer and reset flops of ``clk`` (``u_core_reset``, ``u_regs.u_request_sync``, ``u_regs.u_flag_ack_sync`` and ``u_regs.u_apb_flag_sync``, the last two new in 1.4.1), which must arrive as late as the registers behind two or three gate levels. The tree reached them through 14 buffers in three chains of single-fanout buffers, drawn from the routed r38 with the sign-off's parasitics (arrival at each output at SS, in ps):

::

  clkbuf_2_0__f_clk     BUFx16f  121.3  fanout 6
    clkbuf_3_1_0_clk    BUFx8    162.8  fanout 2
      clkbuf_4_1_0_clk  BUFx4    193.9  fanout 1
        clkbuf_5_0_0_clk BUFx4   220.0  fanout 1
          clkbuf_6_0_0_clk BUFx4 251.5  fanout 1
            clkbuf_7_0__f_clk BUFx4 281.9  fanout 1
              clkbuf_leaf_11_clk BUFx8 308.3  2 flops
      clkbuf_4_2_0_clk  BUFx4    196.0  fanout 1
        clkbuf_5_1_0_clk BUFx12f 214.1  fanout 1
          clkbuf_6_1_0_clk BUFx8 238.7  fanout 1
            clkbuf_7_1_0_clk BUFx8 264.8  fanout 2
              ... clkbuf_leaf_12_clk, clkbuf_leaf_13_clk  3 flops each

These 14 buffers drew 48.8 uW in ``idle`` at 1.064 GHz. The same pattern holds on ``pclk``, whose eight ungated synchronizer flops hung behind 7 buffers. Five more trunk buffers drove only one buffer, padding shallower gated branches (22.6 uW). A BUFx4 gives about 35 ps at SS for 0.86 fJ of internal energy a cycle, an HB4xp67 delay cell about 75 ps for 0.23 fJ (Liberty tables at SS, 40 ps input slew, 1.5 to 3 fF).

Fix
---

``flow/clock_delay.tcl`` runs after the tree is built, before timing repair (``41ac060``). It rebuilds each trunk branch that ends at registers alone as one BUFx4 at the registers' centroid behind delay cells placed from the branch point towards it, and each chain of padding buffers as delay cells. Each chain is sized until the mean arrival at its registers, or at the output of the buffer it feeds, is within 4 ps of what the tree gave it. Where no size comes that close the nearest is kept, and at the ungated registers a late arrival counts twice, since those registers must not raise the insertion delay. From ``build/flow/cts.log``::

  NCS clock delay: 8 registers of clk, 14 buffers (clkbuf_3_1_0_clk ... clkbuf_leaf_13_clk) gave way to delay cells {3 0} and a leaf buffer, arrival 325.6 ps against 335.9
  NCS clock delay: 8 registers of pclk, 7 buffers (clkbuf_1_0_0_pclk ... clkbuf_leaf_2_pclk) gave way to delay cells {2} and a leaf buffer, arrival 152.1 ps against 152.7
  NCS clock delay: clkbuf_3_0_0_clk gave way to delay cells {0} before clkbuf_4_0__f_clk, arrival 214.2 ps against 219.7
  NCS clock delay: clkbuf_3_2__f_clk gave way to delay cells {0} before clkbuf_leaf_6_clk, arrival 199.3 ps against 203.7
  NCS clock delay: clkbuf_3_3__f_clk gave way to delay cells {0} before clkbuf_leaf_7_clk, arrival 205.4 ps against 201.1
  NCS clock delay: clkbuf_3_4_0_clk clkbuf_4_3_0_clk clkbuf_5_2__f_clk gave way to delay cells {2} before clkbuf_leaf_10_clk, arrival 251.8 ps against 257.9
  NCS clock delay: clkbuf_2_1__f_clk gave way to delay cells {0} before clkbuf_leaf_5_clk, arrival 167.4 ps against 164.8

Sizes 0 to 3 are HB1xp67 to HB4xp67, and the arrivals are the flow's, on placement parasitics. After routing the eight ``clk`` synchronizer and reset flops sit at 299.4 to 300.3 ps, and the latest register of the block, an SSS lane flop behind three gates, at 343.2 ps (``scripts/clock_insertion.tcl``).

r39 was built by ``make final`` from the placed database of r38 (same netlist and placement). A second build of r39 from the committed scripts gave the same final DEF and netlist (MD5 ``ce3f5e595409...`` and ``0888f0e038ce...``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Setup at 940 / 833 ps (ps)
     - Hold at FF (ps)
     - Insertion, skew (ps)
     - Verdict
   * - r34
     - closing layout of release 1.4
     - +116.0 / +10.2
     - +7.7
     - 331.9, 60.4
     - the reference of the power figures
   * - r38
     - closing layout of release 1.4.1 (``runs/r38_fixes.rst``)
     - +115.1 / +11.1
     - +8.0
     - 342.3, 53.2
     - draws more than r34 in every workload
   * - r39
     - delay cells on the trunk (``41ac060``)
     - +112.6 / +11.0
     - +8.1
     - 343.2, 55.3
     - closing layout of release 1.4.2

Power
-----

Standard-cell power of each workload by the sign-off's power check (``make workload-reports``), in uW:

.. list-table::
   :header-rows: 1

   * - Workload
     - r34, 1.064 GHz
     - r38, 1.064 GHz
     - r39, 1.064 GHz
     - r34, 1.2 GHz
     - r38, 1.2 GHz
     - r39, 1.2 GHz
   * - ``idle``
     - 826.4
     - 846.0
     - 741.4
     - 849.7
     - 872.7
     - 760.4
   * - ``measure``
     - 3,776.6
     - 3,818.9
     - 3,692.9
     - 4,188.5
     - 4,236.2
     - 4,098.5
   * - ``full_load``
     - 8,436
     - 8,659
     - 8,521
     - 9,445
     - 9,695
     - 9,544

``idle`` and ``measure`` by kind of cell at 1.064 GHz (``scripts/power_breakdown.py`` on the sign-off's per-instance power), leakage and dynamic power in uW:

.. list-table::
   :header-rows: 1

   * - Part
     - r38 ``idle``
     - r39 ``idle``
     - r38 ``measure``
     - r39 ``measure``
   * - clock trunk above the level-1 gates
     - 44 cells: 1.0, 197.3
     - 26 cells: 0.5, 134.7
     - 44 cells: 1.0, 197.3
     - 26 cells: 0.5, 134.7
   * - logic, all flavors
     - 357.0, 0.1 (2,884 SLVT)
     - 320.2, 0.1 (2,526 SLVT)
     - 256.6, 964.5
     - 228.7, 948.4
   * - setup repair buffers and inverters
     - 23.4, 0.2
     - 19.8, 0.2
     - 18.2, 241.0
     - 15.8, 230.6
   * - flops
     - 118.2, 9.8
     - 117.6, 9.3
     - 128.0, 923.0
     - 127.5, 920.8
   * - all standard cells
     - 631.1, 214.9
     - 589.6, 151.9
     - 525.3, 3,293.6
     - 494.1, 3,198.8

The trunk saves 62.6 uW of dynamic power in every workload at 1.064 GHz, by design. Most of the rest is leakage: the timing repair after the tree, which starts from slightly different clock arrivals at the gates (up to 6 ps either way), left 358 fewer SLVT logic cells and 43 fewer SLVT repair buffers, and these two kinds leak 40.4 uW less in ``idle``. That part comes from the repair's path and was not sought, so a later layout may not keep it. ``full_load`` stays 85 uW over r34 at 1.064 GHz; the part of r38's rise that the trunk does not explain came with the netlist and placement of 1.4.1 and was not traced further.

The project's checks on r39 (``make signoff-checks``): SLVT 4.6% of cells (5.2% on r38), 99.5% of flops behind clock gates, 16 chains that shift, and ``scripts/power_share.py`` reads ``idle`` at 9.2% (0.782 of 8.540 mW) and ``measure`` at 43.2% (3.690 of 8.540 mW) at 1.064 GHz, and 8.4% and 42.9% (0.802 and 4.110 of 9.570 mW) at 1.2 GHz.

Margins
-------

From the sign-off's slack, clock, electrical and IR checks on r39 (``signoff run ... --only size,placement,slack,clocks,electrical,power,ir``)::

  ncs      setup/func/SS         0.11796 ns  u_pss.evaluation_count[3]$_DFFE_PP_/QN to u_pss.x_sample_i[15]$_DFF_P_/D
  ncs      output_setup/func/SS  0.11265 ns  u_sss.u_metric_path.read_done[0]$_DFF_P_/QN to scan_out[9]
  ncs_1g2  setup/func/SS         0.010957 ns u_pss.evaluation_count[3]$_DFFE_PP_/QN to u_pss.x_sample_i[15]$_DFF_P_/D
  ncs_1g2  output_setup/func/SS  0.048448 ns u_sss.u_metric_path.read_done[0]$_DFF_P_/QN to scan_out[9]
  clocks   slew/func/TT          34.191 ps (at most 60), u_sched.report_set[0]$_DFFE_PP_/CLK
  clocks   port_skew/func/FF/clk 0.018082 ns (at most 0.04165), u_core_reset.stage2$_DFF_P_/CLK at 0.1573, mean 0.1754
  ir       drop/VDD              1.5005 % (1.064 GHz), 1.5589 % (1.2 GHz)
  ir       drop/VSS              1.6298 % (1.064 GHz), 1.6479 % (1.2 GHz)

Setup at 833 ps keeps the +10 ps of release 1.3 (+11.0 ps), hold at FF is +8.1 ps, insertion 343.2 ps and skew 55.3 ps stay within 350 and 80 ps, and the electrical checks find no pin over its slew or capacitance limit at any corner.

The routed layout, drawn by ``flow/picture.tcl`` (``make route-picture``):

.. image:: r39_routed.png

Not measured again on r39: the FIFO with ``rpt_ready`` held low (r30a of release 1.4) and the hold table at the capture SRAM data inputs (``r27_power_recovery.rst``). The unit benches were not run again, since no RTL changed.

Release run
-----------

Release 1.4.2 is commit ``4d2db2d``. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of it, beside a copy of the lock, in 85 minutes. It rebuilt the layout from the RTL to GDS, and the final DEF and netlist are byte for byte those of r39 (MD5 ``ce3f5e595409...`` and ``0888f0e038ce...``). Both grades sign off; the project's own checks pass (6 at 1.064 GHz, 2 at 1.2 GHz) and 16 of 16 figures of the README's table agree in each grade's column. Gate-level runs pass 24 of 24 items at each grade, DRC and LVS pass, the crossings check passes, and the faults check catches 3 of 3 at each grade. The worst paths, from ``build/signoff/*/report.json``::

  ncs      setup/func/SS        0.11796 ns  u_pss.evaluation_count[3]$_DFFE_PP_/QN to u_pss.x_sample_i[15]$_DFF_P_/D
  ncs      output_setup/func/SS 0.11265 ns  u_sss.u_metric_path.read_done[0]$_DFF_P_/QN to scan_out[9]
  ncs      hold/func/FF         0.008068 ns u_fft.a0_q_copy[4]$_DFFE_PP_/QN to u_fft.b0_i_copy[10]$_DFFE_PP_/SI
  ncs      setup/shift/SS       2.1826 ns   scan_en to u_pss.u_evaluation_gate.u_icg/SE
  ncs_1g2  setup/func/SS        0.010957 ns u_pss.evaluation_count[3]$_DFFE_PP_/QN to u_pss.x_sample_i[15]$_DFF_P_/D
  ncs_1g2  output_setup/func/SS 0.048448 ns u_sss.u_metric_path.read_done[0]$_DFF_P_/QN to scan_out[9]

The DRC deck ran on 89 of the die's 442 windows, the sign-off's sample, and its 69,658 markers in 14 rules that stock blocks break too were not judged. The mutant check caught 28 of 30 over all modules and 17 of 20 in control logic at both grades, with survivors 1, 26, 96, 101 and 106 as on 1.4.1 (``doc/checks.rst``). The last lines of ``make signoff``::

  make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 16 of 16 figures agree
  make signoff: SIGNOFF PASS ncs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 2 passed and 0 failed; compare_figures: 16 of 16 figures agree

``make views`` then ran on the same checkout and passed in 7 minutes, with +112.6 ps in ``func``, +11.0 ps in ``func_1g2`` and +2,182.6 ps in ``shift`` at SS on read-back. On ``8512ccf`` it had stopped at the scan chain list, which did not trace a clock through delay cells (mended in ``b205bc5``).
