Scheduler
---------

The scheduler (``ncs_sched``) runs one job at a time on the candidate contexts in ``u_context``. A job is started by a command, drives the capture, PSS, FFT, SSS and CRS units through their start pulses, writes what it learns into the contexts and pushes report words into the report FIFO. The report and context layouts are given with the interface. The engine model (``model/ncs_model/engine.py``) follows every rule below and gives the report words that the RTL must produce.

Commands
~~~~~~~~

A command is taken when no job runs. It starts a search (op 1), a detection (op 2) or a measurement (op 3) over the contexts ``first`` to ``first + count - 1``. A command while a job runs is refused with event 2 alone, whatever its op, and an unknown op gives event 3. Neither makes a report. ``CFG_SEARCH``, ``CFG_DETECT`` and ``CFG_MEASURE`` are sampled with the command, so they can be written for the next job while one runs. A repetition count above 16 is taken as 16. A count of 0, or a range that runs past context 63, ends the job with a job error report (code 1).

We call T the value of ``sample_time`` in the cycle of the command. It is the time of the next sample to arrive. The engine model takes a register write at sample time t to be applied after sample t - 1 and before sample t, which gives the same T.

Search
~~~~~~

The scheduler starts the PSS search with ``log2n`` (values above 4 are taken as 4) and ``shift``. After ``search_done`` it reads the 12 peaks in peak index order. Every valid peak whose metric is at least the threshold is a candidate. It is written into the lowest free context of the range, and a candidate found report follows. A candidate without a free context is reported with ``stored`` 0. The search done report closes the job.

The candidate's timing is the start of its PSS FFT window, t_c = (8 p + 2 lag - 126) mod 9600 relative to the search base. The context keeps it both ways: t_c, and the absolute reference time, search base plus t_c modulo 2^24.

Capture windows
~~~~~~~~~~~~~~~

A capture window is 3,840 samples that start 2 samples before a subframe that carries a PSS. The window therefore holds the PSS and SSS of that subframe and the CRS symbols of two subframes. All times are sample times modulo 2^24, and differences are taken as signed 24-bit numbers.

The first window of a cell is the first one on the cell's half-frame grid that starts at least 64 samples after the bound L:

   W = reference - 834 + 9600 m, for the smallest m with W >= L

For the first window of a job L = T + 64, so a job's first window starts less than 9,600 samples after T + 64. For every later window L = W_prev + 5888 + 64, which leaves 2,048 samples after the end of the previous window. If the previous window took so long that the present sample time is later than W_prev + 5888, the present sample time is used instead. That never happens when a window is processed within 2,048 samples, and the engine model assumes that it is.

The unit ``ncs_sched_align`` finds W by dividing the signed difference by 9,600 in 11 cycles, and it gives the parity of m as well. The FFT offsets of the PSS and SSS of the cell that chose the window are 834 and 697.

.. list-table:: Windows of a detection
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Windows
   * - R = 1
     - One window for the lowest found context of the range. Every other found context of the range whose PSS offset in that window, o = 137 + ((reference - W - 137) mod 9600), is at most 3,712 is processed in the same window, in context order, with its SSS at o - 137.
   * - R > 1
     - Windows W_r = W_0 + 9600 s r for r = 0 to R - 1, with s the spacing in half-frames. Repetition r is swapped when s r is odd.

A measurement takes one window per detected or measured context (state 2 or 3), in context order. The parity of m tells whether the window's PSS lies in the same subframe as the reference PSS or in the other one. So the window's subframe is 5 when the context's parity bit differs from the parity of m and 0 otherwise.

A job updates the reference of every context it works on to the PSS of the last window it used (W + o), with the parity bit of that PSS. A reference stays usable while the cell's PSS in the window that a job aligns to it lies less than 2^23 samples (4.4 s) after it, so a cell must be detected or measured again within that time.

CRS symbols of a cell
~~~~~~~~~~~~~~~~~~~~~

The CRS symbols of a cell are tried at twelve times, the four symbols (0 and 4 of both slots) of the subframe before the cell's PSS subframe, of the PSS subframe and of the one after. With s0 = o - 832, the start of the PSS subframe in the window, symbol j of subframe step d (d = -1, 0, 1) has its FFT window at

   s0 + 1920 d + (10, 558, 970, 1518)[j]

and it lies inside the window when that offset is from 0 to 3,712. Its slot is ns = 2 ((sf + d) mod 10) + (j >= 2) and its symbol l = 4 (j mod 2), where sf is 0 or 5. For a measurement window (o = 834) this gives exactly the eight symbols at 12, 560, 972, 1,520 and the same plus 1,920. A cell that shares a detection window holds six to eight.

``CFG_MEASURE`` selects the symbols that are measured, by their index among those inside the window, counted in time order from 0. The same mask applies to a measurement and to a detection with measurement. A bit beyond the cell's last symbol selects nothing, and 0 selects all. The full-load run writes 0x0F, four CRS symbols a cell. At 24 lanes the FFT then takes CRS transforms in most of the cycles that the sweeps leave it (81.5% busy over the full-load window), and the sweeps still follow each other every 2,688 cycles. At 32 lanes four symbols a cell no longer fit and the sweep period grows to 2,696 cycles, so there one symbol a cell (0x01) is the most that keeps the sweeps back to back.

The scan over the twelve times starts at the first one that is not before the window. A cell whose first symbol is selected therefore has it ready two cycles after ``crs_start``, whatever the cell's timing.

Detection
~~~~~~~~~

A detection repeats the following until no found context is left in its range.

1. Read the leader context (the lowest found context of the range) and align the window.
2. Arm the capture. Wait for ``cap_done``.
3. Run the window's jobs. Each job is a PSS transform, an SSS transform and a sweep, and sweeps of one window run back to back.
4. Push the reports of each context as soon as its result is written, or its measurement when one is asked for. A context's cell detected report is followed by its cell measured report.
5. When all transforms, sweeps, measurements and reports of the window are finished, move to the next repetition window, or to the next leader.

Repetitions of one candidate finish before another candidate starts. After the last sweep of a job its result (``sss_best_h``, best and second metric) is written to the context with NID = h >> 1 and f = h & 1. When ``CFG_DETECT.measure`` is set, every detected cell is then measured in the last window.

A measurement job runs the same steps with one context a window and no sweeps, and pushes one cell measured report a window. A detection or measurement that finds no context to work on in its range at all ends with a job error report (code 2).

.. list-table:: Main states
   :header-rows: 1
   :widths: 28 72

   * - State
     - Work
   * - ``ST_IDLE``
     - waits for a command
   * - ``ST_CHECK``, ``ST_RANGE``
     - checks the range and builds the range mask
   * - ``ST_SEARCH_*``, ``ST_PEAK_*``
     - search, peak reading, context writes
   * - ``ST_SCAN`` to ``ST_WINDOW_SETUP``
     - chooses the leader and aligns its window
   * - ``ST_ARM``, ``ST_CAPTURE``
     - arms the capture and waits for the window
   * - ``ST_RUN``
     - issues FFT jobs and serves results, cells and shared contexts, and detects the end of the window
   * - ``ST_REPORT_*``
     - reads a finished context and pushes its reports
   * - ``ST_NEXT``, ``ST_BOUND``
     - moves to the next window
   * - ``ST_PUSH``
     - waits while the report FIFO is full, then pushes

FFT job order and X buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FFT runs one transform at a time, in this order for every job: the PSS transform, then at once its SSS transform. The SSS transform writes X buffer 0 or 1 in turn. Both transforms of a job wait until its X buffer is free, which means that the sweep two jobs back has ended. In that gap the FFT takes CRS symbols of cells whose NID is known, one at a time. So a CRS transform only ever falls between one job's SSS transform and the next job's PSS load, and it never overwrites working array A of a job.

With this order the next job's transforms start at most one CRS transform after the previous sweep ends, and they end before the running sweep does at every lane count from 24 to 48 (one CRS symbol, a PSS and an SSS transform fit in every sweep). The scheduler raises ``sss_start`` in the cycle after the first cycle in which ``sss_busy`` is low, and the SSS correlator keeps its lane slot cadence across that gap. Sweeps of one window therefore follow each other every ``ceil(1008 / LANES) * 64`` cycles, the first interval of a window 2 cycles more, and the CRS symbols of the cells fill the FFT in between.

The result of a sweep arrives with ``sss_done`` after the sweep's tail, while the next sweep runs. It is held in a result register and written to the context within a few cycles, long before the next result.

Reports leave during the window, one context at a time in context order, because sweep results and measurements end in that order. A report is started only when the FIFO is not full, so inside a window the scheduler never waits in ``ST_PUSH`` and a full FIFO never holds back a result. With measurement, each cell's reports wait for its CRS transform, which runs behind the next job's PSS and SSS transforms. The last two cells of a window have no later job and report sooner after their sweeps, so the sweep period is the report cadence of the cells before the last two of a window. At 24 lanes with ``CFG_MEASURE`` = 0x0F, no context access over APB and the FIFO read at once, the reports of a cell follow the start of its sweep by a time that varies between these cells by up to 145 cycles, so over any k intervals, the first of the window included, the report cadence lies within 145 / k cycles of the sweep period. The full-load run measures the cadence from the report stream (``sss_symbol_cycles``).

.. list-table:: Full-load run with ``CFG_MEASURE`` = 0x01
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - LANES
     - 24
     - 32
     - 40
     - 48
   * - target
     - 2,688
     - 2,048
     - 1,664
     - 1,344
   * - ``sss_symbol_cycles``
     - 2,688
     - 2,048
     - 1,664
     - 1,344

The figure averages over eight sweeps. With one CRS symbol a cell, the time from a cell's last CRS transform to ``crs_done`` depends on the cell by a cycle or so, and the first transform of a window can take two cycles more with the FFT's lane slot phase.

CRS measurement
~~~~~~~~~~~~~~~

One cell is measured at a time. The scheduler gives ``crs_start`` with the NID, then each symbol as ``crs_symbol`` with ``ns`` and ``l`` in the same cycle as the FFT start of that symbol, and ``crs_finish`` once ``crs_busy`` is low after the last symbol. At ``crs_done`` it writes RSRP, RSSI, RSRQ and the number of symbols into the context. A CRS transform is started only while ``crs_busy`` is low.

Context port and APB accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ncs_sched_context`` owns the memory port. After a core reset it writes 0 to all 64 contexts in 64 cycles (``STATUS.initializing``). A command during that time is taken and its job waits for the memory, and a context request is answered after the clearing. It then serves APB requests and the job's accesses one at a time, an APB request first when both wait.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Access
     - Cycles
     - Sequence
   * - job read
     - 5
     - read, data registered, done pulse
   * - job update
     - 7
     - read, data registered, merge of the job's fields, write, done pulse
   * - search write
     - 5
     - whole context built, write, done pulse
   * - APB read
     - 5
     - read, data registered, ``ctx_ack`` with ``ctx_rdata``
   * - APB write
     - 7
     - read, data registered, word replaced, write, ``ctx_ack``

The counts run from the cycle after the request to the cycle of ``done`` or ``ctx_ack``. The context port of the registers unit keeps ``ctx_req`` high until ``ctx_ack``, and a request is taken only outside the ``ctx_ack`` cycle. The outcome when APB and a job touch the same context is given with the context layout.

Every memory input comes from a register of ``ncs_sched_context``, and the read data are registered before any use. The 256 data flops sit behind a second clock gate that opens only in the cycles that load them. The port keeps a 2-bit state of every context in flops, updated on every write, so that choosing the next context takes a 64-bit priority encoder and no memory reads.

Reset and clock gating
~~~~~~~~~~~~~~~~~~~~~~

A core reset ends the job at once, clears every pulse and the result registers, and clears the contexts as above. The level-1 gate of the scheduler opens for the reset, a command, a context request, a running job, the context port, the alignment divider, every pulse flop and every result pulse of another unit. While a job only waits for its capture window the gate stays shut, and ``cap_done`` opens it again. When no job runs and no access is open the whole unit is stopped.

The gate is also shut in the cycles of ``ST_RUN`` in which the job can only be moved on by ``fft_done``, ``sss_done`` or ``crs_done``. These are the cycles in which no branch of ``ST_RUN`` can fire, no CRS symbol is being looked up and no sweep is handed over. A falling ``fft_busy``, ``crs_busy`` or ``sss_busy`` can start a transform, a sweep or ``crs_finish`` without a done pulse, so these inputs take part in the condition and open the gate in that cycle. In a measurement the clock then runs only in the few cycles around each CRS transform, the finish and the reports, and most of the cycles of a detection window are gated as well.

Engine model
~~~~~~~~~~~~

``engine.Engine(iq, marks).run(program)`` returns the report words of a register program, a list of (t, writes) with the writes as APB addresses or register names. The model runs each job in full at its command and calls the unit models for every transform, sweep and measurement. It holds a job busy from its command to the end of its last capture window, or to the end of the searched half-frames, and a command in that time is refused without a report. Whether a job has ended in the 2,048 samples after that depends on cycle timing, so the model raises an error for a command in that interval. The model follows no APB context write made while a job runs.

Verification
~~~~~~~~~~~~

``tests/unit/sched/run.py`` runs the scheduler against timing stand-ins of the other units and compares its reports, its transforms and its CRS symbols with the engine model. The stand-ins check the FFT order, the X buffers, the capture timing and the FIFO, and the run covers a search, shared windows with measurement of masked symbols, three repetitions, two repetitions with measurement of every symbol, the error cases, a refused command, a measurement with a symbol mask and APB reads during jobs. After the program, every detection and measurement command with a count of 0 or a range past context 63 (12,224 commands, and one more with a found cell in context 63) must give exactly one job error report with code 1 and start no unit.

The run is made twice. The second time ``scan_en`` holds the clock gates open, and the bench checks that no register below the level-1 gate moves in a cycle of a job in which that gate's enable is low. Both runs must leave the same logs.
