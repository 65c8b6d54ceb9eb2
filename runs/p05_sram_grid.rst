p05: SRAM straps ending half on a supply pin
============================================

The power grid of p04 connected, but its log held 464 warnings, all on the
FFT working memory, the one SRAM in the middle of the core that is mirrored:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (59.7580, 102.4320) - (59.7900, 102.5280) on VDD
   [WARNING PDN-0257] Rails beside macro u_sched.u_context.u_ram have no via up over two pitches of the straps: VSS

Cause
-----

The SRAM grid spanned the macro and its halo. In the mirrored SRAM its last
M5 strap overlapped the ends of the M4 supply pins by 32 nm, too little for a
via. Separately, the rail of the row just below the context SRAM lay inside
the halo of the SRAM grid, where the core straps stop, so it had no via up.

Fix
---

The SRAM grid now spans the supply pins only (``-grid_over_pg_pins``), with
the first strap 0.3 um in, and its halo is 1.9 um, a little inside the 2 um
row cut. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid warnings
     - Supply nets connected
     - WNS (ps)
   * - before
     - 465 (464 and 1)
     - VDD and VSS
     - +19.7
   * - after
     - 0
     - VDD and VSS
     - +22.4

The change in slack comes from a slightly different placement, not from the
grid itself. Static IR drop has not been run on either grid.
