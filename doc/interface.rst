Interface
=========

The engine is seen through four port groups: the front-end sample stream, the report stream with its interrupt, the APB register port, and the scan ports. This document gives what is seen at them, fully enough to verify the block from its ports.

Ports
-----

All budgets count from the mean clock arrival at the registers, because the front end and the modem DSP are balanced to the same tree.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - east, middle
     -
     - core clock, 940 ps at the 1.064 GHz grade and 833 ps at the 1.2 GHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - east, middle
     - one ``clk`` period
     - core reset, active low, at least 4 cycles
   * - ``fe_valid``
     - in
     - 1
     - ``clk``
     - west
     - input 420 ps
     - a sample is on ``fe_data``, at most once in 40 cycles
   * - ``fe_data``
     - in
     - 32
     - ``clk``
     - west
     - input 420 ps
     - I in 31:16, Q in 15:0, two's complement
   * - ``fe_subframe``
     - in
     - 1
     - ``clk``
     - west
     - input 420 ps
     - sampled with ``fe_valid``, marks the first sample of a subframe
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - output 375 ps
     - a report word is on ``rpt_data``
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - east
     - output 375 ps
     - report word
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - east
     - input 420 ps
     - the receiver takes the word
   * - ``irq``
     - out
     - 1
     - ``clk``
     - east
     - output 375 ps
     - interrupt, active high, level
   * - ``pclk``
     - in
     - 1
     -
     - east
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - east
     - one ``clk`` period
     - APB reset, active low
   * - ``apb_*``
     - in, out
     -
     - ``pclk``
     - east
     - 4.5 ns each way
     - APB3 slave with ``apb_pready`` and ``apb_pslverr``, 12-bit byte address
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - 40% of the period
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - 40% of the period
     - chain inputs, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - 40% of the period
     - chain outputs

Every data input is driven by ``BUFx4_ASAP7_75t_R``, the clocks by ``BUFx8_ASAP7_75t_R``, and every output sees 10 fF.

Front end
---------

A sample is taken in every cycle with ``fe_valid`` high. Samples must be at least 40 cycles apart (the real rate is one in 554 or 555 cycles at 1.064 GHz and one in 625 at 1.2 GHz), because the PSS correlator evaluates one lag per decimated sample. A closer sample is a protocol error that the RTL asserts against. Sample times count the samples taken since the core reset, modulo 2^24, and every timing in a report is in these units.

Report stream
-------------

``rpt_valid`` and ``rpt_data`` follow the usual valid/ready rule: a word is transferred in a cycle with both ``rpt_valid`` and ``rpt_ready`` high, and ``rpt_data`` is stable while ``rpt_valid`` waits for ``rpt_ready``. Reports leave in the order in which they were made. When the eight-word report FIFO is full the job that makes reports waits, so no report is ever dropped.

.. include:: interface/reports.rst

.. include:: interface/registers.rst

Resets
------

- A core reset alone (``rst_n``) ends every job, empties the report FIFO, clears ``irq`` and the interrupt status, and stops any capture. After it the scheduler writes 0 to all 64 contexts in 64 cycles (``STATUS.initializing``). Samples are ignored while the core is in reset, ``rpt_valid`` is low, and an APB transfer ends with ``apb_pslverr`` and has no effect. The first sample after the reset has time 0.
- An APB reset alone (``presetn``) ends an open APB transfer. The core domain keeps its state and jobs, and ``apb_pready`` stays low until the APB domain's reset tail has ended.
- In the first cycle after the core reset ends, samples are taken, reports flow and jobs can start. The APB side learns of the end of a core reset through its synchronizer, so an APB transfer can still end with ``apb_pslverr`` and no effect for up to 7 ``pclk`` cycles after it.
- In the first cycle after the APB reset ends, a transfer is taken. It has more wait states than usual, since the APB side first completes its reset flag handshake with the core side (Registers, Resets).
