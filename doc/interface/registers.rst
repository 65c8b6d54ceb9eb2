Registers
---------

Software programs the engine through an APB3 slave on ``pclk``. The slave (``ncs_apb_bridge``) passes each transfer to the register file (``ncs_regs``) in the core clock domain over a four-phase handshake, and the register file answers with the read data and an error flag. Every transfer therefore has wait states, and the master must honour ``apb_pready``. Addresses are byte addresses of 32-bit registers, and reserved bits read as 0 and ignore writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x4E43_5301
     - [31:0] block identifier, a constant
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``irq_enable``, gates the ``irq`` port. [1] ``counter_clear``, a write of 1 clears the three event counters. It reads as 0.
   * - 0x008
     - ``COMMAND``
     - RW
     - 0
     - [2:0] ``op`` (1 search, 2 detect, 3 measure), [13:8] ``first`` context, [20:14] ``count`` (1 to 64). A write issues the command to the scheduler. A read returns the fields of the last command written.
   * - 0x00C
     - ``STATUS``
     - R
     - 0
     - [0] ``busy``, [3:1] current ``op``. The remaining bits are the scheduler's and are listed with it.
   * - 0x010
     - ``REPORT_LEVEL``
     - R
     - 0
     - [3:0] words held in the report FIFO, 0 to 8
   * - 0x014
     - ``INT_STATUS``
     - R, W1C
     - 0
     - [7:0] one bit per scheduler event: [0] job done, [1] report pushed, [2] command refused, [7:3] as the scheduler defines. An event sets its bit, and a write of 1 clears it.
   * - 0x018
     - ``INT_ENABLE``
     - RW
     - 0
     - [7:0] one enable per ``INT_STATUS`` bit
   * - 0x020
     - ``CFG_SEARCH``
     - RW
     - 0
     - [2:0] ``log2n``, [7:3] ``shift``, [20:8] ``threshold``
   * - 0x024
     - ``CFG_DETECT``
     - RW
     - 0
     - [4:0] ``repetitions`` (0 means 1), [6:5] ``spacing`` in half-frames (0 means 1), [7] ``measure`` each detected cell in the same window
   * - 0x028
     - ``CFG_MEASURE``
     - RW
     - 0
     - [31:0] measurement settings, listed with the scheduler
   * - 0x02C
     - ``CFO_STEP``
     - RW
     - 0
     - [15:0] signed derotation phase step per sample, in units of 2^-16 turn
   * - 0x030
     - ``COUNT_JOBS``
     - R
     - 0
     - [15:0] job done events, wrapping
   * - 0x034
     - ``COUNT_REPORTS``
     - R
     - 0
     - [15:0] report pushed events, wrapping
   * - 0x038
     - ``COUNT_REFUSED``
     - R
     - 0
     - [15:0] command refused events, wrapping
   * - 0x800 to 0xFFC
     - ``CONTEXT``
     - RW
     - none
     - context c (0 to 63), word w (0 to 7) at 0x800 + 32 c + 4 w, bits [32 w + 31 : 32 w] of the 256-bit context

``irq`` is driven by a flop and is high while ``CONTROL.irq_enable`` is 1 and any ``INT_STATUS`` bit is set together with its ``INT_ENABLE`` bit, one cycle late. An event pulse in cycle t sets its status bit in cycle t + 1, and an enabled bit raises ``irq`` in cycle t + 2.

Errors
~~~~~~

A transfer ends with ``apb_pslverr`` in these cases, and then it has no effect and ``apb_prdata`` is 0:

- the address is in none of the rows above (0x01C, and 0x03C to 0x7FC), or its bits 1:0 are not 0 (a read of 0x002 is refused);
- it writes ``ID``, ``STATUS``, ``REPORT_LEVEL`` or a counter;
- the core domain is in reset, or the flag handshake that follows a core reset has not completed (below).

Every other transfer completes without error, including context accesses. We answer unmapped addresses with an error rather than with zero, so that a wrong address in the driver shows at its first access. APB3 has no byte strobes, so every access covers a whole register. An unaligned address is refused rather than rounded down, for the same reason.

Transfers
~~~~~~~~~

The APB side takes a transfer in its first access phase cycle, registers ``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata``, and raises ``bridge_req``. They stay stable while the request is high. The core side sees the request through two flops, captures the transfer, performs it, and raises ``bridge_ack`` with ``bridge_rdata`` and ``bridge_error``, which stay stable while the acknowledge is high. The APB side sees the acknowledge through two flops, registers the data into ``apb_prdata`` and ``apb_pslverr``, asserts ``apb_pready`` for one cycle and lowers the request. The core side then lowers the acknowledge when it sees the request low. The APB side starts the next request only after it has seen the acknowledge low, so that every level is seen by the other side both high and low.

A write returns ``apb_prdata`` of 0. With the core idle, a register transfer has four wait states, also when it follows directly on another transfer, but the first one after an APB reset has more (Resets). A context transfer has four or more, as many as the scheduler needs to serve it (below).

Every signal of the handshake comes from a flop, every level is taken into the other domain by ``ncs_sync``, and the data are captured into the other domain only by registers enabled from a synchronized level while that level holds them stable:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Taken by
   * - ``bridge_req``
     - ``pclk``
     - ``ncs_sync`` in ``clk``
   * - ``bridge_write``, ``bridge_addr``, ``bridge_wdata``
     - ``pclk``
     - registers enabled by the synchronized request
   * - ``bridge_ack``
     - ``clk``
     - ``ncs_sync`` in ``pclk``
   * - ``bridge_rdata``, ``bridge_error``
     - ``clk``
     - registers enabled by the synchronized acknowledge
   * - ``core_reset_flag``
     - ``clk``
     - ``ncs_sync`` in ``pclk``
   * - ``core_reset_flag_ack``
     - ``pclk``
     - ``ncs_sync`` in ``clk``
   * - ``apb_reset_flag``
     - ``pclk``
     - ``ncs_sync`` in ``clk``
   * - ``apb_reset_flag_ack``
     - ``clk``
     - ``ncs_sync`` in ``pclk``

Context window
~~~~~~~~~~~~~~

An access to 0x800 to 0xFFC becomes one request on the scheduler's context port. ``ctx_req`` rises with ``ctx_write``, ``ctx_addr`` (address bits 10:2) and ``ctx_wdata``, all from flops, and they stay stable until the scheduler answers. The scheduler answers each request with exactly one ``ctx_ack`` pulse of one cycle, with ``ctx_rdata`` valid in that cycle for a read. ``ctx_req`` is low from the cycle after ``ctx_ack``, and stays low for at least one cycle before the next request. The scheduler must include ``ctx_req`` in its clock gate enable.

The scheduler interleaves these accesses with its own, so their order against a running job is free. A read during a job returns the word either before or after a job's update, and a job may overwrite a word written during it. Software should therefore write contexts only while ``STATUS.busy`` is 0.

Report FIFO
~~~~~~~~~~~

The report FIFO holds eight 64-bit words between the scheduler and the report stream. The scheduler must push only while ``full`` is low, and the FIFO asserts against a push while full. ``full`` and ``level`` describe the FIFO at the start of a cycle, so a word taken from the stream in a cycle does not make room for a push in that cycle. A pushed word appears on ``rpt_data`` at the earliest in the next cycle. A push and a pop in the same cycle leave the level unchanged.

Same-cycle outcomes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - an event sets an ``INT_STATUS`` bit that a write clears
     - the bit stays set, so the event is not lost
   * - a read of ``INT_STATUS`` or a counter, and an event
     - the read returns the value before the event
   * - ``CONTROL.counter_clear`` and an event
     - the counter restarts from that event, at 1
   * - a ``COMMAND`` write while the scheduler is busy
     - the command is refused, which is a command refused event
   * - a context access and a job's access to the same context
     - the order is free (above)
   * - a report pop and a push at level 8
     - the push waits for the next cycle

Resets
~~~~~~

The core domain (``rst_n``) and the APB domain (``presetn``) are reset independently, and neither reset alone hangs the bus.

- While its reset is high, the core side sets ``core_reset_flag``, a flop that stays high until it sees ``core_reset_flag_ack`` high. The APB side drives ``core_reset_flag_ack`` from its synchronized copy of the flag. While that copy is high, a transfer in progress ends at once with ``apb_pslverr`` and its request is lowered, and a new transfer also ends with ``apb_pslverr`` without a request. The flag lets ``pclk`` see a core reset of the minimum 4 ``clk`` cycles, which is shorter than one ``pclk`` period.
- The core side serves no request while ``core_reset_flag`` is high. After the flag has fallen, it waits to see ``bridge_req`` low before it serves one. Its synchronizer of the request resets to 1, so a request that was raised before the reset is never taken for a new one.
- The APB side lowers the request of a transfer that it ends with ``apb_pslverr`` no later than it raises ``core_reset_flag_ack``, and it raises no new request until it has seen the flag fall. A request that is open when a core reset starts, or that the APB side raises after the reset but before it has seen the flag, is therefore never performed after the reset. Such a transfer ends with ``apb_pslverr`` and has no effect.
- Until the flag handshake has completed, a new transfer ends with ``apb_pslverr`` and has no effect. A transfer whose access phase begins 7 or more ``pclk`` cycles after the core reset ends is served normally.
- A transfer that the core side performed before the reset started, while its acknowledge had not yet reached the APB side, also ends with ``apb_pslverr``. The reset clears every register and every context, so such a transfer leaves nothing.
- While the APB domain is in reset and in its two-cycle reset tail, ``apb_pready`` is low and no transfer is taken. A transfer held by the master is taken in the first cycle after the tail.
- A request that was raised before the APB reset is still performed by the core side. If the request falls before the core side has answered it, the core side gives no acknowledge for it.
- While its reset is high, the APB side sets ``apb_reset_flag``, a flop that stays high until it sees ``apb_reset_flag_ack`` high. The core side raises ``apb_reset_flag_ack`` once it is idle with the request seen low and its acknowledge low, and lowers it when it sees the flag low. The APB side raises no request until the flag has fallen and it has seen the acknowledge low again. A new transfer after the APB reset is therefore served on its own and never receives the answer of a transfer from before the reset, also when ``clk`` stopped in between. It waits for the handshake, so a register read whose setup phase falls in the first cycle after the tail has eight wait states with ``clk`` at 940 ps and ``pclk`` at 10 ns, and a transfer waits as long as ``clk`` is stopped.
- A core reset empties the report FIFO, and ``rpt_valid`` is low while the core is in reset. The reset clears ``INT_STATUS``, the counters and ``irq``.
