p01: scan flop swap refused by the database
===========================================

The first floorplan ran on the early RTL, in which most units were still
stubs, with the cell area of the plan (``NCS_CELL_AREA=8000``) standing in for
the netlist. It stopped in the scan swap right after the floorplan:

.. code-block:: text

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx2_ASAP7_75t_R -> SDFHx2_ASAP7_75t_R u_apb.apb_prdata\[0\]$_DFFE_PP_
   Error: floorplan.tcl, 157 invalid command name "NULL"

Cause
-----

The database swaps a master only for one with the same pins. SDFH has two
more (SE and SI), so every swap was refused and the following connection to
SE found no pin.

Fix
---

``flow/scan_swap.tcl`` now records the D, CLK and QN nets of each flop,
removes it and creates the scan twin under the same name, then connects SE to
``scan_en``. The next floorplan on the same netlist also showed 1,470 flops
left unswapped, because the repair at the end of the floorplan had already
moved them to LVT and SLVT. The swap now maps each drive and flavor to the
twin of the same drive and flavor.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan flops
     - Flops without a scan twin
   * - before
     - 0 (stopped)
     - all
   * - after the first fix
     - 13,740
     - 1,470 (LVT and SLVT)
   * - after the second fix
     - 15,678
     - 0
