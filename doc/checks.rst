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

``gated_flops.py`` reads the flat netlist and follows the clock pin of every flop back to a clock port. The trace passes through buffers, inverters and clock gates and counts the gates on the way. A flop is gated when at least one gate lies between it and ``clk`` or ``pclk``. A flop whose clock pin is held by a tie cell (a spare flop) counts as ungated. Any other cell on a clock path, an undriven clock net or a clock from another port stops the check, since the share would then be a guess. For information it also lists the flops under ``u_sss`` by the number of gate levels above them, because the lane flops may sit behind two or three gate levels under the insertion limit.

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

Top-level bench
---------------

``tb/ncs_tb.sv`` runs one case of ``tests/cases`` per run (``+test=NAME``). A case is a register program, the front-end samples and the expected report words, all written by ``model/gen_cases.py`` from the reference model, and the bench compares every report word in order. The sign-off runs all twelve cases on the RTL, on both netlists and under every mutant.

Release 1.2 adds ``fade`` for the lag record of the PSS correlator. Cell 217 is 25 dB down in the last of four searched half-frames, where noise and a steady cell of another root make its best lag 3 in place of 0. On the RTL of release 1.1 (``d833f9b``) with this bench the run fails on three of its seven reports, the candidate, the SSS result and the measurement of cell 217:

.. code-block:: text

   ERROR at 1446514.8 ns: report 1 is 1068b9938d9b7000, expected 1068b9938c1b6400
   ERROR at 1680625.5 ns: report 5 is 305b208039dc1080, expected 305b208052ad1e80
   ERROR at 1680635.9 ns: report 6 is 405b3000006a1c6d, expected 405b300000751ed8
   run fade: 7 reports, 44687 samples, 1789911 cycles
   BENCH FAIL

By the model (``python3 model/gen_cases.py --fade-figures``, with ``--model`` pointing at the model of ``d833f9b`` for release 1.1), the faded cell is timed as follows.

.. list-table::
   :header-rows: 1

   * - Release
     - Recorded lag
     - Timing error
     - RSRP against the same cell without the fade
     - SSS metric against no fade
   * - 1.1, last half-frame's lag
     - 3
     - +6 samples
     - 106 against 117, -0.43 dB
     - -1.55 dB
   * - 1.2, lag record
     - 0
     - 0
     - 117 against 117, 0.00 dB
     - 0.00 dB

With the lag record in the model every earlier case regenerates byte for byte, since none of them has a position whose last half-frame loses to an earlier one. Two cases changed for the surviving mutants (see below), and each keeps what it checked:

- ``search`` takes its subframe mark at sample 100 in place of 120 and raises the search command by a transfer of its own, timed so that the command reaches the scheduler 5 cycles after the mark is taken. The search must then begin with the next mark, 1,920 samples later. The run grows from 391,000 to 467,808 cycles. Its nine reports against a FIFO of eight are kept.
- ``core_reset`` ends with a context write raised while the scheduler clears the contexts after a core reset, cut by a one-cycle APB reset, and a read of another word of that context, which must return 0 and not the stale data of the read before.

The runs are long because each one streams its samples at the 40-cycle minimum spacing of the front end (review case DR-02), except ``idle``, which takes 32 samples at the real rate. We looked for time to cut and found none that keeps what a case checks. Lead-in stretches are under 1% of a run, and an instruction count of ``measure`` put the bench's own code at a few percent of the simulation, with the design's gated clocks taking most of it. Two rewrites of the report wait loop cost 0.9% and 7.3% more instructions, so the bench stayed as it was. The times below are the simulator's wall times in the sign-off's bench check (``signoff run --only bench``, four runs side by side), for release 1.1 from a run on its cases and for release 1.2 on the cases of this release. Identical runs varied by about 25%.

.. list-table::
   :header-rows: 1

   * - Case
     - 1.1 (s)
     - 1.2 (s)
     - What sets it
   * - ``registers``
     - 0.18
     - 0.18
     - APB transfers, 15,180 cycles
   * - ``backpressure``
     - 0.06
     - 0.07
     - nine job errors and the drain, 4,584 cycles
   * - ``apb_reset``
     - 0.30
     - 0.23
     - 600 samples and the transfers around the reset
   * - ``core_reset``
     - 0.30
     - 0.21
     - three core resets, an APB reset and quiet checks, 450 samples, 23,393 cycles
   * - ``idle``
     - 0.29
     - 0.16
     - 32 samples at the real rate, 20,106 cycles
   * - ``measure_load``
     - 1.76
     - 2.24
     - one capture window, 4,091 samples
   * - ``measure``
     - 1.82
     - 1.28
     - one capture window, 4,091 samples
   * - ``full_load``
     - 4.97
     - 4.61
     - two capture windows, 10,766 samples
   * - ``search``
     - 5.36
     - 5.39
     - a search of one half-frame that waits for the second mark, 11,628 samples (9,728 in 1.1)
   * - ``detect``
     - 26.4
     - 20.0
     - six windows on the half-frame grid, 58,147 samples
   * - ``fade``
     - (new)
     - 16.2
     - a search of four half-frames and one window, 44,687 samples
   * - ``search16``
     - 68.3
     - 68.1
     - a search of sixteen half-frames, 153,665 samples

The runs take about 119 s together against the sign-off's aim of 40 s, so the aim is not met, and the sign-off notes it. ``search16`` alone needs 6.15 million cycles at the minimum spacing (50.7 s when run alone), and ``detect`` and ``fade`` follow from the half-frame grid of their windows and searches. The three power windows (``full_load`` 30,464 ns with 66 transforms, ``measure`` 3,287 ns with eight CRS transforms, ``idle`` 10,419 ns) are exactly those of release 1.1.

Surviving mutants
-----------------

The sign-off's mutant check passes on the RTL of release 1.1 at its bars (26 of 30 drawn over all modules caught, 17 of 20 in control logic, in a CI dry run of ``9fad108``), with seven survivors. On release 1.0 (r13) six survived, 26 of 30 and 18 of 20 caught. Two of the seven are now caught by added stimulus in existing runs, and each has a sign-off fault that plants it, so that a change to the bench that loses the test fails the fault check. The other five change nothing at the ports of ``ncs_top``, as argued below, and stay listed. Two of them show in power only.

With the two tests the check catches 28 of 30 over all modules and 18 of 20 in control logic, on the RTL of ``cc259f5`` with the ``search`` and ``core_reset`` cases regenerated. In that run the SRAM enable mutant was set aside by the sign-off's rule for a RAM's idle pins, and the other four below survived.

Mutant runs are simulated without assertions, and the bench sees the block only at its ports, as the sign-off requires of a bench. A mutant that only power can show is therefore out of reach of any run.

Caught by added tests
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Fault
   * - ``ncs_top.sv``: ``search_start`` stuck at 1 in the capture unit's ``rot_request``
     - Run ``search``. The search command reaches the scheduler 5 cycles after the subframe sample 100 was taken. The sample time T of the command is then 101, so the search must begin with the next marked sample (2,020), because a search begins with a sample accepted in or after its ``search_start`` cycle. With the mutant every sample is derotated, sample 100 reaches the PSS correlator after ``search_start``, and the search base and every report of the search differ.
     - ``derotation_always_on``
   * - ``ncs_sched_context.sv``: ``!ctx_ack`` stuck at 1 in the APB pending flag
     - The scheduler's unit bench (``tests/unit/sched``) checks that the context port answers each request with exactly one ``ctx_ack``, in a cycle in which the request is high. With the mutant the port takes a request again in the cycle of its acknowledge and answers it a second time after the request has fallen. The locked bench cannot show it (see Survivors).
     - ``context_request_twice``

The search test depends on cycle timing. The marked sample is sent a fixed number of ``clk`` cycles after the ``pclk`` edge that starts the command's transfer, and the test catches its mutant when the sample is taken 1 to 9 cycles before the command reaches the scheduler. The case sits in the middle of that window. A change of the bench's APB timing or of the handshake latency can move the window away, which the fault then reports. The 1.2 GHz grade runs the same bench with ``clk`` at 833 ps and ``pclk`` unchanged, and the search test still catches its mutant there (the fault ``derotation_always_on`` fails the bench at both grades). ``context_request_twice`` names the scheduler's unit bench as its command, so it is planted at both grades (``signoff/ncs_common.toml``).

On the RTL of release 1.3 the mutant check at 1.064 GHz catches 29 of 30 over all modules and 18 of 20 in control logic, with three survivors listed below: the PSS bit 0 of ``LAST_READ`` (draw 1), the SSS lane condition ``seq_run && seq_odd`` inverted (draw 96) and the FFT last-stage gate enable stuck at 1 (draw 106). The report FIFO change (``doc/plan.rst``, "Speed grade of 1.2 GHz") made no new survivor. The APB unit bench, which drives the report stream, passes unchanged on the new FIFO, and no other unit bench changed. At 1.2 GHz the release run of ``make signoff`` (release commit ``5e4b5fe``) catches 29 of 30 and 17 of 20, with the same three survivors and a fourth, draw 101: ``!ctx_ack`` stuck at 1 in ``rtl/ncs_sched_context.sv``, line 98, which the ``core_reset`` case catches only at 1.064 GHz, as above. The locked bench cannot catch it at 833 ps, since its core reset release then falls outside the 7-cycle window in which the second context request shows at the ports. It stays listed as a survivor of the 1.2 GHz grade.

On the RTL of release 1.4, with the SRAM clock gates and the report FIFO's storage gate (``doc/plan.rst``, "Power recovery at both grades"), the release run of ``make signoff`` (release commit ``a748cd3``) catches 28 of 30 over all modules and 18 of 20 in control logic at 1.064 GHz, and 28 of 30 and 17 of 20 at 1.2 GHz. The RTL change moved the draw: the survivors are draws 1 (the PSS bit 0 of ``LAST_READ``), 26 (the reset of the request synchronizer's second stage in ``ncs_regs`` stuck at 0), 96 and 106, each listed below with the reason no output shows it, and at 1.2 GHz draw 101 as in 1.3. Draw 21, a capture SRAM gate's enable stuck at 1 at the macro's ``ce_in``, was set aside by the sign-off's rule for a RAM's idle pins and redrawn; the wrapper's assertion reports it in every bench run, and the fault ``sram_enable_idle`` shows that check live. Draw 24, ``u_core_reset.stage1`` inverted, hung the ``backpressure`` run and is not among the survivors. The bench is locked for release 1.4, so no case was added for the survivors.

On the RTL of release 1.4.1, with the range check in 8 bits, the reserved bits of ``COMMAND`` and the APB reset flag handshake, the release run of ``make signoff`` catches 28 of 30 over all modules and 17 of 20 in control logic at both grades. The survivors are draws 1, 26, 96 and 106 as in 1.4, and draw 101 at both grades, since the handshake took away the meeting of a second context acknowledge with a later request that the ``core_reset`` case had shown at 1.064 GHz. The bench is locked, so no case was added.

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``ncs_fft.sv``: ``stage == STAGE_LAST`` stuck at 1 in the last-stage gate's enable
     - The last-stage gate then opens in every busy cycle of a transform instead of in the last stage only. Every register behind it loads only behind a flag that a last-stage point sets: the header word on a header read in the last stage, the result registers on a multiplied point of the last stage, the packed points on a result and the CRS outputs on a last-stage CRS point. In the load and middle stages none of these flags is set, and a reset already opens the gate, so the extra edges load nothing. H, X, the CRS subcarriers and ``fft_done`` are the same in every run with transforms (``detect``, ``measure``, ``measure_load``, ``full_load``). Only the clock power of the gate's fan-out differs.
   * - ``ncs_sram_256x128.sv``: a capture SRAM's enable stuck at 1
     - The macro of ring bank 0 is then enabled in every cycle. Without a write strobe it only reads the word at its address register, and the capture unit registers a bank's read data only in the third cycle after a ``ring_rd`` to that bank. No sample, ring word or report changes in any run. Only power differs, in every cycle. The wrapper's assertion ``enable without an access`` reports it in every bench run, and the sign-off fault ``sram_enable_idle`` ties the same enable high to show that check live. The sign-off sets such a mutant aside as a change of a RAM's pins while idle when its analysis finishes, which it did not in the release run.
   * - ``ncs_sync.sv``: the reset of the request synchronizer's second stage in ``ncs_regs`` stuck at 0
     - Only the second stage loses its reset. The first stage still resets to 1, so from the second edge after the reset rises on, whether the reset still holds there or not, the second stage is 1 as before. In the cycle after the first reset edge it holds the first stage's old value instead. On that same edge the reset has put the responder into ``WAIT_LOW`` and set ``core_reset_flag``, and ``WAIT_LOW`` moves on only with the flag low. Of the other readers, ``dropped`` may be set in that cycle, but it is cleared in ``IDLE`` before any context access uses it, and the acknowledge of ``apb_reset_flag`` is held in reset in that cycle. Every run starts with a reset and ``core_reset`` and ``apb_reset`` add more, and no output differs in any of them. Power differs by at most two toggles of that flop a reset.
   * - ``ncs_sss_lane.sv``: ``seq_run && seq_odd`` inverted for ``even_state`` of one lane
     - The even-subcarrier generator then steps after every even subcarrier, and in clocked cycles outside the sequence timeline, instead of after every odd subcarrier. The odd generator and z keep their steps. A pass reads its 16 words in consecutive lane slots, so its sequence timeline runs without a gap from the cycle after ``seq_load`` to subcarrier 63, and before subcarrier 2i the generator has stepped i times in both cases. The steps that differ fall after the pass's last subcarrier, in idle clocked cycles or in reset, and the next ``seq_load`` replaces the state before it is used again. No input of ``ncs_top`` can put a gap into a pass, since ``lane_slot`` comes from the FFT's slot counter, which runs while ``sss_busy`` is high, through every read of a sweep. Every metric and result is the same in ``detect`` and ``full_load``. The SSS unit bench with this change in every lane passes at 24, 32, 40 and 48 lanes, including the reset in mid-sweep.
   * - ``ncs_sched_context.sv``: ``!ctx_ack`` stuck at 1 in ``u_sched.u_port.apb_pending``
     - The context port then performs an APB access a second time and acknowledges it again after the register file has lowered its request. The register file takes an acknowledge only in its ``CONTEXT`` state, and after an APB reset the bridge raises no request until the register file is idle and has answered the APB reset flag, so the second acknowledge can reach no later transfer. A repeated read changes nothing, and a repeated write rewrites the same word, which matters only when a job's update of that word falls between the two, and the interface leaves the order of an APB write and a running job free. No output of the locked bench shows it. The mutant is a real defect of the port's handshake, which the scheduler's unit bench catches (above).
   * - ``ncs_pss.sv``: bit 0 of ``LAST_READ`` inverted in the last-stage compare
     - The compare then marks read 64 (tap 32 of root 25) as the last instead of read 65 (tap 32 of roots 29 and 34). The reads themselves use a compare of their own and are unchanged, so every correlation still sums all 66 products. The metric issue starts one cycle earlier. Root 25's sums are complete then, and the sums of roots 29 and 34 complete in the cycle in which root 25 is issued, one cycle before their own issue. Every metric, peak and stored lag is the same, and ``search_done`` and all that follows it come one cycle early. In ``search`` and ``search16`` the reports are equal, and in ``search`` they even leave in the same cycles because they wait for ``rpt_ready``. The interface fixes no latency from the last searched sample to the reports, and the engine model leaves a command at the end of a search undetermined, so a one-cycle shift cannot be told from a correct design. The PSS unit bench passes with this change.
