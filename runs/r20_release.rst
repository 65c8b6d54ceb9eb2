r20: closing layout of release 1.2
==================================

r20 is built from ``9eeedca``: the PSS lag record of 1.2 (which adds no flop), the spare cell groups, and the scan stitch that keeps every core chain under 1,000 flops. Two runs before it decided something.

- r19 (``cc259f5`` with the spares) routed with +10.0 ps of setup in the flow's view, but three core chains held 1,000 flops. The 14,974 core flops fit 15 chains of 999, yet each chain takes its end flop, one known from reset, from wherever it lies, and a chain that kept its own end and took a neighbour's grew by one. The stitch now moves such an excess flop to the next chain along the serpentine, and back from the last one. r20 stitched chains of 997 to 999 flops.
- r21 repeated r20 from routing with the platform's via resistances set on the cut layers before each of the flow's extractions, to close the gap below. It came out byte for byte the same, SPEFs included, because the layout tool's extraction takes vias from its rules and not from the cut layers. The change was dropped.

Hold at the SRAM data inputs
----------------------------

The flow repairs hold on its own extraction of the routed wires to a margin of 8 ps, and on that extraction every hold endpoint of r20 has at least 8.36 ps. The sign-off extracts the same layout with another extractor and reads the capture SRAM data inputs worse. With one timer script (``func``, FF, the final DEF) and each SPEF in turn, the ten worst data inputs read:

.. list-table::
   :header-rows: 1

   * - Pin
     - Flow's SPEF (ps)
     - Sign-off's SPEF (ps)
   * - ``u_capture.g_ring[0].u_ring.u_ram/wd_in[119]``
     - 10.77
     - 8.45
   * - ``u_capture.g_ring[2].u_ring.u_ram/wd_in[56]``
     - 11.74
     - 10.26
   * - ``u_capture.g_ring[2].u_ring.u_ram/wd_in[71]``
     - 12.19
     - 10.69
   * - ``u_capture.g_ring[0].u_ring.u_ram/wd_in[23]``
     - 11.81
     - 10.72
   * - ``u_capture.g_ring[1].u_ring.u_ram/wd_in[23]``
     - 11.69
     - 10.79

The flow reads these pins 0.9 to 2.3 ps better, so the release's aim of agreement within about 1 ps is missed at the worst pin, although every hold check passes. The two SPEFs differ over the whole block: the flow's holds 72.9 pF with 16.0 pF of couplings, the sign-off's 66.2 pF with 28.5 pF. Release 1.1 had closed a larger gap (16.9 ps on average, ``r14_fft_energy.rst``) by repairing on extracted wires at all. Closing the rest would need the flow to repair on the sign-off's extractor, which is not yet tried.

Worst paths
-----------

Sign-off's slack check on r20 (``signoff run --only slack,electrical,clocks,size,power,ir,structure,parasitics``), shortened. Times in ns.

``func``, setup at SS, +12.0 ps, from the report stream's ready input, whose budget counts from the registers' mean clock arrival::

  Startpoint: rpt_ready (input port clocked by clk)
  Endpoint: u_report.head[31]$_DFFE_PP_
    0.2973 ^ u_pss.line[11][10]$_DFF_P_/CLK (reference pin)
    0.4200    0.7173 ^ input external delay
    1.1119 ^ u_report.head[31]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
    1.1238   data required time
    0.0120   slack (MET)

``func`` and ``shift``, hold at FF, +7.8 ps, an APB write data input into the bridge::

  Startpoint: apb_pwdata[13] (input port clocked by pclk)
  Endpoint: u_apb.bridge_wdata[13]$_DFFE_PP_
    0.0914 ^ u_apb.bridge_wdata[13]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)
    0.0080 clock uncertainty, -0.0038 library hold time
    0.0078   slack (MET)

``shift``, setup at SS, +2,448.9 ps, ``scan_en`` into a clock gate's test enable::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: clockgate$_171 (rising clock gating-check end-point clocked by clk)
    5.1193   data required time
    2.4489   slack (MET)

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of the release commit ``b049495`` and took 128 minutes: the rebuild to GDS, whose final DEF and netlist equal those of r20 byte for byte, then the whole sign-off (about 118 minutes) beside the project's own checks. Excerpt of its log::

  PASS  slack        36 of 36 items passed, 424 s
  PASS  bench        16 of 16 items passed, 481 s
  PASS  lvs          7 of 7 items passed, 481 s
  PASS  power        4 of 4 items passed, 1622 s
  PASS  ir           2 of 2 items passed, 2127 s
  PASS  drc          3 of 3 items passed, 4068 s
  PASS  mutants      2 of 2 items passed, 5235 s
  PASS  gatesim      24 of 24 items passed, 6868 s
  PASS  faults       3 of 3 items passed, 188 s
  SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  FIGURE clock_insertion_ps 317.7
  FIGURE clock_skew_ps 40.8
  FIGURE measure_power_pct 42.7
  FIGURE idle_power_pct 9.8
  compare_figures: 15 of 15 figures agree

The three faults (``sram_enable_idle``, ``derotation_always_on``, ``context_request_twice``) were each caught by the bench. The mutant check caught 28 of 30 drawn over all modules and 18 of 20 in control logic. Mutants 22 and 25 were set aside by the sign-off's rule for a RAM's idle pins and redrawn, and four survived, as ``doc/checks.rst`` lists. The bench runs took 130 s together in that run, against the aim of 40 s.

``make views`` of the release commit stops at the read-back of the constraints, because the 57 spare flops are unclocked registers. ``03a178b`` lets the check accept a list that holds only spare flops, and the views of r20 in the integration notes come from that commit.
