r08: whole sign-off, port buffers and scan enable supplies
=========================================================

The first whole sign-off ran on r06 (everything but the gate-level bench runs
and the mutants, which CI runs). Two items failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fe_valid
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ncs: run once with --record, and commit it

``fe_valid`` drove an AND and an OR gate directly. The flow never inserts port
buffers of its own, and the inverters that repair put behind the other ports
had passed only by chance, while at ``fe_valid`` repair had folded the port
into the clock-gate enable logic of the capture unit.

Fixes
-----

- r07: ``flow/place_repair.tcl`` buffers every data port after detailed
  placement and holds the port nets against repair, so each port keeps a
  buffer of its own through the tree and routing.
- r08: the CI dry run of r07 stopped in the placement check, which found the
  supply pins of the ``scan_en`` tree's buffers open at the placed stage
  (``supply pin scan_en_leaf_14_buffer/VDD is not connected``). Stitching
  creates them after the grid's connections were made, and only the final
  stage joined them. ``flow/scan_stitch.tcl`` now ends with
  ``global_connect``.
- The outline is frozen at 165.888 x 248.940 um of core, the 54% outline of
  the synthesized netlist (``NCS_FROZEN_CORE``), so r08 has the same core as
  r06.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - Port buffers (sign-off electrical)
     - fail at ``fe_valid``
     - pass
   * - Setup slack, worst of both modes at SS (ps)
     - +41.9
     - +16.4
   * - Hold slack, worst of both modes at FF (ps)
     - +7.9
     - +8.7
   * - Static IR drop at full load
     - 2.17%
     - 2.10%
   * - Power at full load, SRAMs included (mW)
     - 68.4
     - 68.1
   * - Clock insertion and skew at SS (ps), own check
     - 298.8, 32.9
     - 294.4, 29.5
   * - Four-state run, unknown control outputs
     - 0
     - 0
   * - Scan chains flushed
     - 16 of 16
     - 16 of 16

Power shares
------------

The three workloads ran on the r06 netlist from random register values, with
their windows taken from the RTL bench run (the netlist run reached the same
``full_load_start_ns`` of 383,668). ``scripts/power_share.py`` at SS with the
routed parasitics:

.. code-block:: text

   full_load: standard cells 12.770 mW
   measure: standard cells 10.800 mW
   idle: standard cells 3.315 mW
   FIGURE idle_power_pct 26.0
   FIGURE measure_power_pct 84.6
   power_share: FAIL, idle 26.0% is above 15.0%, measure 84.6% is above 45.0%

Both shares miss. In ``idle`` the only gated clocks that run are the
capture unit's (40 edges, one per sample) and the scheduler's, which toggles
in every cycle: the scheduler keeps its level-1 gate open while a job waits
for its capture window. Its flops draw most of the 1.47 mW of sequential
internal power in that window. Standard-cell leakage at SS is 0.92 mW. The
next attempt closes the scheduler's gate while it waits and wakes it with
``cap_done``. In ``measure`` the FFT transforms the CRS symbols back to back
for the whole window, while at full load it is busy about half of each sweep,
so the FFT's power alone comes near the full-load figure. The 24 lanes carry
too little of full-load power (the groups of sequential, combinational and
clock power are 6.0, 3.5 and 3.3 mW at full load against 5.2, 3.3 and
2.3 mW in ``measure``).

The whole sign-off of r08 (every check but ``gatesim``, with ``--record``,
so ``runs/signoff.csv`` holds its figures) ended:

.. code-block:: text

   PASS lock placement size structure grid design lvs crossings equiv electrical
        parasitics slack corners coverage bench power routing ir exceptions
        constrained clocks sdc macros rtl drc mutants
   OPEN goals (bench_sss_symbol_cycles 2688, at most 2048, listed)
   SIGNOFF PARTIAL ncs (not signed off): 26 passed; open: goals; not run: gatesim, frozen

What was not run: the gate-level bench runs of sign-off (``gatesim``), whose
eleven runs from four starts on two netlists would take several hours at the
gate-level speed seen in the power runs.
