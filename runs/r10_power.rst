r10: idle power met, measure power still missed
===============================================

r10 keeps two of the three changes of r09 and adds a third, at 24 lanes:

- synthesis turns every enable shared by four register bits or more into an
  ``ICGx2`` clock gate (about 500 gates), whose test enable the scan swap
  joins to ``scan_en``;
- the scheduler's level-1 gate stays shut while a job waits for its capture
  window, and ``cap_done`` opens it (the one RTL change after freeze);
- before the final reports, logic cells with setup slack to spare take their
  RVT twin (``flow/leakage_recovery.tcl``).

Cause
-----

On r06 the scheduler's clock ran in every cycle of the capture wait, so its
1,700 flops drew 1.5 mW of clock-pin power in ``idle``, and its branch of the
tree ran with them. Registers with a shared enable held their value through a
multiplexer, so they were clocked in every cycle in which their unit's gate
was open, in every workload. Cell leakage at SS was 0.84 mW, 0.52 mW of it in
5,350 SLVT cells.

Results
-------

The recovery moved 18,336 of 23,035 SLVT and LVT logic cells to RVT, with the
flow's worst setup slack unchanged at +4.9 ps. The synthesized netlist has
58,780 cells by sign-off's count, 6,693 fewer than r08's, because the hold multiplexers of the gated registers went.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - ``full_load`` standard cells (mW)
     - 12.77 (r06)
     - 10.20
   * - ``measure`` standard cells (mW)
     - 10.80 (r06)
     - 8.10
   * - ``idle`` standard cells (mW)
     - 3.32 (r06)
     - 0.84
   * - ``idle`` share (limit 15%)
     - 26.0% (r06)
     - 8.2%
   * - ``measure`` share (limit 45%)
     - 84.6% (r06)
     - 79.4%
   * - Setup slack at SS, sign-off (ps)
     - +16.4
     - +7.5
   * - Hold slack at FF, sign-off (ps)
     - +8.7
     - +4.3
   * - Clock insertion and skew at SS (ps), own check
     - 294.4, 29.5
     - 302.6, 29.2
   * - SLVT share of the final netlist
     - 7.3% (synthesized)
     - 3.9%
   * - Router violations
     - 0
     - 0

Whole sign-off
--------------

The whole sign-off ran on r10 with ``--record`` (``build/signoff/ncs``), the
gate-level bench runs included:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1843 s
   PASS  drc          3 of 3 items passed, 3892 s
   PASS  mutants      2 of 2 items passed, 4679 s
   PASS  gatesim      22 of 22 items passed, 5155 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN ncs (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop is 2.11% on VDD (13.3 mV, at the FFT memory) and 1.74% on VSS
(at an SSS metric SRAM) against 2.4%, with 65.6 mW at full load, SRAMs
included. Every bench run passes on the synthesized and the final netlist from
three random starts and from all ones. The open goal is the throughput of 24
lanes, listed in ``signoff/pending``.

Power by unit on r10 (standard cells and clock tree, mW, ``scripts/power.tcl``
per instance, grouped by the instance names of the final netlist):

.. list-table::
   :header-rows: 1

   * - Part
     - ``full_load``
     - ``measure``
     - ``idle``
   * - SSS lanes
     - 3.43
     - 0.06
     - 0.05
   * - FFT
     - 2.53
     - 4.36
     - 0.19
   * - Clock tree buffers
     - 2.84
     - 2.16
     - 0.38
   * - Scheduler
     - 0.52
     - 0.52
     - 0.03
   * - CRS unit
     - 0.14
     - 0.41
     - 0.04
   * - Capture
     - 0.23
     - 0.28
     - 0.02

Still missed
------------

``measure`` is 79.4% of ``full_load`` against 45%. In the measure window the
FFT transforms the CRS symbols back to back and draws 4.4 mW of cells, with
about 1.8 mW more in the clock tree of the FFT and the CRS unit. At full load
the FFT is busy 58% of the time, because the 24 lanes take 2,688 cycles a
symbol, and the lanes themselves draw only 3.4 mW. The plan assumed that the
lanes carry more than half of full-load power. Three attempts missed the
target: r06 with the RTL's gates alone (84.6%), r10 (79.4%), and 32 lanes on
r09 (65.6%), which overfills the scan chains. What remains is the energy of a
128-point transform in the FFT datapath, which the design would have to
change to meet the share. The item stays in ``signoff/pending``.
