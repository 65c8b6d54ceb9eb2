r14 to r16: the FFT's energy per transform, and the units around it
====================================================================

Release 1.0 missed one target of the specification: the standard-cell power
of ``measure`` was 56.1% of ``full_load`` against 45% (r13). The four attempts
up to r13 were clock gating and load enables. These runs change the FFT's
structure, so that a transform costs less energy, and then the units that the
power-by-unit report of r13 showed running without work. The bench is held
fixed for this work, so every workload and window is that of release 1.0.

Cause
-----

``make workload-reports`` on r13 (``scripts/power_units.py``, ``measure``
window 151,413 to 154,700 ns with eight CRS transforms, ``full_load`` window
383,668 to 414,132 ns with 66 transforms: 44 CRS, 11 SSS and 11 PSS),
standard cells at SS:

.. list-table::
   :header-rows: 1

   * - Unit or group, ``measure``
     - Sequential (mW)
     - Combinational (mW)
     - Clock tree (mW)
   * - FFT, whole unit
     - 1.205
     - 1.531
     - 0.895
   * - FFT radix-8 lanes 0 and 1 (1,432 registers)
     - 0.564
     - 0.740
     - 0.318
   * - FFT multipliers 0 and 1 and their operands
     - 0.415
     - 0.409
     - 0.117
   * - CRS unit
     - 0.314
     - 0.109
     - 0.241
   * - Scheduler
     - 0.105
     - 0.030
     - 0.390
   * - Capture
     - 0.132
     - 0.138
     - 0.208

- The FFT took 1.49 nJ a CRS transform in ``measure`` and 1.64 nJ a transform
  at full load. Each radix-8 lane loaded eight 20-bit complex accumulators
  with every input, and an output bank with every butterfly: 3,920 register
  bits and 128 additions a butterfly.
- The CRS unit's clock ran in 97.9% of the ``measure`` cycles and its
  datapath clock in 31.7%, with subcarriers in 16.5%. Its pipeline registers
  loaded in every datapath cycle.
- The scheduler's level-1 gate was open in 99.5% of the ``measure`` cycles,
  while the job only waited for the FFT and the CRS unit. Its 43 clock
  buffers drew 0.34 mW, and 92 flops without an enable were clocked for
  nothing.
- The capture unit derotated every sample (35% of the cycles, 0.20 mW)
  although no capture and no PSS search was running in either window.

Changes
-------

- r14: buffered radix-8 lanes with a radix-2-cubed sum tree, and the
  multiplier bypass at W^0 (``doc/units/fft.rst``, review cases R3-1 to R3-5).
- r15: the FFT's lanes, multipliers and last-stage registers behind level-2
  gates by stage. The CRS stages load behind their valid flags and its
  level-1 gate stays shut while it waits for the stream.
- r16: the scheduler's gate shut while a job only waits for a unit, the
  derotation only for a consumer, and hold repaired again on the extracted
  wires after detailed routing (see Hold below).

Results
-------

Standard-cell power at SS from the sign-off's power check on each workload
(``make workload-reports``), and the FFT's energy per transform from the split
by unit (FFT power times the window, over the transforms in it):

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (1.0)
     - r14
     - r15
     - r16
     - r18
   * - ``measure`` standard cells, sign-off (mW)
     - 5.619
     - 5.187
     - 4.773
     - 4.039
     - 3.738
   * - ``full_load`` standard cells, sign-off (mW)
     - 10.001
     - 9.530
     - 9.426
     - 8.645
     - 8.729
   * - ``measure`` share, sign-off's figures
     - 56.2%
     - 54.4%
     - 50.6%
     - 46.7%
     - 42.8%
   * - ``measure`` and ``full_load`` energy, sign-off's ``workload_energy_nj`` with the SRAMs (nJ)
     - 196.4, 1,994.5
     - 194.9, 1,979.5
     - 193.6, 1,976.7
     - 182.0, 1,868.7
     - 181.0, 1,871.0
   * - FFT energy per transform, ``measure`` (8 CRS transforms in 3,287 ns)
     - 1.49 nJ
     - 1.24 nJ
     - 1.24 nJ
     - 1.24 nJ
     - 1.09 nJ
   * - FFT energy per transform, ``full_load`` (66 transforms in 30,464 ns)
     - 1.64 nJ
     - 1.42 nJ
     - 1.42 nJ
     - 1.43 nJ
     - 1.26 nJ
   * - CRS unit, scheduler, capture in ``measure`` (mW)
     - 0.66, 0.53, 0.48
     - 0.70, 0.51, 0.55
     - 0.41, 0.50, 0.46
     - 0.39, 0.06, 0.25
     - 0.38, 0.06, 0.27

The windows are those of release 1.0: 3,287 ns for ``measure`` and 30,464 ns
for ``full_load``. The FFT's cycle counts and its busy share (87.0% of the
``measure`` window, 81.5% of the ``full_load`` window) did not change, so every
gain is energy and none is rate. The FFT's energy per transform is its
standard-cell power from the split by unit times the window, over the
transforms counted from ``fft_done``.

- r14: the buffered lanes fell from 1.62 to 0.70 mW in ``measure``, but the
  sum tree's logic, whose cells feed the operands and the pass registers at
  once, added 0.41 mW to the logic shared in the FFT. By our estimate from
  these figures an addition in the tree costs about 120 fJ after timing repair,
  against about 75 fJ for an accumulator step, so 48 additions a butterfly
  saved less than their count suggests.
- r15: the stage gates took 0.05 mW off the FFT's clock. The CRS unit fell
  from 0.70 to 0.41 mW.
- r16: the scheduler's gate and the derotation took 0.73 mW off ``measure``
  and 0.78 mW off ``full_load``. Its FFT lanes held 15,198 ``clk`` flops, so
  15 scan chains needed 1,013 flops each, over the limit of 999 (r17 showed it
  in the layout check).
- r18: one input buffer and a register of first-level sums in each lane, 224
  registers fewer and no buffer select. The FFT fell to 2.65 mW in ``measure``
  (1.09 nJ a CRS transform, 27% below 1.0).

``scripts/power_share.py`` on r18 (its own timer and activity, the figures of
the targets table) reads ``full_load`` 8.840 mW, ``measure`` 3.790 mW (42.9%,
limit 45%) and ``idle`` 0.867 mW (9.8%, limit 15%).

Hold
----

The flow repaired hold at the global route on estimated wires and met the
capture SRAMs' data inputs with its 10 ps margin, which sign-off then read at
+3.4 ps (r13). Swapping one ingredient at a time on the worst path
(``u_capture.g_ring[2].u_ring.u_ram/wd_in[19]``, func, FF):

.. list-table::
   :header-rows: 1

   * - View of the path
     - Hold slack (ps)
   * - Flow, global-route estimate, as repair saw it
     - 27.19
   * - Flow, the same estimate on the final database
     - 27.19
   * - Flow, its own extraction of the routed wires
     - 3.76
   * - Flow, with the sign-off's parasitics
     - 3.40
   * - Sign-off
     - 3.44

The SDC, the SRAM derates (0.90 and 1.10 in both) and the SRAM hold arcs
(50 ps in both) account for nothing. The 23.8 ps between the estimate and the
extraction are wires and clock arrival: the launch clock, two gates deep,
arrives 25.4 ps later, the SRAM clock 19.1 ps later, and the wire into
``wd_in`` is 15.9 ps longer. Over the 40 worst SRAM pins the estimate read
16.9 ps better on average (25.3 at most), at flops 0.4 to 0.7 ps. The flat
15 ps of hold uncertainty on the SRAM clock pins only hid this, and it was
worth 7 ps, since a pin uncertainty replaces the clock's 8 ps instead of
adding to it.

From r16 on the route stage extracts the routed wires, reads them for each
corner and repairs hold to 8 ps on them (``flow/route_repair.tcl``). A trial
on r13 with a 10 ps margin (and without the flat uncertainty) gave +15.5 ps
at the worst SRAM pin at sign-off, with 1,904 hold buffers, most of them on
shift paths between 8.5 and 10 ps. The margin of 8 ps covers the flow's
remaining difference to sign-off on the extracted wires (at most 4.6 ps at
SRAM pins) without those buffers.

On r16 the routed repair found 2 ends under 8 ps and still inserted 1,356
hold buffers, since the layout tool also pads ends that meet the margin. r17
and r18 give the repair the tool's option that pads only missed ends
(``tools/tools.mk``): 2 buffers on r17, 8 on r18.

.. list-table::
   :header-rows: 1

   * - Sign-off on the extracted wires
     - r13
     - r16
     - r18
   * - setup, func at SS (ps)
     - +14.1
     - +4.7
     - +12.4
   * - hold, func and shift at FF (ps)
     - +3.4
     - +10.0
     - +7.1
   * - worst hold end
     - ``g_ring[2]`` ``wd_in[19]``
     - a flop
     - ``g_ring[3]`` ``wd_in[36]``

On r18 the worst hold end is again a capture SRAM's data input, now at +7.1 ps
at sign-off against the 8 ps that the flow's routed repair aimed at, so the
flow and sign-off read it within 1 ps. Excerpt of the sign-off's report
(``timing/func/FF/hold.rpt``)::

  u_capture.pack[36]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)            0.1552
  u_capture.pack[36]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)              0.2090
  rebuffer4152/Y (INVx5_ASAP7_75t_R)                              0.2258
  u_capture.g_ring[3].u_ring.u_ram/wd_in[36] (fakeram_256x128)    0.2414  data arrival
  u_capture.g_ring[3].u_ring.u_ram/clk (fakeram_256x128)          0.1797
  clock uncertainty 0.0080, reconvergence pessimism -0.0035,
  library hold time 0.0500                                        0.2342  data required
                                                                  0.0071  slack (MET)

Not run on r14, r15 and r17: sign-off timing. The whole sign-off of r18 is
the release run of 1.1, recorded in the README.
