Integration notes
=================

``ncs_top`` is delivered as a flat hard macro of 168.048 x 251.100 um in ASAP7, with one core clock at 940 ps (1.064 GHz grade) or 833 ps (1.2 GHz grade) on the same layout, an asynchronous APB clock, eleven SRAMs and full scan. Its ports and their protocols are specified in ``doc/interface.rst``. The figures below come from layout run r18 where no other run is named. The closing layout of release 1.3 is r26, closed at 833 ps.

Views
-----

``make views`` writes the hand-off views from the routed layout that ``make final`` leaves in ``build/flow`` (``final.def``, ``final.v``, ``final.gds``), into ``build/views``. ``FLOW_BUILD`` and ``VIEWS_BUILD`` set the two folders. The target never runs the flow, and a view is written again only when a file that it comes from has changed. Each view is then read back by the tool that uses it, and the target stops on any error, or on a warning that ``flow/views/expected_warnings.txt`` does not list with its reason.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
     - Read back by
   * - ``ncs_top.gds``
     - layout, the flow's final GDS
     - copied
     - KLayout (``scripts/check_views.py``), which checks for one top cell, the DEF's die as outline, a label for every port and no empty cell but the SRAMs
   * - ``ncs_top.lef``
     - abstract
     - ``write_abstract_lef``
     - place-and-route tool with the netlist, which compares size, pins and directions with the DEF and the netlist's ports, and checks the pin and obstruction layers
   * - ``ncs_top.v``
     - final netlist
     - copied
     - place-and-route tool (linked with the abstract), and the timer
   * - ``ncs_top.max.spef``, ``ncs_top.min.spef``
     - parasitics, one extraction for every corner
     - ``extract_parasitics``, copied to the min file
     - timer with the netlist
   * - ``ncs_top_func.sdc``, ``ncs_top_func_1g2.sdc``, ``ncs_top_shift.sdc``
     - constraints of each mode, the functional mode at each grade
     - ``write_sdc``
     - timer with the netlist and SPEF, with a clean ``check_setup``
   * - ``ncs_top_ss.lib``, ``ncs_top_tt.lib``, ``ncs_top_ff.lib``
     - timing models of the functional mode
     - ``write_timing_model``
     - timer, as one cell with exactly the netlist's ports
   * - ``ncs_top_scan_chains.txt``
     - scan chains in shift order
     - ``scripts/scan_chains.py`` on the final netlist
     - the script stops on a broken, forked or mixed-clock chain and on a scan flop left out

The SDC and Liberty files are in ps and fF, the units of the kit's Liberty. The SPEF is in ns and pF.

- The SPEF is extracted as the flow and the sign-off extract it, from the platform's ``rcx_patterns.rules`` with the via resistances of its ``setRC.tcl``. The ASAP7 kit has one set of RC rules, and the sign-off times both its slow and its fast corner with them. There is no min RC corner, so ``ncs_top.min.spef`` is the same extraction as ``ncs_top.max.spef``, with one comment line at its top that says so. The two names are kept for tools that expect a max and a min file. On r18 the extraction equals the sign-off's parasitics byte for byte, apart from the date line.
- The SDC is what the timer writes after reading ``constraints/ncs_func.sdc`` or ``constraints/ncs_shift.sdc`` on the netlist with its parasitics. The port delays are numbers against a reference register (``-reference_pin``), so the file needs no script of this machine. The reference is the register nearest the mean clock arrival at SS: ``u_capture.ring_rd_data[15]`` on ``clk`` and ``u_apb.apb_prdata[10]`` on ``pclk`` on r39. The sign-off chooses the register again at each corner.
- The models are written one corner to a session, since with several corners loaded the fast model gets the slow delays. They come from the functional SDC without its ``set_driving_cell`` lines, because the model would otherwise count the clock port's driver into every arc. Their delays include the block's derates (5%, and 10% on the SRAMs). Shift timing is in the shift SDC only.
- The abstract blocks M1 to M7 over the whole die. Its supply pins are the M9 straps, which are the layout's pins, and the M8 straps under them.
- The GDS holds the SRAMs as empty cells, because the platform has no layout of them. The chip's GDS merge must supply them.

Views of r39 (release 1.4.2), as ``make views`` printed them:

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Content
   * - GDS
     - 93.8 MB
     - 340 cells, 43 layers, 925,084 instances in the top, 11 SRAMs in 5 empty cells, 221 pin labels
   * - LEF
     - 40 kB
     - 219 signal pins (186 on M4, 33 on M5), VDD with 38 and VSS with 39 shapes on M8 and M9, obstructions on M1 to M7
   * - Netlist
     - 9.2 MB
     - 70,887 cells and 11 SRAMs, 75,036 nets
   * - SPEF, each
     - 106.0 MB
     - every net of the netlist with more than one pin
   * - SDC, ``func``, ``func_1g2`` and ``shift``
     - 94 kB each
     - setup slack +112.6 ps (``func``, 940 ps), +11.0 ps (``func_1g2``, 833 ps) and +2,182.6 ps (``shift``) at SS when read back, as in the sign-off. The 57 spare flops are the only unclocked registers.
   * - Liberty, each corner
     - 186 kB
     - 219 pins, 318 timing groups of 636 arcs, from the 940 ps constraints. An arc does not depend on the period, so the models serve both grades.
   * - Scan chains
     - 575 kB
     - 16 chains of 92 to 999 flops, 15,064 scan flops

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - middle of the east edge, M4
     - 940 ps, or 833 ps at 1.2 GHz
     - 5 ns
     - core, all SRAMs, chains 0 to 14
   * - ``pclk``
     - east edge, M4
     - 10 ns
     - 5 ns
     - APB slave, chain 15

``pclk`` is asynchronous to ``clk``, and either clock may stop. Setup uncertainty is 28 ps and hold uncertainty 8 ps on both. Every crossing between the two is bounded by one ``clk`` period of delay with no hold check.

The block has its own clock tree from each port. Seen from the ``clk`` pin, on r39:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - Latest arrival at a register or SRAM, port driven by ``BUFx8_ASAP7_75t_R``
     - 343.2 ps
     -
     -
     - ``scripts/clock_insertion.tcl`` (limit 350 ps)
   * - Skew over those sinks
     - 55.3 ps
     -
     -
     - ``scripts/clock_insertion.tcl`` (limit 80 ps)
   * - Mean arrival at the registers, ``clk``
     - 290.8 ps
     - 217.0 ps
     - 175.4 ps
     - sign-off, clock check
   * - Mean arrival at the registers, ``pclk``
     - 130.5 ps
     - 95.1 ps
     - 75.1 ps
     - sign-off, clock check
   * - Clock tree path in the model, ``clk``, min and max (rise)
     - 244.5, 309.3 ps
     - 186.0, 233.0 ps
     - 147.8, 193.4 ps
     - ``ncs_top_*.lib``
   * - Clock tree path in the model, ``pclk``, min and max (rise)
     - 111.0, 124.9 ps
     - 82.1, 92.8 ps
     - 65.7, 74.8 ps
     - ``ncs_top_*.lib``

The model's figures are lower than the script's because the model has no driver on the port, which costs about 17 ps at SS. On r18, with the same parasitics and no driver the script read 266.1 to 303.9 ps at SS, and the model's maximum of 289.3 ps was that latest arrival without its 5% late derate, to within 0.1 ps.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. The front end and the modem DSP are balanced to the same tree, so the chip's registers at the ports must see ``clk`` at about the block's mean arrival (290.8 ps after the pin at SS on r39). In the SDC this is ``-reference_pin`` on a register near that mean. The models carry the same fact as clock tree paths and as port checks against the pin, which is why ``fe_*`` has hold checks of up to 189 ps at SS and 129 ps at FF on r39. A top whose registers are clocked well before the block's would see those as hold misses.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``fe_valid``, ``fe_data``, ``fe_subframe``, ``rpt_ready``
     - ``clk``
     - 420 ps, 0
     -
   * - ``rpt_valid``, ``rpt_data``, ``irq``
     - ``clk``
     -
     - 375 ps, 0
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns, 0
     - 4.5 ns, 0
   * - ``scan_en``, ``scan_in[0..14]``, ``scan_out[0..14]``
     - ``clk``
     - 40% of the period, 0
     - 40% of the period, 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 40% of the period, 0
     - 40% of the period, 0
   * - ``rst_n``, ``presetn``
     - none
     - at most one ``clk`` period to the synchronizer, no hold check
     -

In ``shift`` every data port has 2 ns, 40% of the 5 ns period. Each data input is driven by ``BUFx4_ASAP7_75t_R``, each clock by ``BUFx8_ASAP7_75t_R``, and each output sees 10 fF.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both are asynchronous and active low, and each is sampled by two flops in its own domain, so the internal reset ends two cycles after the port rises. Hold ``rst_n`` low for at least 4 cycles of a running ``clk``, and ``presetn`` for at least 4 cycles of a running ``pclk``. What each reset does alone, and what the ports accept in the first cycle after it, is specified in ``doc/interface.rst`` (Resets).

Protocols
---------

The front-end stream, the report stream with its interrupt and the APB3 slave are specified in ``doc/interface.rst`` (Front end, Report stream, Registers). The APB slave always inserts wait states, so the master must honour ``apb_pready``.

Scan
----

The block is full scan in 16 chains of ``SDFH`` flops, which shift on the rising edge and pass their data inverted (``QN``). In ``shift`` both clocks run at 200 MHz and ``scan_en`` is 1. In functional operation ``scan_en`` must be held at 0. Each ``scan_out`` follows the last flop of its chain in every mode, and that flop is set by the reset, so ``scan_out`` is known after reset.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Flops in all
   * - 0 to 14
     - ``clk``
     - 997 to 999
     - 14,974
   * - 15
     - ``pclk``
     - 89
     - 89

The longest chain takes 999 shift cycles, 4.995 us at 200 MHz. Chains 6, 10 and 13 pass the data plainly from ``scan_in`` to ``scan_out``, and the others invert it. ``ncs_top_scan_chains.txt`` lists each chain's flops from ``scan_in`` to ``scan_out``. On r20 the lengths and polarities equal what ``scripts/scan_shift.py`` measured by flushing every chain in simulation.

``scan_en`` reaches 15,796 pins (the scan enable of 15,063 flops and the test enable of 733 clock gates) through its own tree, which stitching built as a root, 3 trunk, 42 branch and 659 leaf buffers. After repair the final netlist of r20 had 1,062 repeaters on it, in up to 16 levels, and that of r26 has 790 in up to 11 levels, since the layout now times ``scan_en`` with one core period instead of 40% of it (``flow/scan_enable.tcl``). The sign-off times the tree in ``shift`` with the scan port budget.

Power
-----

The block has one supply, VDD, and ground, VSS, at 0.63 V at the slow corner. M8 and M9 carry only power. The supply comes from one 50 um bump array with VDD and VSS bumps alternating in a checkerboard, each with a 16 um landing pad on the block's M9 straps. The array's origin is a VDD bump at (10.0, 29.3) um from the die's south-west corner, with columns at x = 10, 60, 110 and 160 um and rows at y = 29.3 to 229.3 um, 20 bumps in all. A VSS bump at (60, 229.3) sits over the first SSS metric SRAM and a VDD bump at (110, 229.3) over the fourth, and over the capture row a VSS bump at (60, 29.3) and a VDD bump at (110, 29.3). ``scripts/bumps.py`` writes the feed points on the M9 straps under each 16 um pad from the final DEF, and the sign-off configuration takes them as the power sources.

The M9 straps run north to south, 1.6 um wide on a 10.8 um pitch with VDD and VSS alternating, and the M8 straps under them run east to west on the same pitch. Both are pins in the abstract.

The static drop limit is 3% per rail at 1.25 times full-load power, which is 2.4% at full-load power. On r39 the sign-off read 1.50% on VDD and 1.63% on VSS at the 1.064 GHz grade's full-load power of 46.6 mW, and 1.56% and 1.65% at the 1.2 GHz grade's 48.1 mW, so 1.95% and 2.06% at 1.25 times full load at 1.2 GHz, the larger of the two grades. The worst nodes lie at the SSS metric SRAMs (VSS at both grades, VDD at 1.064 GHz) and at the FFT work memory (VDD at 1.2 GHz). A second set of M5 and M6 straps, halfway between the others, covers the placed SSS lane array, where the full-load current of the logic is highest. The sign-off counts more power for every SRAM than the specification's assumption does (see Estimates), so these drops are upper bounds of the drop by that assumption. The block therefore takes 1.95 of the 3% on VDD and 2.06 on VSS at the 1.2 GHz grade (1.88 and 2.04 at 1.064 GHz), and the chip's drop to the bumps must fit in the remaining 1.05% (6.6 mV) on VDD and 0.94% (5.9 mV) on VSS, because the drops of the levels add.

Routing
-------

Signals are routed on M1 to M7, with the block's pins on M4 (186) and M5 (33). The abstract blocks M1 to M7 over the whole die, so the chip routes no signal across the block. M8 and M9 hold only the block's supply straps.

Unit placement
--------------

The unit picture of r18 shows the FFT in two groups and the SSS lane array far from its metric SRAMs, and that of r20 shows the same two splits. We traced both on the final DEF and timed the nets between the groups at SS with the final netlist, the sign-off's parasitics and the functional constraints, which together read the sign-off's worst slack of +12.4 ps. A net counts as between two groups when its driver is in one and a load in the other, with repair buffers followed through to the real loads. Clock, scan and reset nets are left out. We ran no placement trial, so the effects of a guide given below are estimates from the layout's geometry and slacks.

FFT
~~~

The south-west group, under the PSS metric SRAM, holds both radix-8 lanes (6,289 cells, 1,047 um2) and, at its north end, 922 cells of the multipliers' operand stage. The group around ``u_fft.u_work``, 77 um away, holds the multiplier arrays (6,364 cells), the last stage (1,010), the work memory port (947), the ring read select and tags (800) and the drain and control logic (786).

The lanes read the capture ring in the load stage and the work memory in the middle stage, both through the lane-input selects, which sit with the ring data in the pin channels of the capture row. The ring SRAMs face west into channels that are kept free of logic, so the capture unit's 128 read registers went to the ends of the row and above it (68 in the south-east corner, 56 north of the row). The only free room at the west end of the row is the pocket under the PSS metric SRAM (2,595 um2, now 48% filled), and the lanes, the largest block of the FFT with only about 110 nets in, went there. Their 134 output nets into the operand stage are at most 24 um long, because the operand registers followed them.

The stretch is therefore on the lane inputs and not between the lanes and the multipliers. The worst of these paths (+12.6 ps, the second worst of the block) runs from ``u_capture.ring_rd_data[37]`` in the south-east corner to the tag select north of the row, down to the ring-or-work select at the foot of the channel of ring 2, and west along the south edge into ``u_fft.u_lane1``, about 320 um. The two selects with their long output wires take 249 ps of its 482 ps.

SSS
~~~

The south-east group holds the lane array, its group registers, the hypothesis generator and metric stages 0 to 3 (10,255 cells). The north group holds metric stages 4 to 7 (squarer, saturating sum, bank registers and running maximum, 2,329 cells) under the four metric SRAMs. The split falls on the 26 magnitude registers. The lane broadcast, which comes from the FFT read data through ``u_sss.unpack_word`` near the middle of the die, pulls the lanes there, and the magnitude bus is the only link that pulls them north. The worst path of the block crosses it, from ``magnitude_q[8]`` to ``cross_q[11]`` with +12.4 ps, of which the crossing takes 157 ps (two buffers and about 115 um of wire) ahead of the 630 ps of the squarer.

.. list-table::
   :header-rows: 1

   * - Split
     - Nets
     - Count
     - Routed, total
     - Longest
     - Repair cells
     - Worst setup slack (SS)
   * - FFT
     - ring and work memory data into the radix-8 lanes
     - 106
     - 13.3 mm
     - 270 um
     - 166
     - +12.6 ps
   * - FFT
     - operand stage to and from the multiplier arrays
     - 203
     - 6.5 mm
     - 120 um
     - 85
     - +15.7 ps
   * - FFT
     - drain index, stage flags and enables
     - 11
     - 3.0 mm
     - 558 um
     - 84
     - +14.8 ps
   * - SSS
     - magnitudes (stage 3) into the squarer (stage 4)
     - 26
     - 2.9 mm
     - 119 um
     - 97
     - +12.4 ps
   * - SSS
     - stage flags and control
     - 9
     - 0.4 mm
     - 106 um
     - 2
     - +139.8 ps

The lane-input lengths include the branches of the read data to the last stage and to the SSS unit.

We do not guide placement for either split, because each stretch already lies on the narrowest bus of its data flow, and a region would only move it:

- From the lanes to the SSS metric SRAMs the buses are 84 group-result bits, 26 magnitude bits, 82 product bits, 27 energy bits and 200 SRAM nets. Pulling stage 3 north moves the 100 um onto the group results, and pulling the squarer south moves it onto the products or the SRAM nets. Shortening the distance itself would need the metric SRAMs or the lane array to move, which reopens the SRAM row that the bumps were placed over.
- The drivers of the FFT lane inputs lie on average 117 um from the lanes now and 123 um from the centre of the work memory group, so a fence beside ``u_work`` would not shorten them. It would need about 1,800 um2 there, where 1,347 um2 of FFT cells already sit, and the multipliers pushed out would take the stretch on their 320 operand registers or on the 64-bit write port.

If a later change needs margin on these paths, two changes shorten or balance the wire instead of moving it. The SSS magnitude registers have +85.9 ps on their inputs and +12.4 ps on their outputs, so placing them nearer the squarer should leave about 45 ps on each side (estimate). The 68 capture read registers in the south-east corner drive 121 um on average, against 42 um for those north of the row, and keeping them off that corner would take up to about 5 mm off the lane inputs (estimate). About 250 logic cells, the lane-input selects among them, also sit inside the soft-blocked ring pin channels, which we have not yet looked into.

Spare cells
-----------

The block carries spare cells, so that a fix found after the base layers are made can be done in metal alone. ``flow/spares.tcl`` adds them after global placement and scan stitching, ahead of repair. We divide the core into 8 by 12 tiles of 20.7 x 20.7 um, and each tile takes one group at the free place nearest its centre. A group is two rows of cells, 2.4 um wide, so that it also fits the narrow strips beside the SRAMs. Groups stay out of the macro halos and out of the soft blockages in front of the SRAM pins, so the 39 tiles that these cover whole have none. The 57 groups hold 798 cells in 71 um2 (0.17% of the core). The 627 logic cells among them are 1.1% of the 58,767 synthesized cells of r20, on which the figures of this section were taken.

.. list-table::
   :header-rows: 1

   * - Cell
     - Each group
     - In all
     - Instances in group ``spare_C_R``
     - Largest distance from a cell (um)
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 114
     - ``_nand2_0``, ``_nand2_1``
     - 20.7
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 114
     - ``_nor2_0``, ``_nor2_1``
     - 21.3
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 114
     - ``_inv_0``, ``_inv_1``
     - 20.8
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 57
     - ``_buf``
     - 20.8
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - 57
     - ``_ao21``
     - 21.0
   * - ``OA21x2_ASAP7_75t_R``
     - 1
     - 57
     - ``_oa21``
     - 20.9
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 57
     - ``_mux``
     - 21.0
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 1
     - 57
     - ``_flop``
     - 21.4
   * - ``TIELOx1_ASAP7_75t_R``
     - 3
     - 171
     - ``_tie``, ``_tie_d``, ``_tie_clk``
     -

C and R are the tile's column and row, counted from the south-west corner. The library has no 2:1 multiplexer, so ``AO22x1`` with one of the group's inverters on the select serves as one. All spares are RVT.

Every input is tied low and every output is open:

- The gates' inputs share the group's tie cell ``_tie`` on net ``spare_C_R_low``. The gates, that tie cell and its net are dont_touch, so that repair leaves them alone.
- The flop's D and CLK have a tie cell each (nets ``spare_C_R_flop_d`` and ``spare_C_R_flop_clk``). Repair would otherwise give each pin one of its own. The flop and these tie cells carry no dont_touch, because the clock tree builder stops on a dont_touch flop. With its clock pin held low the flop is never clocked and is no sink of the tree.

An ECO takes the spares it needs by name, moves their pins from the tie net to its own nets and leaves the rest tied.

The largest distance is the Manhattan distance on the placed layout from any cell outside the SRAM pin channels to the nearest spare of that kind. The 870 cells in the channels, where no group is placed, lie up to 72.7 um from a spare. ``scripts/check_layout.py`` prints these figures.

The project's own checks count the spares as follows:

- Scan. The spare flop is a plain ``DFFHQN`` made after the chains are stitched, so no chain holds one and the chain lengths are those of the stitch. ``scripts/check_layout.py`` leaves ``spare_*`` flops out of its check for flops without a scan twin. Its spares check counts the groups and cells and fails on a spare input that is not on a spare tie net or a spare output that drives a net. ``scripts/scan_chains.py`` lists scan flops only.
- Gated flops. No clock reaches a spare flop. ``scripts/gated_flops.py`` counts the flops whose clock pin is tied as ungated and prints their number (57), which takes the share from 99.9% to 99.5%.
- SLVT share. The spares count as RVT cells. The final netlist of r20 has 3,102 SLVT cells of 70,202 (4.4%).
- Utilization. ``scripts/check_layout.py`` counts the spares with the other standard cells, 55.7% of the core after placement on r20, and the final report reads 57.5% after routing.
- Equivalence. The paired proof of the placed netlist against the synthesized one lists the 57 spare flops as unpaired registers of the placed netlist with nothing to compare, and passes.

Estimates
---------

- The SRAMs have a typical timing view only, which stands in at every corner with a 10% derate. Every path that starts or ends at an SRAM is an estimate. No arc of the block's models rests on them, because no port has a path to or from an SRAM.
- The sign-off's power and IR checks add a fixed 3 mW (``power.macro_mw``) to the Liberty power of each of the eleven SRAMs, enabled or not. This is the total that the IR drop rests on, and the one in ``runs/signoff.csv`` and the README. On r39 it is 46.6 mW at full load at 1.064 GHz, of which 8.5 mW are standard cells, 5.1 mW SRAM Liberty power and 33.0 mW the fixed figure, and 48.1 mW at 1.2 GHz (9.5, 5.6 and 33.0 mW). Each SRAM's clock stops when it is not accessed.
- The specification assumes 3 mW for an enabled SRAM and 0.1 mW for a disabled one. With the sign-off's standard cells, ``make workload-reports`` on r39 gives 38.6 mW at full load (10 SRAMs enabled), 22.2 mW in ``measure`` (6) and 1.8 mW in ``idle`` (none) at 1.064 GHz, and 39.6, 22.6 and 1.9 mW at 1.2 GHz. An SRAM counts as enabled when its ``ce_in`` toggles in the workload's window.
- ``make workload-reports`` prints both totals for each workload (``scripts/power_units.py table``). Both rest on assumed SRAM power, so they and the IR drop are estimates. The power shares count standard cells only.
- The SRAMs have no layout, so DRC and LVS read them as black boxes, and the GDS holds them as empty cells.

Open items and known weaknesses
-------------------------------

- On r39, the closing layout of release 1.4.2, the sign-off's size, timing, clock, electrical, power and IR checks pass at both grades, and so do the project's own checks. The ``measure`` power share, which the sign-off command does not measure, is 43.2% of ``full_load`` at 1.064 GHz against 45% (3.690 of 8.540 mW, ``scripts/power_share.py``) and 42.9% at 1.2 GHz. ``README.md`` gives every target against its result.
- The SRAMs have typical timing views only, so their paths are estimates at every corner (see Estimates).
- Hold slack at FF on r39 is +8.1 ps in both modes. Flat timing at the chip can read hold a few ps worse than the block alone, so the chip should time the block flat with the netlist and SPEF, not only with the models.
- The flow repairs hold after routing and recovers leakage on the sign-off's extraction of the routed DEF, so the two read the same hold at every capture SRAM data input (on r34, +9.81 ps at the worst, ``runs/r27_power_recovery.rst``); on r26 the flow's own extraction read them up to 5.9 ps better.
- A PSS lag is still chosen per half-frame on the 2-sample grid of the decimated correlation, and for a cell near the noise in every half-frame it can still be up to 6 samples off (``doc/plan.rst``, Known weaknesses).
