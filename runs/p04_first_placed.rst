p04: setup repair on the legal placement
========================================

After the fix of p03 the placed design still missed setup by up to 53 ps, on
paths that the flow had never repaired: the stock placement stage only sizes
and buffers for slew and capacitance once the cells are placed. The worst path
crossed the capture row, from the bank select of the ring read port to the
read data register:

.. code-block:: text

   Startpoint: u_capture.read_bank_returned[1]$_DFFE_PP_
   Endpoint: u_capture.ring_rd_data[26]$_DFF_P_
    152.12  683.03 ^ _092936_/Y (AO32x1_ASAP7_75t_R)
    178.24  861.27 ^ _092937_/Y (AO221x1_ASAP7_75t_R)
           -52.96   slack (VIOLATED)

Fix
---

``flow/place_repair.tcl`` runs after detailed placement: setup repair under
placement wires, then detailed placement again. Hold is left to the stage
after the clock tree. The step adds about 20 s.

Result
------

The two runs differ in the RTL too (LANES went from 32 to 24 in between), so
the table gives the size of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - before (p03 fixed, 32 lanes)
     - 69,598
     - -53.0
     - -786
     - 59
   * - after (24 lanes)
     - 65,991
     - +19.7
     - 0
     - 0

The figures are placed timing at the slow corner, with estimated wires, ideal
clocks, scan flops, clock gates, 5% derates (10% on the SRAMs) and 28 ps of
uncertainty, in the functional mode. The first row was read with the layout
tool's own timer, the second with openroad (``make place-timing``), for the
reason below. Hold is -0.9 ps on ideal
clocks and waits for the tree. In the shift mode the worst setup slack is
+2,394 ps.

The layout tool's own timer gave -20.6 ps for the same database and
constraints, on four paths in ``u_pss.u_square_i`` that start at registers
whose D is tied low. OpenSTA in openroad, which sign-off uses, gives +25 ps
on those paths and takes the same delays with ``scan_en`` held or free, while
the layout tool times the cells on them up to 18% slower once ``scan_en`` is
held at 0. The report therefore comes from openroad. The flow itself repairs
with ``scan_en`` free and so sees the OpenSTA figures.

Other figures of the run:

- Core 166.05 x 249.21 um (3:2), 53.9% filled by the synthesized cells, taps
  and SRAMs, 56.7% after scan insertion and repair.
- Global placement ended at an overflow of 0.099.
- 5,239 of 69,687 cells are SLVT (7.5%), against a limit of 35%.
- 16 chains of 89 to 986 flops, none crossing a domain or ending on a
  synchronizer's first stage (``make check-layout``).
- ``signoff run signoff/ncs.toml --early build/flow/placed.def`` passed lock,
  placement (taps), sdc, constrained and exceptions in both modes, in about 6
  minutes.
- The flow from synthesis to the placed DEF took 1 min 49 s on 8 threads.

Not checked here: the clock tree, routing, DRC, hold after the tree, and any
corner but the slow one.

.. image:: ncs_placed.png
   :width: 300
