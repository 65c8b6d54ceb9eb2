r04: routed design for sign-off
===============================

r04 is r03 with the ``scan_en`` tree buffers renamed (``scan_en_leaf_12``
drives the net ``scan_en_leaf_12`` from the buffer ``scan_en_leaf_12_buffer``).
The layout is the same as r03, cell for cell, and ``make final`` rebuilt it
from placement in 4 minutes 41 seconds on 8 threads. Its database is the one
in ``build/flow`` that ``signoff/ncs.toml`` reads (``synth.v``, ``final.def``,
``final.gds``), together with ``final.v`` and ``final.spef``.

Clock tree
----------

The clock is built from LVT buffers (BUFx4 to BUFx24) under the 104 ICGx4
gates of the netlist, with a skew bound of 50 ps. The SRAM clock pins sit on
the register tree. Clock nets are routed on M5 to M7 with double spacing
(``ncs_clock``). The clock check at SS on the routed netlist, every register
and SRAM clock pin included:

.. code-block:: text

   sinks 14789 of clock clk, earliest 265.9 ps at u_pss.first_q[0]$_DFFE_PP_/CLK,
   latest 298.8 ps at u_sss.g_group[2].u_group.data_i[5]$_DFF_P_/CLK
   FIGURE clock_insertion_ps 298.8
   FIGURE clock_skew_ps 32.9

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r04
   * - Setup slack, func at SS (ps)
     - +22.0
     - +15.5
   * - Hold slack, func at FF (ps)
     - +5.8
     - +6.2
   * - Insertion delay at SS, latest sink (ps)
     - 295.9
     - 298.8
   * - Skew at SS (ps)
     - 31.7
     - 32.9
   * - Global route overflow (tracks)
     - not recorded
     - 1
   * - Router violations
     - 0
     - 0
   * - Cells without SRAMs, filler and taps
     - 74,282
     - 73,340
   * - SLVT share of cells
     - 7.9%
     - 8.5%
   * - Chains ending on a flop known from reset on
     - 1 of 16
     - 16 of 16
   * - Four-state run, unknown control outputs
     - 1 (``scan_out``)
     - 0

Other figures of r04:

- The core is 165.89 x 248.94 um (41,296 um2), 58% filled by cells, taps and
  SRAMs at the final report.
- Hold repair added 1,612 buffers on the built tree and 2,008 after global
  routing, most of them on scan shift paths.
- All 16 chains flush on the final netlist (``make -f scripts/checks.mk
  check-scan``), and ``make check-layout`` passes on the placed design.
- Global routing ended with one track of overflow on one gcell edge at
  (132.2, 204.1) um, at the south-west corner of the context SRAM, and the
  detailed route was clean.
- The static drop of the final report, which feeds the grid at its own pins,
  was 11.1 mV on VDD and 10.5 mV on VSS. Sign-off feeds it from the
  bump array instead (``scripts/bumps.py``).

Observations
------------

- With ``scan_en`` free, the flow times the enable into the ``pclk`` flops
  against the one-period bound of the crossing from ``clk`` to ``pclk``
  (940 ps, less the 376 ps input delay), from a port on the south edge to
  flops on the east edge. No sign-off mode has that path: ``scan_en`` is
  held at 0 in ``func``, and ``shift`` gives the bound 5 ns. The first repair
  on the built tree stopped on these paths at -51.6 ps, and the repair after
  global routing closed them.
- The clock gates are reached about 200 ps before the registers that drive
  their enables, so the enables of the level 2 gates start the first repair
  on the built tree at -265 ps (``u_capture.u_pack_gate``). Repair closes them.

Not checked here: power, IR drop with the bumps, DRC and LVS of the GDS,
equivalence and the gate-level benches. The SRAMs have no layout in the
platform and stay empty cells in the GDS.

.. image:: ncs_routed.png
   :width: 300
