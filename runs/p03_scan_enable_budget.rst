p03: scan enable timed from pclk
================================

The first complete placement missed setup by 693 ps, far beyond what the
synthesized netlist showed (71 ps without wires):

.. code-block:: text

   worst slack max -692.79
   tns max -646124.26
   Startpoint: u_fft.u_lane0.rotate_index[1]$_DFF_P_
   Endpoint: u_fft.u_lane0.bank_i[3][15]$_DFFE_PP_
     48.41  446.56 ^ _119827_/CON (FAx1_ASAP7_75t_R)
     53.62  500.18 v _120691_/CON (FAx1_ASAP7_75t_R)

The same adder chain was built of SLVT full adders of about 25 ps each in the
netlist and of RVT ones of about 55 ps after the floorplan.

Cause
-----

The constraints gave ``scan_en`` an input delay from ``clk`` and a second one
from ``pclk`` (4 ns). The flow times with ``scan_en`` free, so the ``pclk``
delay met the one-period bound of the ``pclk`` to ``clk`` crossing on its way
to the clock gates:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from scan_en to u_pss.u_line_gate.u_icg/SE, with slack -3149.474.
   [INFO RSZ-0051] Resized 22620 instances: 11294 up, 0 up match, 0 down, 11326 VT

With the worst path out of reach, the repair at the end of the floorplan
traded the SLVT cells of the real paths away (6,404 SLVT cells in the netlist,
2,993 after the floorplan).

Fix
---

``scan_en`` is now timed from ``clk`` alone, with 40% of its period. Its
paths into the ``pclk`` flops fall under the crossing bound, which they meet
easily. Nothing else changed between the two runs.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - before
     - -692.8
     - -646,124
     - 2,537
   * - after
     - -35.0
     - -991
     - 80
