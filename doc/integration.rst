Integration notes
=================

The block is delivered as a flat hard macro with its GDS, LEF, Liberty views at the slow, typical and fast corners, the final netlist, SPEF and the SDC of each mode. This note lists what the chip top must provide around it.

Clocks and resets
-----------------

- ``clk`` enters at the middle of the east edge. The front end and the modem DSP must be balanced to the same tree, because every port budget counts from the mean clock arrival at the block's registers.
- ``pclk`` is asynchronous to ``clk``. Both may stop.
- ``rst_n`` and ``presetn`` are asynchronous, active low, and sampled inside the block. Hold ``rst_n`` low for at least 4 cycles of a running ``clk`` and ``presetn`` for at least 4 cycles of ``pclk``.
- In scan shift both clocks run at 200 MHz, ``scan_en`` is 1, and chain 15 is the ``pclk`` chain.

Power
-----

The block has one supply, VDD, and ground, VSS, at 0.63 V at the slow corner. M8 and M9 carry only power. The supply comes from one 50 um bump array with VDD and VSS bumps alternating in a checkerboard, each with a 16 um landing pad on the block's M9 straps. The array's origin is a VDD bump at (10.0, 29.3) um from the die's south-west corner, with columns at x = 10, 60, 110 and 160 um and rows at y = 29.3 to 229.3 um, 20 bumps in all on the 168.05 x 251.10 um die. A VSS bump at (60, 229.3) sits over the first SSS metric SRAM and a VDD bump at (110, 229.3) over the fourth, and over the capture row a VSS bump at (60, 29.3) and a VDD bump at (110, 29.3). ``scripts/bumps.py`` writes the feed points on the M9 straps under each 16 um pad from the final DEF, and the sign-off configuration takes them as the power sources.

The block's static drop is at most 3% per rail at 1.25 times its full-load power. The chip top must budget its own drop on top of that, since drops of the levels add.
