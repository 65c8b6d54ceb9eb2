Runs
====

Each run goes from synthesis through placement with ``make place``, and
placed timing is read with ``make place-timing``: the slow corner (SS, 0.63 V,
100 C), estimated wires, ideal clocks, scan flops, clock gates, 5% derates
(10% on the SRAMs) and 28 ps of setup uncertainty, in the functional mode.
Hold is on ideal clocks, before the tree. No run has reached routing yet, so
no DRC count exists. Area is the core, and the fill of the core by standard
cells, taps and SRAMs after placement.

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

Records:

- ``p01_scan_swap.rst``: the scan twin has more pins, so flops are made anew.
- ``p02_chain_length.rst``: chains over 1,000 flops at 32 lanes, and the size
  at each lane count.
- ``p03_scan_enable_budget.rst``: a ``pclk`` delay on ``scan_en`` hid the real
  paths and cost 650 ps.
- ``p04_first_placed.rst``: setup repair after placement, and the placed
  design as it goes to the clock tree.
- ``p05_sram_grid.rst``: SRAM straps that ended half on a supply pin.

Timing of p01 to p04 before the fix was read with the layout tool's own timer,
which is up to 40 ps pessimistic on some paths from constant registers
(``p04_first_placed.rst``). All figures rest on the typical-only SRAM models
and are estimates there.
