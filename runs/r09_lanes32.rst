r09: 32 lanes and clock gates inferred in synthesis
====================================================

Two reports of r08 asked for changes. The power-share script put ``idle`` at
26.0% and ``measure`` at 84.6% of ``full_load`` (r06 netlist), and the
sign-off goals report gave 2,688 cycles a symbol against the locked 2,048,
which is the figure for 32 lanes. r09 took three changes at once:

- synthesis turns every enable shared by four register bits or more into an
  ``ICGx2`` clock gate (505 gates for 6,515 bits), and the scan swap joins
  their test enables to ``scan_en``;
- the scheduler's level-1 gate stays shut while a job waits for its capture
  window;
- ``LANES`` is 32.

The bench passed at RTL with all three (15 of 15, ``bench_sss_symbol_cycles``
2,048), and so did the unit tests. The layout routed with no router
violations, and sign-off's slack and electrical checks passed on it (setup
+15.4 ps at SS, hold +0.6 ps at FF).

The scan shift check failed on every core chain:

.. code-block:: text

   NCS scan: warning, chain 0 has 1044 flops, more than 999
   ...
   chain 0: scan_out does not follow scan_in within 1000 cycles
   scan_shift: FAIL, 15 of 16 chains failed

At 32 lanes the netlist holds 15,743 flops, 15,654 of them on ``clk``, so the
15 core chains carry 1,043 to 1,045 flops each against the limit of 1,000.
The 16 scan ports are fixed by the interface, and dropping constant and equal
registers in synthesis saves only 224 of the 670 flops that would be needed.
The same limit had set ``LANES`` to 24 at p02. We went back to 24 lanes and
kept the other two changes for r10.

Power shares of r09, from gate-level activity of its final netlist:

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Share of ``full_load``
   * - ``full_load``
     - 12.98
     -
   * - ``measure``
     - 8.52
     - 65.6%
   * - ``idle``
     - 1.18
     - 9.1%

Clock insertion at SS was 299.0 ps with 34.3 ps of skew (own check).
