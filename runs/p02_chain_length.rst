p02: scan chains over 1,000 flops at 32 lanes
=============================================

The first run on the real RTL, at the default of 32 lanes, stopped in scan
stitching after global placement:

.. code-block:: text

   Error: global_place.tcl, 78 NCS scan: chain 0 has 1014 flops

The netlist held 15,303 flops, against about 12,000 in the plan. Fifteen chains on ``clk`` then average 1,014 flops, over the limit of
999.

Fix
---

Stitching now warns instead of stopping, so that the placed database is still
written, and ``scripts/check_layout.py`` fails the chain target instead. The
chain count is a setting (``NCS_CORE_CHAINS``), but the scan ports are 16
bits wide in the RTL, so a sixteenth chain on ``clk`` needs a wider
``scan_in`` and ``scan_out``.

The check passed in p04, on the RTL with ``LANES`` set to 24 (14,868 flops,
986 in the longest chain). At 32 lanes the same RTL has 15,742 flops, which
would again need chains of 1,044.

Size by lane count
------------------

Synthesis of the current RTL at each lane count, with ``make lanes`` (figures
of the synthesis estimate, SRAMs included in the area):

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
     - Longest of 15 chains
   * - 24
     - 65,991
     - 14,868
     - 21,875
     - 986
   * - 32
     - 67,875
     - 15,742
     - 22,253
     - 1,044
   * - 40
     - 71,165
     - 16,618
     - 22,776
     - 1,103
   * - 48
     - 74,434
     - 17,494
     - 23,272
     - 1,161

Every lane count is above the 48,000 cells that the size target aims at, so
24 lanes comes nearest. Eight lanes cost about 3,000 cells, so most of the
excess lies outside the lane array. Only 24 lanes keeps fifteen chains on
``clk`` under 1,000 flops.
