r05: setup margin of 20 ps
==========================

Sign-off read +15.5 ps of setup slack on r04 at SS, on paths of the PSS
correlator (``u_pss.correlation[1][26]``), and the flow's own extraction
read +11.2 ps. Every repair of the flow aimed at zero setup slack, so the
slack left after routing was whatever the last repair happened to leave.
r05 ran from synthesis with one change, a setup margin of 20 ps for every
repair (``SETUP_SLACK_MARGIN``), in a build folder of its own.

The figures below come from one openroad session per corner on the final
netlist with the flow's parasitics, in the functional mode:

.. code-block:: text

   r04 SS   worst slack max 11.18    tns max 0.0
   r04 FF   worst slack min 6.51
   r05 SS   worst slack max 38.55    tns max 0.0
   r05 FF   worst slack min 8.05

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup slack at SS (ps)
     - +11.2
     - +38.6
   * - Hold slack at FF (ps)
     - +6.5
     - +8.1
   * - Design area at the final report (um2)
     - 23,896
     - 24,257
   * - Hold buffers (tree, global route)
     - 1,612 and 2,008
     - 1,793 and 2,072
   * - Global route overflow (tracks)
     - 1
     - 3
   * - Router violations
     - 0
     - 0
   * - Cells without SRAMs, filler and taps
     - 73,340
     - 77,699
   * - SLVT cells
     - 6,245 (8.5%)
     - 8,792 (11.3%)
   * - Cell leakage at SS, final report (mW)
     - 0.54
     - 0.71

The margin gains 27 ps of setup slack for 361 um2 (1.5% of the design area
with the SRAMs), but it does so mostly with faster cells: 4,359 more cells,
2,547 more of them SLVT, and 31% more cell leakage at SS. Leakage is most of
the idle power, whose share of full load is the tightest power target, while
r04 already meets setup at sign-off by 15.5 ps. The margin was therefore not
kept, and r06 rebuilt ``build/flow`` with the settings of r04.
