Runs
====

Runs p01 to p05 go from synthesis through placement with ``make place``, and
placed timing is read with ``make place-timing``: the slow corner (SS, 0.63 V,
100 C), estimated wires, ideal clocks, scan flops, clock gates, 5% derates
(10% on the SRAMs) and 28 ps of setup uncertainty, in the functional mode.
Hold is on ideal clocks, before the tree. For these runs the overflow is that
of global placement, and area is the core and its fill by standard cells, taps
and SRAMs after placement.

Runs from r01 on go to a routed GDS with ``make final``. Their setup slack is
the functional mode at SS and their hold slack the functional mode at FF, as
sign-off reads them on its own extraction, where sign-off was run. Otherwise
the figure rests on the flow's parasitics, read in its final report or in one
openroad session per corner, and is marked (flow). Overflow is that of the
last global route in tracks, the DRC count is the router's, and area is the
core with the fill of the final report (cells, taps and SRAMs, without filler
cells).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - p01
     - early stubs
     - floorplan, stopped in the scan swap
     -
     -
     -
     -
     - not run
     -
   * - p02
     - 15,303 flops, 32 lanes
     - global placement, stopped in scan stitching
     -
     -
     -
     -
     - not run
     -
   * - p03
     - 10,029 um2 of cells, 32 lanes
     - placed
     - -692.8
     - -646,124
     - -3.3
     - 0.100
     - not run
     - 41,836 um2
   * - p03, fixed
     - 68,363 cells, 32 lanes
     - placed
     - -35.0
     - -991
     - -2.0
     - not recorded
     - not run
     - 42,107 um2, 57.5%
   * - p04, before
     - 69,598 cells, 32 lanes
     - placed
     - -53.0
     - -786
     - -2.4
     - not recorded
     - not run
     - 42,365 um2, 57.6%
   * - p04
     - 65,991 cells, 24 lanes
     - placed, setup repaired
     - +19.7
     - 0
     - -0.9
     - 0.099
     - not run
     - 41,381 um2, 56.7%
   * - p05
     - 65,991 cells, 24 lanes
     - placed, setup repaired
     - +22.4
     - 0
     - -1.0
     - 0.099
     - not run
     - 41,381 um2, 56.9%
   * - r01
     - 65,991 cells, 24 lanes
     - routed, GDS
     - +22.0
     - 0
     - +5.8
     - not recorded
     - 0
     - 41,381 um2, 58%
   * - r02
     - 65,484 cells, 24 lanes
     - routed, GDS
     - +16.5 (flow)
     - 0 (flow)
     - not read
     - 0
     - 0
     - 41,296 um2, 58%
   * - r03
     - 65,484 cells, 24 lanes
     - routed, GDS
     - +10.5 (flow)
     - 0 (flow)
     - not read
     - 1 track
     - 0
     - 41,296 um2, 58%
   * - r04
     - 65,484 cells, 24 lanes
     - routed, GDS
     - +15.5
     - 0
     - +6.2
     - 1 track
     - 0
     - 41,296 um2, 58%
   * - r05
     - 65,484 cells, 24 lanes
     - routed, GDS
     - +38.6 (flow)
     - 0 (flow)
     - +8.1 (flow)
     - 3 tracks
     - 0
     - 41,296 um2, 59%
   * - r06
     - 65,484 cells, 24 lanes
     - routed, GDS
     - +15.5
     - 0
     - +6.2
     - 1 track
     - 0
     - 41,296 um2, 58%
   * - r07
     - 65,484 cells, 24 lanes
     - routed, GDS
     - not read
     - not read
     - not read
     - not read
     - 0
     - 41,296 um2
   * - r08
     - 65,484 cells, 24 lanes
     - routed, GDS, whole sign-off
     - +16.4
     - 0
     - +8.7
     - 1 track
     - 0
     - 41,296 um2, 58.7%
   * - r09
     - 61,317 cells, 32 lanes, inferred clock gates
     - routed, GDS; scan shift failed
     - +15.4
     - 0
     - +0.6
     - not recorded
     - 0
     - 41,296 um2, 58% after the tree
   * - r10
     - 58,791 cells, 24 lanes, inferred clock gates
     - routed, GDS, leakage recovery, whole sign-off
     - +7.5
     - 0
     - +4.3
     - 1 track
     - 0
     - 41,296 um2, 57%
   * - r11
     - 59,365 cells, FFT datapath behind valid flags
     - routed, GDS, leakage recovery
     - +8.2
     - 0
     - +4.3
     - 3 tracks
     - 0
     - 41,296 um2, 58%
   * - r12
     - 59,497 cells, scheduler sets gated, BUFx8 leaves below clock gates
     - routed, GDS; hold missed at FF into an SRAM
     - +6.9
     - 0
     - -3.2
     - 4 tracks
     - 0
     - 41,296 um2, 57%
   * - r13
     - 59,486 cells by sign-off's count, as r12
     - r12 from the tree on with 15 ps more hold margin at the SRAM clock pins, whole sign-off (pass)
     - +14.1
     - 0
     - +3.4
     - 3 tracks
     - 0
     - 41,296 um2, 57%
   * - r14
     - 61,333 cells by synthesis: FFT lanes with two input buffers and a sum tree, multiplier bypass at W^0
     - routed; power of ``measure`` and ``full_load``
     - +10.0 (flow)
     - 0
     - not run
     - 1 track
     - 0
     - 41,296 um2, 58%
   * - r15
     - 62,000 cells by synthesis: r14 with FFT gates by stage, CRS stages behind valid flags and its gate shut while waiting
     - routed; power of ``measure`` and ``full_load``
     - +10.0 (flow)
     - 0
     - not run
     - 2 tracks
     - 0
     - 41,296 um2, 58%
   * - r16
     - 61,991 cells by synthesis: r15 with the scheduler's gate shut while waiting and the derotation only for a consumer
     - routed, hold repaired again on the extracted wires (1,356 hold buffers); sign-off slack and power of all workloads
     - +4.7
     - 0
     - +10.0
     - 1 track
     - 0
     - 41,296 um2, 58%
   * - r17
     - as r16
     - r16 from global routing on, the routed hold repair padding only missed ends (2 hold buffers); scan chains of 1,013 flops fail the layout check
     - +1.6 (flow)
     - 0
     - not run
     - 1 track
     - 0
     - 41,296 um2, 58%
   * - r18
     - 59,644 cells by sign-off's count: FFT lanes with one input buffer and a register of first-level sums (224 registers fewer than r16)
     - routed, whole sign-off in the release run of 1.1 (pass, ``r18_release.rst``)
     - +12.4
     - 0
     - +7.1
     - 1 track
     - 0
     - 41,296 um2, 57%
   * - r19
     - ``cc259f5``: PSS lag record without new flops, 57 spare cell groups
     - routed; three core chains of 1,000 flops fail the layout check (``r20_release.rst``)
     - +10.0 (flow)
     - 0
     - not run
     - 6 tracks
     - 0
     - 41,296 um2, 57%
   * - r20
     - 58,767 cells by sign-off's count, as r19; the stitch moves a chain's excess flop on (``9eeedca``)
     - routed, sign-off slack, electrical, clock, power and IR checks (pass), closing layout of release 1.2 (``r20_release.rst``)
     - +12.0
     - 0
     - +7.8
     - 3 tracks
     - 0
     - 41,296 um2, 57.5%
   * - r21
     - as r20
     - r20 from routing with via resistances set on the cut layers: byte for byte r20, change dropped
     - +10.0 (flow)
     - 0
     - not run
     - 3 tracks
     - 0
     - 41,296 um2, 57.5%
   * - r22
     - 60,099 cells by synthesis at 833 ps, the RTL of 1.2 (``283fdd3``)
     - routed at 833 ps with the flow of 1.2, sign-off slack at 833 ps: 1,208 endpoints miss (``r22_speed_grade.rst``)
     - -27.0
     - -15,640
     - not run
     - 7 tracks
     - 0
     - 41,296 um2, 58%
   * - r23
     - 58,721 cells, report FIFO with ``rpt_ready`` as the last select (``d2f7967``)
     - routed at 833 ps with ``scan_en`` held to one core period in the layout; sign-off slack, electrical, clock, power and IR checks at both grades; ``measure`` share 45.1% at 1.064 GHz (``r22_speed_grade.rst``)
     - +10.3 (833 ps), +108.6 (940 ps)
     - 0
     - +5.8
     - 0 tracks
     - 0
     - 41,296 um2, 57%
   * - r24
     - as r23
     - r23 from the final stage, SLVT cells that keep their flavor try their LVT twin: 591 of 4,230 took it, ``measure`` 44.9%; dropped for r26
     - +8.0 (flow)
     - 0
     - not run
     - 0 tracks
     - 0
     - 41,296 um2, 57%
   * - r25
     - the FIFO of 1.2 with the layout of r24, an A/B run for the FIFO change
     - routed at 833 ps, sign-off slack at 833 ps: the ``rpt_ready`` group is the worst at +8.9 ps, against +11.2 ps on r23
     - +8.9
     - 0
     - +7.5
     - not recorded
     - 0
     - 41,296 um2, 57%
   * - r26
     - as r23, 58,710 cells by sign-off's count (``8637ac5``)
     - r23 from the final stage, with flops in the leakage recovery under a hold check; closing layout of release 1.3, rebuilt byte for byte by its release run, SIGNOFF PASS at both grades (``r22_speed_grade.rst``)
     - +10.1 (833 ps)
     - 0
     - +5.8
     - 0 tracks
     - 0
     - 41,296 um2, 57%
   * - r27
     - as r26
     - r26 with the leaf clock buffers and synthesized gates in RVT; rejected, the mean clock arrival moved 34 ps (``r27_power_recovery.rst``)
     - -17 (flow)
     - not recorded
     - not run
     - not recorded
     - not recorded
     - 41,296 um2, 57%
   * - r28
     - SRAM clock gates
     - the flow repairs hold and recovers leakage on the sign-off's extraction, SLVT cells first; ``idle`` 852.2 uW at 1.064 GHz
     - +10.0 (833 ps)
     - 0
     - +8.1
     - not recorded
     - 0
     - 41,296 um2, 57%
   * - r29
     - r28 and the FIFO's storage gate
     - small clock ends (BUFx4); ``idle`` 822.5 uW
     - +8.7 (833 ps)
     - 0
     - +7.7
     - not recorded
     - not recorded
     - 41,296 um2, 57%
   * - r30a
     - as r29
     - recovery floor 12 ps; ``idle`` 828.2 uW, ``measure`` 3,777.3 uW
     - +10.7 (833 ps)
     - 0
     - +7.7
     - not recorded
     - not recorded
     - 41,296 um2, 57%
   * - r30b
     - as r28
     - small clock ends, floor 10 ps; ``idle`` 812.9 uW, ``measure`` 3,813.7 uW
     - +9.4 (833 ps)
     - 0
     - +8.1
     - not recorded
     - 0
     - 41,296 um2, 57%
   * - r31
     - as r29
     - constraints read again on the routed parasitics, floor 10 ps; ``idle`` 822.8 uW
     - +8.9 (833 ps)
     - 0
     - +7.7
     - not recorded
     - not recorded
     - 41,296 um2, 57%
   * - r31b
     - as r29
     - r31 with floor 11 ps; ``idle`` 826.4 uW, ``measure`` 3,776.6 uW
     - +10.2 (833 ps)
     - 0
     - +7.7
     - not recorded
     - 0
     - 41,296 um2, 57%
   * - r32a
     - as r29
     - r31b with a routed hold margin of 8 ps in the repair after routing
     - +8.7 (833 ps)
     - 0
     - +8.1
     - not recorded
     - not recorded
     - 41,296 um2, 57%
   * - r32b
     - as r29
     - hold margin 6 ps; stopped at the flow's final report
     - +3.2 (flow)
     - not recorded
     - not run
     - not recorded
     - not recorded
     - 41,296 um2, 57%
   * - r33
     - as r29
     - register floor 10.5 ps and port paths' floor 2 ps more; dropped unjudged
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - 41,296 um2, 57%
   * - r34
     - as r29, 59,296 cells by sign-off's count (``019184f``)
     - r31b rebuilt; closing layout of release 1.4, ``idle`` 826.4 / 849.7 uW and ``measure`` 3,776.6 / 4,188.5 uW at 1.064 / 1.2 GHz (``r27_power_recovery.rst``)
     - +10.2 (833 ps)
     - 0
     - +7.7
     - 0 short (8 over the adjusted capacity, with free tracks)
     - 0
     - 41,296 um2, 57%
   * - r35
     - SRAM clock gates (``4e64992``)
     - with the flow of 1.3; ``idle`` 900.3 uW, ``measure`` 3,896.9 uW
     - +6.3 (833 ps)
     - 0
     - +7.5
     - 0 short (26 over the adjusted capacity)
     - 0
     - 41,296 um2, 57%
   * - r36
     - as r28 (``016837c``)
     - r28 rebuilt, same figures
     - +10.0 (833 ps)
     - 0
     - +8.1
     - 0 short (26 over the adjusted capacity)
     - 0
     - 41,296 um2, 57%
   * - r37
     - as r28 (``2617b5a``)
     - r30b rebuilt, same figures
     - +9.4 (833 ps)
     - 0
     - +8.1
     - 0 short (24 over the adjusted capacity)
     - 0
     - 41,296 um2, 57%
   * - r38a
     - range check, ``COMMAND`` bits and APB reset flag, 60,057 cells by sign-off's count (``812afe3``); lane straps from the placed lanes (``8a80c01``)
     - routed; insertion 354.1 ps over the limit of 350 ps (``r38_fixes.rst``)
     - +11.0 (833 ps)
     - 0
     - +8.1
     - 0 short (6 over the adjusted capacity)
     - 0
     - 41,296 um2, 57%
   * - r38
     - as r38a (``0050ab2``)
     - small-end swap on the trunk only; closing layout of release 1.4.1, insertion 342.3 ps (``r38_fixes.rst``)
     - +11.1 (833 ps)
     - 0
     - +8.0
     - 0 short (5 over the adjusted capacity)
     - 0
     - 41,296 um2, 57%
   * - r39
     - as r38 (``41ac060``), from the placed r38
     - delay cells in place of the trunk's padding buffers and ungated-register chains; closing layout of release 1.4.2 (``r39_clock_delay.rst``)
     - +11.0 (833 ps)
     - 0
     - +8.1
     - 0 short (8 over the adjusted capacity)
     - 0
     - 41,296 um2, 57%

Records:

- ``p01_scan_swap.rst``: the scan twin has more pins, so flops are made anew.
- ``p02_chain_length.rst``: chains over 1,000 flops at 32 lanes, and the size
  at each lane count.
- ``p03_scan_enable_budget.rst``: a ``pclk`` delay on ``scan_en`` hid the real
  paths and cost 650 ps.
- ``p04_first_placed.rst``: setup repair after placement, and the placed
  design as it goes to the clock tree.
- ``p05_sram_grid.rst``: SRAM straps that ended half on a supply pin.
- ``r01_first_route.rst``: the first clock tree, routing and GDS, and a
  ``scan_out`` left unknown after reset.
- ``r02_chain_ends.rst``: chains end on flops known from reset on, ``scan_en``
  gets a tree of its own, and the clock rule doubles spacing alone.
- ``r03_crossing_ends.rst``: crossing flops kept off the chain ends, and tree
  buffers named like their nets.
- ``r04_routed.rst``: the routed design with its clock tree and sign-off
  figures, against r01.
- ``r05_setup_margin.rst``: a setup margin of 20 ps for every repair, not
  kept for its leakage.
- ``r08_signoff.rst``: the whole sign-off of r06, the port buffer and supply
  fixes of r07 and r08, the whole sign-off of r08, and the power shares.
- ``r09_lanes32.rst``: 32 lanes meet the throughput goal but overfill the
  core scan chains; clock gates inferred in synthesis.
- ``r10_power.rst``: inferred clock gates, the scheduler's wait and leakage
  recovery bring ``idle`` to 8.2%; ``measure`` stays at 79.4%.
- ``r11_measure_power.rst``: the measure power share at its cause, with the
  full-load run brought to the specification's full load (r11 to r13).
- ``r14_fft_energy.rst``: the FFT's energy per transform, the units that ran
  without work in ``measure``, and the cause of the hold gap between the
  flow and sign-off at the SRAM data inputs.
- ``r18_release.rst``: the release run of 1.1 on r18, with the worst setup
  and hold path of each mode.
- ``r20_release.rst``: the closing layout of 1.2, the chain fix of r19, the
  hold gap between the flow's and the sign-off's extraction at the SRAM data
  inputs, the worst paths of each mode and the release run.
- ``r22_speed_grade.rst``: the RTL of 1.2 laid out at 833 ps, the cause of
  its failing endpoints, the closing layout r26 of 1.3 at both grades, the
  hold gap at the SRAM data inputs on r26 and the release run.
- ``r27_power_recovery.rst``: the power recovery of release 1.4, r27 to r37,
  each change at both grades, the closing layout r34, the hold at the SRAM
  data inputs after the flow's extraction change, the FIFO while a word
  waits, and the release run.
- ``r38_fixes.rst``: the four defects of release 1.4.1, the insertion delay
  of r38a and its cause, the lane straps of r34 and r38, the closing layout
  r38 with its tests and power, and the release run.
- ``r39_clock_delay.rst``: the clock trunk of r38 and its power, the delay
  cells that take the place of its padding buffers, the closing layout r39 of
  release 1.4.2 with its power beside r34 and r38, and the release run.

r06 rebuilt ``build/flow`` with the settings of r04 after r05. r07 added the
port buffers and r08 the supply connection of the ``scan_en`` tree and the
frozen outline; r08 was the database of the first recorded whole sign-off, and
r10 that of the second. r13 was the closing layout of release 1.0, and its
power and IR drop by workload are in ``r13_workloads.rst``. r18 is the closing
layout of release 1.1, r20 that of release 1.2, r26 that of release 1.3,
closed at 833 ps and signed off at both speed grades, r34 that of release 1.4, r38 that of release 1.4.1, and r39 that of release 1.4.2. ``ci_lanes.rst`` records the timing of the CI stages.

Timing of p01 to p04 before the fix was read with the layout tool's own timer,
which is up to 40 ps pessimistic on some paths from constant registers
(``p04_first_placed.rst``). All figures rest on the typical-only SRAM models
and are estimates there.
