r22 to r26: closing the 1.2 GHz grade
======================================

Release 1.3 signs off one layout at two speed grades, 1.064 GHz (940 ps) and 1.2 GHz (833 ps). The layout closes at 833 ps. Five runs decided it.

r22: the RTL of 1.2 at 833 ps
-----------------------------

r22 is the RTL and flow of release 1.2 (``283fdd3``) with the functional constraints at 833 ps. Synthesis gave 60,099 cells and 15,064 registers. The sign-off's slack check at 833 ps failed::

  FAIL  slack        35 of 36 items passed, 280 s
        fail setup/func/SS: -0.027036 ns (at least 0), rpt_ready to u_report.count[3]$_DFF_P_/D;
        1208 of 31899 endpoints miss, by 15.64 ns in all

The failing endpoints lie in every unit between -27 ps and 0, and the plan's section "Speed grade of 1.2 GHz" gives them by unit and cause. Such a band points at the repair, not at one path. The layout times ``scan_en`` free with the scan ports' input delay of 40% of the period, and at 833 ps its tree to the clock gates' test enables failed by far more than any real path. The repair after the clock tree spent itself there::

  Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol | Worst
     0 |       0 |       0 |        0 | ... | -439.429 |   -22277.5 |  540 | u_capture.u_read_data_gate.u_icg/SE
 final |    4578 |   24642 |     3583 | ... | -104.425 |   -16359.2 |  396 | u_apb_reset.stage1$_DFF_P_/SE
  [WARNING RSZ-0062] Unable to repair all setup violations.

The real paths were then repaired at global route to +2.5 ps on estimated wires, and detailed routing read them 25 to 30 ps lower.

r23: scan_en held to one core period, report FIFO
-------------------------------------------------

``scan_en`` changes only in shift, where the shift mode gives its paths 3 ns at 200 MHz, and the functional sign-off mode holds it at 0. The layout now times it from the mean clock arrival with no input delay (``flow/scan_enable.tcl``). The report FIFO prepares both next values of every register that ``rpt_ready`` steers. The repair after the tree now starts at -187.9 ps on 37 endpoints and ends with one at -3.1 ps after resizing 2 cells, and the flow's final report reads +8.0 ps. Sign-off at 833 ps::

  PASS  slack        36 of 36 items passed, 284 s
  figures: period_ns=0.833 setup_slack_ns=0.010336 hold_slack_ns=0.005838

At 940 ps the same layout reads +108.6 ps. The power shares at 1.064 GHz, however, moved: ``measure`` 45.1% (4.100 of 9.100 mW) against 45%, ``idle`` 12.5%. By ``report_power`` of the share script, against r20 rebuilt from ``9eeedca``:

.. list-table::
   :header-rows: 1

   * - ``idle``, mW
     - r20
     - r23
     - r26
   * - sequential, leakage
     - 0.172
     - 0.296
     - 0.169
   * - combinational, leakage
     - 0.330
     - 0.461
     - 0.448
   * - clock, total
     - 0.353
     - 0.369
     - 0.369

Closing at 833 ps made 873 scan flops SLVT (366 on r20), at 150 to 390 nW each at SS, and the leakage recovery after routing skipped every flop, since it took any cell with a pin on a clock net for a clock cell.

r24 and r26: leakage recovery
-----------------------------

r24 repeated the final stage of r23 with a second pass that gives an SLVT cell its LVT twin where the RVT twin does not fit. Only 591 of 4,230 took it, and ``measure`` read 44.9%. r26 repeats it with flops in both passes and a check of hold after each batch, against the routed hold margin of 8 ps::

  NCS leakage: 18759 of 26247 cells took their RVT twin, 7488 kept their flavor; worst setup slack 8.0 ps from 8.0 ps, hold 8.1 ps from 8.1 ps
  NCS leakage: 734 of 5013 cells took their LVT twin, 4279 kept their flavor; worst setup slack 8.0 ps from 8.0 ps, hold 8.1 ps from 8.1 ps

400 SLVT flops remain. ``measure`` reads 44.0% at 1.064 GHz (3.910 of 8.890 mW) and ``idle`` 11.2%. r26 is the closing layout of release 1.3.

r25: the FIFO change alone
--------------------------

r25 is r24 with the FIFO of release 1.2, an A/B run for the FIFO change (review case R5-1). Its sign-off at 833 ps reads +8.9 ps, worst at ``rpt_ready`` into ``u_report.count[3]``, and the four worst endpoints of the layout are ``rpt_ready`` paths. On r23 that group is at +11.2 ps and the layout's worst is elsewhere, so the change gains 2.3 ps and is kept.

Closing layout r26
------------------

r26 is r23 from the final stage with the leakage recovery of ``8637ac5``, so its placement, tree and routing are those of r23. The sign-off's slack, electrical, clock, power and IR checks pass at both grades (``signoff run --only ...`` with ``-D layout=build/flow_r26``), and so do the project's own checks at each grade:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.064 GHz
     - 1.2 GHz
   * - setup at SS (``func``, ``shift``)
     - +98.7 ps, +2,189.9 ps
     - +10.1 ps, +2,189.9 ps
   * - hold at FF, both modes
     - +5.8 ps
     - +5.8 ps
   * - static IR, VDD and VSS
     - 2.06%, 1.66%
     - 2.18%, 1.76%
   * - power at full load (sign-off, estimate)
     - 61.5 mW
     - 64.9 mW
   * - ``measure`` and ``idle`` shares
     - 44.0%, 11.2%
     - 43.6%, 10.3%
   * - insertion, skew
     - 312.6 ps, 39.5 ps
     - 312.6 ps, 39.5 ps

SLVT cells are 6.0% of the final netlist, 99.5% of the flops sit behind clock gates, and all 16 scan chains shift a pattern through. The worst setup path at 833 ps runs from the front-end input ``fe_valid``, whose budget counts from the registers' mean clock arrival::

  Startpoint: fe_valid (input port clocked by clk)
  Endpoint: u_capture.cap_done$_DFF_P_
    0.2893 ^ u_pss.u_product_ac.product[18]$_DFF_P_/CLK (reference pin)
    0.4200    0.7093 v input external delay
    1.0086   data arrival time
    1.0187   data required time
    0.0101   slack (MET)

The next are the ``rpt_ready`` paths into the FIFO's head register at +10.3 ps. The worst hold path is the capture SRAM data input ``wd_in[94]`` of ring 1 at +5.8 ps.

Hold at the SRAM data inputs
----------------------------

``scripts/sram_hold.tcl`` times the 512 capture SRAM data inputs at FF in ``func`` on the final DEF, once with the flow's SPEF and once with the sign-off's. On r26:

.. list-table::
   :header-rows: 1

   * - Pin
     - Flow's SPEF (ps)
     - Sign-off's SPEF (ps)
   * - ``u_capture.g_ring[1].u_ring.u_ram/wd_in[94]``
     - 9.27
     - 5.84
   * - ``u_capture.g_ring[1].u_ring.u_ram/wd_in[74]``
     - 8.60
     - 6.26
   * - ``u_capture.g_ring[1].u_ring.u_ram/wd_in[62]``
     - 9.09
     - 7.12
   * - ``u_capture.g_ring[1].u_ring.u_ram/wd_in[93]``
     - 10.07
     - 7.27
   * - ``u_capture.g_ring[0].u_ring.u_ram/wd_in[94]``
     - 10.54
     - 7.43

With the sign-off's SPEF the script reads the sign-off's own hold slack, +5.84 ps at ``wd_in[94]`` of ring 1, so the two agree on the timer and differ in the extraction. The flow reads the 512 pins 0.1 to 5.9 ps better, 2.9 ps on average, and 3.4 ps at the worst pin, against 0.9 to 2.3 ps at the ten worst pins of r20. The flow's worst pin reads 8.60 ps, just above its routed hold margin of 8 ps, so its repair saw nothing to do there. Every hold check passes at sign-off, and the gap stays open as listed: closing it needs the flow to repair hold on the sign-off's extraction, or a margin of about 6 ps more at these pins.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of the release commit ``5e4b5fe``, beside a copy of the lock, in 127 minutes. ``make views`` then ran on the same checkout in 9 minutes. The flow rebuilt r26 byte for byte: the final DEF has MD5 ``297852bef22f5eaae7ece866f62984b4`` and the final netlist ``e2e4040f17d259a4930b09005eb6ec93``, as on r26. Both configurations passed every check. From ``build/signoff/run_ncs.log``::

  PASS  lvs          7 of 7 items passed, 231 s
  PASS  drc          3 of 3 items passed, 4144 s
  PASS  mutants      2 of 2 items passed, 5223 s
  PASS  gatesim      24 of 24 items passed, 7057 s
  PASS  faults       3 of 3 items passed, 84 s
  SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

From ``build/signoff/run_ncs_1g2.log``::

  PASS  lvs          7 of 7 items passed, 292 s
  PASS  drc          3 of 3 items passed, 4319 s
  PASS  mutants      2 of 2 items passed, 5434 s
  PASS  gatesim      24 of 24 items passed, 6653 s
  PASS  faults       2 of 2 items passed, 78 s
  SIGNOFF PASS ncs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The last lines of ``make signoff``::

  make signoff: SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 6 passed and 0 failed; compare_figures: 15 of 15 figures agree
  make signoff: SIGNOFF PASS ncs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record; own checks 2 passed and 0 failed; compare_figures: 15 of 15 figures agree

By the mutant check's own table (``mutants/mutants.csv`` of each run), it caught 29 of 30 over all modules and 18 of 20 in control logic at 1.064 GHz, and 29 of 30 and 17 of 20 at 1.2 GHz. The fault ``context_request_twice`` is planted at 1.064 GHz only.

The mutant survivors at 1.064 GHz are draws 1, 96 and 106. At 1.2 GHz draw 101 (``!ctx_ack`` stuck at 1 in ``rtl/ncs_sched_context.sv``) also survives, because the ``core_reset`` case catches it only at 1.064 GHz (``doc/checks.rst``). The DRC deck ran on 89 of the die's 442 windows, the sign-off's sample, and its 70,458 markers in 15 rules that stock blocks break too were not judged.

``make views`` read back ``func`` at +98.7 ps, ``func_1g2`` at +10.1 ps and ``shift`` at +2,189.9 ps setup slack at SS, and the 57 spare flops are the only unclocked registers. ``runs/signoff.csv`` holds the recorded figures of both grades.
