r38: four defects mended on one layout
======================================

Release 1.4.1 mends three RTL defects and one power-grid defect of release 1.4 and lays the block out once more. The RTL changes are the scheduler's range check, the reserved bits of ``COMMAND`` and a reset flag from the APB side into the core domain. The grid change puts the second M5 and M6 strap set over the placed lane array. Each RTL defect has a unit bench test that fails on the RTL of 1.4 and passes now. Power here is the sign-off's power check of one workload, standard cells only, from ``make workload-reports``, and slack is the sign-off's slack check (setup at SS, hold at FF).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Setup at 833 ps (ps)
     - Hold at FF (ps)
     - Insertion, skew (ps)
     - Verdict
   * - r34
     - closing layout of release 1.4
     - +10.2
     - +7.7
     - 331.9, 60.4
     - the reference
   * - r38a
     - RTL of 1.4.1 (``812afe3``), lane straps from the placed lanes (``bb42f48``), ``scan_en`` clock inverters taken out at stitching (``8a80c01``)
     - +11.0
     - +8.1
     - 354.1, 66.1
     - rejected: insertion over the limit of 350 ps
   * - r38
     - only trunk buffers take BUFx4 at the small ends of the tree (``0050ab2``)
     - +11.1
     - +8.0
     - 342.3, 53.2
     - closing layout of release 1.4.1

The new netlist moved global placement, and its timing-driven buffering put an INV and a CKINVDCx16 on ``scan_en``. The stitching script follows buffers and inverters back to the port before it builds its own tree, but knew only BUF, HB and INV cells, so it stopped with ``scan_en reaches rebuffer3519 A inverted``. CKINV cells now count as inverters.

r38a read 354.1 ps of insertion at SS (``scripts/clock_insertion.tcl``), at the FFT's ``a0`` registers. Their clock passes three gates, and two of the buffers on the way were BUFx4 from the small-end swap of release 1.4, 48.2 and 42.8 ps late at SS:

::

  clk (in)                                 9.8    9.8
  clkbuf_0_clk/Y (BUFx24)                 42.9   52.6
  clkbuf_leaf_0_clk/Y (BUFx4)             48.2  100.9
  u_fft.u_unit_gate.u_icg/GCLK            28.2  129.1
  clkbuf_0__016142_/Y (BUFx24)            29.6  158.7
  u_fft.u_datapath_gate.u_icg/GCLK        29.2  187.8
  clkbuf_0__016145_/Y (BUFx24)            32.6  220.4
  clkbuf_leaf_0__016145_/Y (BUFx4)        42.8  263.2
  clockgate$_485/GCLK (ICGx2)             24.4  287.7
  clkbuf_0__016664_/Y (BUFx24)            30.0  317.7
  clkbuf_leaf_2__016664_/Y (BUFx8)        34.7  352.5
  u_fft.a0_i[6]$_DFFE_PP_/CLK              1.6  354.1

The swap was meant for the trunk, which runs in every cycle, but it took every buffer that drives four clock pins or fewer, 28 on r38a, 19 of them below a gate. A BUFx4 below a gate saves power only while the gate is open, and one that drives the next gate delays every register under it. r38 keeps the swap to the 9 trunk buffers: insertion 342.3 ps and skew 53.2 ps.

Lane array straps
-----------------

The flow now builds the floorplan's grid without the second strap set, and after global placement builds the grid again with the set over the box of the placed cells of ``u_sss.g_group*.u_lane``, from the first strap position at or beyond each side. A rebuild of the grid on the floorplan and on the placed database gave equal special nets, so the placed cells do not change the grid's shapes. The layout check (``scripts/check_layout.py``, check ``lanes``, in CI) requires the lane cells to lie within half a strap pitch of the set and the set to end within a pitch of them. r34 was rebuilt from ``70ae1a2`` through placement to compare:

.. list-table::
   :header-rows: 1

   * - Layout
     - Lane cells, x and y in um of the core
     - Second set, M5 in x and M6 in y
     - Lane cells under both
     - Check ``lanes``
   * - r34
     - 89.8 to 156.8, 86.1 to 152.8
     - 40.8 to 122.0, 132.8 to 198.0
     - 544 of 2,448 (22%)
     - fails
   * - r38
     - 119.4 to 165.8, 15.1 to 126.9
     - 116.4 to 165.2, 14.0 to 127.8
     - 2,448 of 2,448
     - passes

The static IR drop at full load fell on VDD and stayed on VSS. The worst nodes now sit at the SSS metric SRAMs and the FFT work memory, not among the lanes.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD, 1.064 GHz
     - VSS, 1.064 GHz
     - VDD, 1.2 GHz
     - VSS, 1.2 GHz
   * - r34
     - 1.81%
     - 1.61%
     - 1.91%
     - 1.63%
   * - r38
     - 1.50%
     - 1.63%
     - 1.56%
     - 1.65%

Closing layout r38
------------------

r38 is built from ``0050ab2`` with ``make final`` at 8 threads. Global routing ends with 5 tracks over the adjusted capacity on 5 gcell edges, with no edge short of tracks, and detailed routing with no violation. The leakage recovery swapped 8,768 SLVT cells to RVT and 606 to LVT, and 11,186 LVT cells to RVT, keeping the flow's worst setup slack at 11.0 ps (18.7 ps before it) and its hold at 8.1 ps.

Sign-off at both grades (``signoff run --only size,placement,slack,clocks,electrical,power,ir``), each check passing:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.064 GHz
     - 1.2 GHz
   * - Setup at SS, ``func``
     - +115.1 ps
     - +11.1 ps
   * - Setup at SS, ``shift`` (200 MHz)
     - +2,187.6 ps
     - +2,187.6 ps
   * - Hold at FF, ``func`` and ``shift``
     - +8.0 ps
     - +8.0 ps
   * - IR drop at full load, VSS and VDD
     - 1.63% and 1.50%
     - 1.65% and 1.56%
   * - Power at full load, SRAMs included (estimate)
     - 46.8 mW
     - 48.3 mW
   * - Leakage in that power
     - 1.915 mW
     - 1.915 mW
   * - Clock latency and skew by the sign-off's clock check
     - 291.7 ps, 46.9 ps
     - same
   * - Synthesized cells
     - 60,057
     - same

The project's checks (``make signoff-checks``) give an insertion delay of 342.3 ps and a skew of 53.2 ps, SLVT at 5.2% of cells, 99.5% of flops behind clock gates and 16 chains that shift. ``scripts/power_share.py`` reads ``idle`` at 10.2% (0.889 of 8.680 mW) and ``measure`` at 44.1% (3.830 of 8.680 mW) at 1.064 GHz, and 9.4% and 43.6% (0.915 and 4.240 of 9.720 mW) at 1.2 GHz.

Power, window and energy by workload (``make workload-reports``), beside release 1.4:

.. list-table::
   :header-rows: 1

   * - Workload
     - r34, 1.064 GHz
     - r34, 1.2 GHz
     - r38, 1.064 GHz
     - r38, 1.2 GHz
   * - ``idle``
     - 826.4 uW, 367.2 nJ
     - 849.7 uW, 326.0 nJ
     - 846.0 uW, 367.4 nJ
     - 872.7 uW, 326.2 nJ
   * - ``measure``
     - 3,776.6 uW, 132.7 nJ
     - 4,188.5 uW, 119.8 nJ
     - 3,818.9 uW, 132.9 nJ
     - 4,236.2 uW, 119.9 nJ
   * - ``full_load``
     - 8,436 uW, 1,418.1 nJ
     - 9,445 uW, 1,298.2 nJ
     - 8,659 uW, 1,424.7 nJ
     - 9,695 uW, 1,304.7 nJ

``idle`` by kind of cell at 1.064 GHz on r38 (``scripts/power_breakdown.py`` on the sign-off's per-instance power), in uW, against r34 (``r27_power_recovery.rst``):

.. list-table::
   :header-rows: 1

   * - Part
     - r34 leakage, dynamic
     - r38 leakage, dynamic
   * - logic, all flavors
     - 351.6, 0.0 (2,706 SLVT cells)
     - 357.0, 0.1 (2,884 SLVT cells)
   * - flops
     - 120.8, 7.4
     - 118.2, 9.8
   * - clock buffers
     - 71.3, 172.4
     - 73.2, 197.5
   * - clock gates
     - 24.6, 7.5
     - 24.6, 7.3

The clock trunk above the level-1 gates has 44 buffers drawing 197.3 uW in ``idle`` (31 and 172.8 uW on r34). The tree builder balances the trunk's branches, and on r38 the deepest one ends at the eight ungated synchronizer and reset flops near the register file, two of them new (``apb_reset_flag`` into the core domain), behind chains of single-fanout buffers that make up the latency of the other branches. We made no change against it, since this release mends defects only, and the three power targets stay in ``signoff/pending`` with the figures of r38.

Tests of the defects
--------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Test
     - RTL of 1.4
     - RTL of 1.4.1
   * - range check summed in 7 bits
     - ``tests/unit/sched``: every detection and measurement command with a count of 0 or a range past context 63 (12,224), and first 63 with count 65 on a found context 63
     - 4,033 of 12,225 commands differ (code 2 for each of the 2,016 wrapping pairs at each op, and a job on context 63)
     - all pass
   * - ``COMMAND`` bits 7:3 kept
     - ``tests/unit/apb``: write all ones and 0x000000F8, read back and check ``cmd_word``
     - 4 checks fail at every seed
     - pass, 8 seeds
   * - old answer after an APB reset with ``clk`` stopped
     - ``tests/unit/apb``: ``clk`` stopped at swept points around the end of an ``ID`` read (write and read after the reset, 24 steps each) and inside a ``CFG_DETECT`` write (20 steps), then an APB reset and a new transfer
     - 57 to 59 checks fail at every seed (the new transfer ends while ``clk`` is stopped, with the ``ID`` data or 0)
     - pass, 8 seeds
   * - lane straps off the lanes
     - ``tests/layout/run.py``: ``lanes`` passes a case with the lanes under the set and fails a lane cell off it and a set far past the lanes
     - r34 fails the check (above)
     - r38 passes

The first register read after an APB reset tail now has 8 wait states with ``clk`` at 940 ps and ``pclk`` at 10 ns, against 4 before, while the bridge completes the reset flag handshake.

The locked bench passes at both grades. Its ``core_reset`` case caught the fault ``context_request_twice`` and mutant 101 at 1.064 GHz through an APB reset that met a second context acknowledge, and the handshake takes that meeting away: with the fault planted no bench item failed (``signoff run --only faults`` on r38a). The fault now names the scheduler's unit bench, which checks that each context request gets exactly one acknowledge while it is high, and is caught at both grades (3 of 3 each). The bench's mutant check at 1.064 GHz catches 28 of 30 and 17 of 20, with draw 101 a survivor at this grade as well (``doc/checks.rst``).

The routed layout, drawn by ``flow/picture.tcl`` (``make route-picture``):

.. image:: r38_routed.png

Release run
-----------

Release 1.4.1 is commit ``d47ca4c``. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of it, beside a copy of the lock, in 146 minutes. It rebuilt the layout from the RTL to GDS, and the final DEF and netlist are byte for byte those of r38 (MD5 ``aafc0f683c1e...`` and ``4c51efbd4285...``). Both grades sign off; the project's own checks pass (6 at 1.064 GHz, 2 at 1.2 GHz) and 16 of 16 figures of the README's table agree in each grade's column. Gate-level runs pass 24 of 24 items at each grade, DRC and LVS pass, and the faults check catches 3 of 3 at each grade. The worst paths, from ``build/signoff/*/report.json``::

  ncs      setup/func/SS        0.11807 ns  u_fft.u_lane0.buffer_s[1][0]$_DFFE_PP_/QN to u_fft.u_lane0.rotated_diff_i[1][16]$_DFFE_PP_/D
  ncs      output_setup/func/SS 0.11514 ns  u_sss.u_metric_path.bank_write[1]$_DFF_P_/QN to scan_out[11]
  ncs      hold/func/FF         0.008 ns    apb_pwdata[12] to u_apb.bridge_wdata[12]$_DFFE_PP_/D
  ncs      setup/shift/SS       2.1876 ns   scan_en to u_fft.u_unit_gate.u_icg/SE
  ncs_1g2  setup/func/SS        0.011067 ns u_fft.u_lane0.buffer_s[1][0]$_DFFE_PP_/QN to u_fft.u_lane0.rotated_diff_i[1][16]$_DFFE_PP_/D
  ncs_1g2  output_setup/func/SS 0.050422 ns u_report.count[2]$_DFF_P_/QN to rpt_valid
  ncs_1g2  hold/shift/FF        0.008 ns    apb_pwdata[12] to u_apb.bridge_wdata[12]$_DFFE_PP_/D

The DRC deck ran on 89 of the die's 442 windows, the sign-off's sample, and its 69,593 markers in 15 rules that stock blocks break too were not judged. The mutant check caught 28 of 30 over all modules and 17 of 20 in control logic at both grades, with survivors 1, 26, 96, 101 and 106 (``doc/checks.rst``). The last lines of ``make signoff``::

  make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 16 of 16 figures agree
  make signoff: SIGNOFF PASS ncs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 2 passed and 0 failed; compare_figures: 16 of 16 figures agree

``make views`` then ran on the same checkout and passed in 19 minutes. Its read-back at SS gives +115.1 ps in ``func``, +11.1 ps in ``func_1g2`` and +2,187.6 ps in ``shift``, with hold at +24.5 ps at SS.

Not run again on r38: the FIFO measurement with ``rpt_ready`` held low (r30a of release 1.4), and the hold table at the capture SRAM data inputs (``r27_power_recovery.rst``). CI (``.ci/run`` with an empty HOME) passed on ``d47ca4c`` in 25 minutes.
