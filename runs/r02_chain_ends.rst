r02: chain ends known from reset, scan enable tree, clock spacing rule
======================================================================

r02 ran from synthesis to GDS in its own build folder, on the RTL of the
time, with three changes that follow from r01.

Chain ends
----------

Stitching (``flow/scan_stitch.tcl``) now ends every chain on a flop whose
value the reset decides. The reset nets are traced from the QN of each
reset synchronizer's second stage through buffers and inverters, with the
level they carry while the reset is asserted. A flop counts as known when
its D is such a net, or comes from an AND, NAND, OR or NOR gate, or from a
one-input term of an AO or OA gate, that a reset net drives at the value
which decides the gate's output. For each chain the known flop of its own
domain nearest its last flop is moved to its end.

The four-state run on the final netlist then passed:

.. code-block:: text

   scan_out unknown in 0 samples
   FIGURE unknown_control_outputs 0
   four_state: PASS

Scan enable tree
----------------

Timing-driven global placement had already buffered ``scan_en`` with 962
repeaters, a mix of buffers, inverters and delay cells down to 12 levels.
Stitching now removes them and builds a tree of its own by location: a
BUFx4 for each 24 neighbouring SE pins (624 leaves), a BUFx8 for each 16
leaves (39 branches), three BUFx12f trunks and one root buffer beside the
port. Each buffer stands at the centroid of its loads until detailed
placement legalizes it. Later repair kept 599 of the 624 leaves and added
247 buffers, on the paths from ``scan_en`` into the ``pclk`` flops (see
r03).

Clock routing rule
------------------

The rule now doubles the spacing on M5 to M7 and keeps the least width,
since the width tables allow no double width there. The clock wire that the
router wrote without the rule fell from 13,153 um to 1,472 um, all of it at
pins.

What failed
-----------

``make check-layout`` on the placed design failed:

.. code-block:: text

   chains       FAIL  16 chains of 89 to 987 flops (clk 14778, pclk 89): chain 1 ends on the synchronizer stage u_regs.u_flag_ack_sync.stage1$_DFF_P_

The synchronizers clear their stages on reset, so a first stage counted as
known from reset on, and the nearest known flop to chains 1 and 2 was one.
Chain 0 ended on the second stage of the same synchronizer. r03 keeps
crossing flops off the chain ends.

Timing and routing were read from the flow only. At the final report the
worst setup slack was +16.5 ps on estimated corners, global routing ended
without overflow and detailed routing without violations.
