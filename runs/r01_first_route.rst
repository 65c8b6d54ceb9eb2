r01: first routed database
==========================

The placed database of p05 (24 lanes) went through the new stages: clock
tree, timing repair on the built tree, global routing with repair, detailed
routing, filler cells, the final report and the GDS merge. The settings are
those of ``flow/config.mk`` at the time: both corners from the tree on, LVT
clock buffers, a skew bound of 50 ps, clock wires estimated on M5 and routed
on M5 to M7 under a rule of double width and double spacing, and a hold
margin of 10 ps.

The stages after placement took about 4 minutes on 8 threads, and the GDS
existed 7 minutes after the first clock tree was started.

Results
-------

Sign-off was run on the routed database for the checks that bear on the
layout (``--only slack,clocks,electrical,routing,placement,macros,grid``).
Setup and hold passed in both modes at both corners:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

   func SS setup   0.0220   slack (MET)   u_pss.u_square_q.product[23]$_DFF_P_
   func FF hold    0.0058   slack (MET)   u_capture.g_ring[1].u_ring.u_ram

The clock check on the routed netlist with parasitics (``make check-clock``)
counts every register and SRAM clock pin of ``clk`` at the slow corner:

.. code-block:: text

   sinks 14790 of clock clk, earliest 264.2 ps at u_pss.metric_shift[0]$_DFFE_PP_/CLK,
   latest 295.9 ps at u_sss.g_group[1].u_group.next_s1[3]$_DFF_P_/CLK
   FIGURE clock_insertion_ps 295.9
   FIGURE clock_skew_ps 31.7

The SRAMs stayed on the register tree and were balanced with the flops, so
no SRAM clock pin had to be moved off the tree and back.

What failed
-----------

The four-state run on the final netlist (``scripts/four_state.py
--netlist``) failed:

.. code-block:: text

   scan_out unknown in 400 samples
   four_state: FAIL, unknown after reset: scan_out

In the functional mode each ``scan_out`` bit is the output of the last flop of
its chain. Stitching had only kept synchronizer first stages off the chain
ends. Of the 16 chain ends, 15 had a D input that the reset does not decide
at the gate before it (chain 0 ended on ``u_pss.line[6][8]``, a delay line
flop), and at least one of them stayed unknown. r02 changes the chain ends.

The clock rule was not applied as drawn. The width tables of M5 to M7 allow
0.024 and then 0.12 um on M5 (0.032 and then 0.16 um on M6 and M7), so a
double-width wire is illegal, and the router wrote 13,153 um of clock wire at
the least width and without the rule's spacing. Sign-off's note above says
the same.

Not checked here: the clocks check of sign-off, power, IR drop, DRC and LVS.
