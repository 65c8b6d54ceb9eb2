r18: closing layout of release 1.1
==================================

r18 is built from ``b502dc7``: the FFT's lanes with one input buffer and a
register of first-level sums, the multiplier bypass at W^0, the gates by
stage, the CRS, scheduler and capture gating, and hold repaired again on the
extracted wires after detailed routing (``runs/r14_fft_energy.rst``). The
release run rebuilt it from a clean checkout of the release commit and ran
the whole sign-off with ``--record`` beside the project's own checks
(``make signoff SIGNOFF_FLAGS=--record``).

The release run took 126 minutes from the checkout: the rebuild to GDS, whose
final DEF and netlist equal those of r18 byte for byte, then the whole
sign-off (113 minutes) beside the project's own checks. Excerpt of its log::

  PASS  slack        36 of 36 items passed, 575 s
  PASS  lvs          7 of 7 items passed, 729 s
  PASS  bench        15 of 15 items passed, 778 s
  PASS  power        4 of 4 items passed, 2396 s
  PASS  ir           2 of 2 items passed, 3748 s
  PASS  drc          3 of 3 items passed, 4269 s
  PASS  mutants      2 of 2 items passed, 5255 s
  PASS  gatesim      22 of 22 items passed, 6761 s
  PASS  faults       1 of 1 items passed, 68 s
  SIGNOFF PASS ncs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  FIGURE clock_insertion_ps 319.3
  FIGURE clock_skew_ps 37.1
  FIGURE measure_power_pct 42.9
  FIGURE idle_power_pct 9.8
  compare_figures: 15 of 15 figures agree

The fault ``sram_enable_idle`` was caught by the bench runs, so the faults
check, not applicable in 1.0, now passes. Seven mutants survive within the
bars (26 of 30 and 17 of 20 caught), as listed in ``doc/checks.rst``.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each mode, as the
sign-off's timer printed them (``timing/MODE/CORNER/*.rpt``), shortened to the
clock pins, the data path's last cells and the check. Times in ns.

``func``, setup at SS, +12.4 ps, inside the SSS metric path::

  Startpoint: u_sss.u_metric_path.magnitude_q[8]$_DFF_P_
  Endpoint: u_sss.u_metric_path.cross_q[11]$_DFF_P_
    0.3057 ^ u_sss.u_metric_path.magnitude_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3694 ^ u_sss.u_metric_path.magnitude_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.5258 ^ rebuffer3889/Y (BUFx2_ASAP7_75t_R)
    (a carry chain of 13 FAx1 cells)
    1.1560 ^ u_sss.u_metric_path.cross_q[11]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
    1.2028 ^ clkbuf_leaf_7__016071_/Y (BUFx4_ASAP7_75t_L), capture clock
    0.0124   slack (MET)

``func``, hold at FF, +7.1 ps, into a capture SRAM's data input::

  Startpoint: u_capture.pack[36]$_DFF_P_
  Endpoint: u_capture.g_ring[3].u_ring.u_ram
    0.1552 ^ u_capture.pack[36]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    0.2090 ^ u_capture.pack[36]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
    0.2258 v rebuffer4152/Y (INVx5_ASAP7_75t_R)
    0.2414 v u_capture.g_ring[3].u_ring.u_ram/wd_in[36] (fakeram_256x128)
    0.1797 ^ u_capture.g_ring[3].u_ring.u_ram/clk (fakeram_256x128)
    0.0080 clock uncertainty, -0.0035 reconvergence pessimism, 0.0500 library hold time
    0.0071   slack (MET)

``shift``, setup at SS, +2,448 ps, ``scan_en`` into the APB bridge::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_apb.bridge_addr[10]$_DFFE_PP_ (clocked by pclk)
    2.3268 v scan_en_root_0_buffer/Y (BUFx12f_ASAP7_75t_SL)
    2.5143 v u_apb.bridge_addr[10]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_R)
    4.9625 data required time (5 ns shift period, library setup time 0.0375)
    2.4482   slack (MET)

``shift``, hold at FF, +7.1 ps: the same path as in ``func``, since the
capture SRAMs' data inputs are timed alike in both modes.
