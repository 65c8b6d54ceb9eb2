r03: crossing flops kept off the chain ends
===========================================

r03 rebuilt ``build/flow`` from synthesis with ``make final``, on the settings
of r02 and one change in stitching. A flop now never ends a chain when it
is a synchronizer's first stage, or when its output reaches the D of a first
stage through at most three gates, since that flop launches a crossing. A
second stage ends a chain only in a domain that has no other known flop.
The ``pclk`` domain is such a domain: of its 89 flops, only the six of the
two synchronizers and the two handshake flops have a D that the reset
decides at the gate before it, so chain 15 ends on
``u_apb.u_ack_sync.stage2``.

.. code-block:: text

   chains       pass  16 chains of 89 to 987 flops (clk 14778, pclk 89)
   four_state: PASS
   FIGURE scan_chains_flushed 16
   scan_shift: PASS

What failed
-----------

A timing session on the final netlist with the flow's parasitics warned on
every net of the new ``scan_en`` tree:

.. code-block:: text

   [WARNING STA-1652] /work/main/build/flow/final.spef line 574318, pin scan_en_leaf_563:25 not found.

Stitching had given each tree buffer and its output net the same name. A
parasitics file names the inner nodes of a net ``NET:N``, so these read as
pins of the buffer, and the wire parasitics of those nets were lost. r04
names the buffers apart from their nets.

Sign-off was not run on r03, because the project then held two lists of
open items (``tb/pending`` and ``signoff/pending``) and ``signoff run``
stopped with an error before any check.
