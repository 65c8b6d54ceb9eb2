Own checks
==========

The sign-off command does not measure every target of the specification. We cover the rest with short scripts of our own: clock gating, the SLVT share, clock insertion delay and skew, the power shares of the workloads, unknown control outputs after reset and the scan chains. Each script prints what it measured on one line, such as ``FIGURE gated_flop_pct 99.9``, and exits with a non-zero status when the target is missed. It also fails when it cannot measure, for example on a missing file, a netlist line it cannot read or a power report without the expected rows, and then prints no figure.

Checks
------

The make targets come from ``scripts/checks.mk``. Their inputs default to files under ``build/flow/`` and can be set on the command line (``make check-gating CHECK_NETLIST=build/flow/final.v``).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Command
   * - At least 90% of flops behind a clock gate
     - ``scripts/gated_flops.py``
     - netlist, ``CHECK_NETLIST`` (``synth.v``)
     - ``make check-gating``
   * - SLVT at most 35% of cells
     - ``scripts/vt_share.py``
     - netlist, ``CHECK_NETLIST`` (``synth.v``)
     - ``make check-vt``
   * - Insertion delay at most 350 ps and skew at most 80 ps on ``clk``
     - ``scripts/clock_insertion.tcl``
     - ``FINAL_DEF`` (``final.def``), ``FINAL_SPEF`` (``final.spef``), functional constraints
     - ``make check-clock``
   * - Standard-cell power of ``idle`` at most 15% and of ``measure`` at most 45% of ``full_load``
     - ``scripts/power_share.py``, ``scripts/power.tcl``
     - ``FINAL_NETLIST`` (``final.v``), ``FINAL_SPEF``, activity of the three workloads
     - ``make check-power``
   * - No unknown control output after reset
     - ``scripts/four_state.py``
     - RTL from ``design.json``, or ``FOUR_STATE_NETLIST``
     - ``make check-four-state``
   * - Every scan chain shifts a pattern through
     - ``scripts/scan_shift.py``
     - ``FINAL_NETLIST``, stitch log ``SCAN_LOG``
     - ``make check-scan``

Clock gating and SLVT share
---------------------------

``gated_flops.py`` reads the flat netlist and follows the clock pin of every flop back to a clock port. The trace passes through buffers, inverters and clock gates and counts the gates on the way. A flop is gated when at least one gate lies between it and ``clk`` or ``pclk``. Any other cell on a clock path, an undriven clock net or a clock from another port stops the check, since the share would then be a guess. For information it also lists the flops under ``u_sss`` by the number of gate levels above them, because the lane flops may sit behind two or three gate levels under the insertion limit.

``vt_share.py`` counts the standard cells of the same netlist by flavor. Tap, fill and decap cells carry no logic and are left out, and so are the SRAM macros.

Clock insertion and skew
------------------------

``clock_insertion.tcl`` runs in the timer on the routed DEF (or a netlist) with its SPEF, the slow-corner Liberty of every flavor, the macros' Liberty and the functional constraints, with the clocks propagated. The sinks are the clock pins of every register and SRAM on the rising edge of ``clk``. The insertion delay is the latest arrival at a sink, and the skew is the latest minus the earliest. Both use the late arrival, so they include the 5% OCV derate of the constraints. The sorted list of sinks goes to ``build/checks/clock_sinks.txt``.

Power shares
------------

The activity comes from gate-level runs of the final netlist with the testbench, one run for each of ``full_load``, ``measure`` and ``idle`` (``make power-activity`` in ``tools/sim.mk``). The bench marks each power window with the lines ``FIGURE <workload>_start_ns`` and ``FIGURE <workload>_end_ns``. A first run finds the window, and a second writes the activity of ``ncs_tb.dut`` over that window only.

The simulator writes activity per net, while the timer reads it per instance pin. ``power_share.py`` therefore copies each net's counts to every pin on it, and it fails when fewer than 90% of the pins get activity. It then runs ``power.tcl`` once for each workload and keeps the ``report_power`` output as ``build/power/power_<workload>.rpt``. Standard-cell power is the sum of the sequential, combinational and clock rows, so the SRAM macros are left out.

With ``--busy-register`` the script also prints the share of each window in which that register holds 1, read from the activity of its output net (``FIGURE full_load_fft_busy_pct`` for ``u_fft.fft_busy``). It fails when the register is missing or its output is unknown for more than 1% of the window.

Note that the timer gives every net above the first clock gates the full clock rate, whatever the activity file says. Below a gate it takes the simulated activity. This matches the design, whose root clock runs in every workload, but it means a workload cannot be made cheaper by stopping the root clock in the bench.

Four-state run
--------------

``four_state.py`` runs ``tests/checks/tb_four_state.sv`` on ``ncs_top`` with the project's clock-gate and SRAM models, or on a netlist with the kit's cell models. The bench holds both resets for 12 ``pclk`` cycles with both clocks running, releases them and waits 8 ``clk`` cycles. It then runs 400 ``clk`` cycles with idle inputs and counts the samples in which ``rpt_valid``, ``irq`` or ``scan_out`` (at each falling ``clk`` edge), or ``apb_pready`` or ``apb_pslverr`` (at each falling ``pclk`` edge) is not 0 or 1. The figure is the number of those outputs that were ever unknown, and it must be 0.

Scan shift
----------

``scan_shift.py`` holds ``scan_en`` high, runs both clocks together and drives a new random bit into every ``scan_in`` each cycle for twice the longest chain (1,000 flops by default) plus 64 cycles. For each chain it finds the shortest delay at which ``scan_out`` repeats ``scan_in`` on every later cycle, either plainly or inverted, since ``SDFH`` has only ``QN``. That delay is the chain length, and it must match the length that the stitch step logged (``NCS scan: chain 3 of 985 flops``). The figure is the number of chains that pass, and it must be 16.

Gate-level runs use the kit's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit has models of its RVT cells only, so the scripts write a copy with the modules renamed for each flavor into their build folder. Nothing of the kit is kept in the repository.

Tests of the checks
-------------------

``tests/checks/run.py`` (``make test-checks``) runs every script on an input that must pass and on inputs that must fail. A missed target must end with a non-zero status and a figure, and an input that cannot be measured with a non-zero status and no figure. With ``--layout`` it also builds the flow's own ASAP7 ``gcd`` design through routing in ``build/checks/gcd`` and runs the clock and power checks on it.

.. list-table::
   :header-rows: 1

   * - Script
     - Must pass
     - Must miss its target
     - Cannot measure
   * - ``gated_flops.py``
     - ``gated_good.v``, 9 of 10 flops gated
     - ``gated_bad.v``, 2 of 4 flops gated
     - ``gated_broken.v``, clock through a NAND
   * - ``vt_share.py``
     - ``gated_good.v``, 11% SLVT
     - ``vt_bad.v``, 40% SLVT
     - ``truncated.v``
   * - ``clock_insertion.tcl``
     - gated example written by the runner
     - ``clock_bad.v`` with ``clock_bad.spef``, 250 ps skew
     - missing SPEF
   * - ``power_share.py``
     - gated example with its three workloads, and the busy share of one of its registers
     - the same with the gates left open in ``idle``
     - activity without the named scope, and a busy register that the netlist lacks
   * - ``four_state.py``
     - RTL of ``ncs_top``
     - ``four_state_bad.sv``, ``irq`` from a flop without reset
     - missing source file
   * - ``scan_shift.py``
     - ``scan_good.v``, chains of 3 and 2 flops
     - ``scan_bad.v``, second chain cut
     - two chains given one length

The gated example is a netlist of four banks of 16-flop Johnson counters, each behind its own clock gate, with a short SPEF for its clock nets. The runner writes both into ``build/checks/tests/example`` and simulates it with ``tb_power_example.sv``. On ``gcd``, which has no clock gates, the idle workload of ``tb_gcd_power.sv`` draws more than half of the full-load power, so the power check must fail there too.

Surviving mutants
-----------------

The sign-off's mutant check passes on the RTL of release 1.1 at its bars (26 of 30 drawn over all modules caught, 17 of 20 in control logic, in a CI dry run of ``9fad108``), with seven survivors. On release 1.0 (r13) six survived, 26 of 30 and 18 of 20 caught. They are weaknesses of the bench, listed here until a test catches each. The top-level bench is held fixed for the power work of 1.1, so none got a new test there.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Probable reason, from reading the RTL only
   * - ``ncs_top.sv``: ``search_start`` stuck at 1 in the capture unit's ``rot_request``
     - The derotation then runs for every sample, as in 1.0. The PSS correlator takes derotated samples only while a search waits or runs, so only power shows it. The scheduler's gate enable stuck at 1, a survivor of 1.0, is no longer drawn since its expression changed.
   * - ``ncs_fft.sv``: ``stage == STAGE_LAST`` stuck at 1 in the last-stage gate's enable
     - The last-stage gate then opens in every busy cycle, and its registers still load behind their own valid flags, so only power shows it.
   * - ``ncs_pss.sv``: bit 0 of ``LAST_READ`` inverted in the last-stage compare
     - The stage then ends one read early or late, which no bench case turns into a wrong metric.
   * - ``ncs_sram_256x128.sv``: a capture SRAM's enable stuck at 1
     - An enabled SRAM that is neither read nor written changes no output. The wrapper's check ``enable without an access`` would report it, but mutant runs are simulated without assertions. The sign-off fault ``sram_enable_idle`` ties the same enable high and shows that the check is live in the sign-off's bench runs.
   * - ``ncs_sync.sv``: a synchronizer's reset stuck at 0
     - The synchronizer flushes its stages within two cycles after reset, before any output is judged.
   * - ``ncs_sss_lane.sv``: ``seq_run && seq_odd`` inverted
     - The lane's even/odd sequence state is rebuilt at the next pass, so the cases give the same best hypothesis.
   * - ``ncs_sched_context.sv``: ``!ctx_ack`` stuck at 1 in the APB pending flag
     - A context access over APB is then served one arbitration later, which no run times.
