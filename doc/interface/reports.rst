Reports and contexts
--------------------

Every result leaves the engine as one 64-bit report word. Bits 63:60 give the type and bits 59:54 the context that the report is about. The rest is the payload of that type, and every bit that no table lists is 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Type
     - Report
     - Made
   * - 1
     - candidate found
     - by a search, for each peak whose metric is at least the threshold, in peak order
   * - 2
     - search done
     - by a search, after its last candidate found report
   * - 3
     - cell detected
     - by a detection, for each cell once its result is written, in context order within a capture window
   * - 4
     - cell measured
     - by a measurement, or by a detection with measurement, for each cell once it is measured, right after the cell detected report of a detection
   * - 15
     - job error
     - by a job that cannot run on its context range, which then ends

Report words
~~~~~~~~~~~~

.. list-table:: Candidate found (type 1)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 59:54
     - context
     - context written, or 0 when ``stored`` is 0
   * - 53
     - stored
     - 1 when a free context in the range took the candidate
   * - 52:49
     - peak
     - peak index, root index times 4 plus rank
   * - 48:36
     - metric
     - summed PSS metric of the peak
   * - 35:25
     - position
     - peak position, 0 to 1,199
   * - 24:23
     - lag
     - winning lag of the peak position
   * - 22:9
     - t_c
     - PSS FFT window start relative to the search base, 0 to 9,599

.. list-table:: Search done (type 2)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 59:54
     - context
     - first context of the range
   * - 53:30
     - base
     - search base, the sample time of the first sample searched
   * - 29:26
     - found
     - peaks at or above the threshold, 0 to 12
   * - 25:22
     - stored
     - of those, the number written to contexts

.. list-table:: Cell detected (type 3)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 59:54
     - context
     - context of the cell
   * - 53:45
     - NID
     - physical cell identity, 0 to 503
   * - 44
     - f
     - half-frame of the first repetition's SSS, 0 for subframe 0 and 1 for subframe 5
   * - 43:39
     - repetitions
     - repetitions summed, 1 to 16
   * - 38:7
     - metric
     - best summed SSS metric

.. list-table:: Cell measured (type 4)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 59:54
     - context
     - context of the cell
   * - 53:45
     - NID
     - physical cell identity
   * - 44:41
     - symbols
     - CRS symbols measured, 1 to 8
   * - 39:16
     - RSRP
     - as the CRS unit gives it
   * - 15:0
     - RSRQ
     - as the CRS unit gives it

.. list-table:: Job error (type 15)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 59:54
     - context
     - first context of the range
   * - 53:50
     - code
     - 1: the count is 0, or first plus count exceeds 64. 2: no context in the range holds a cell that the job can work on
   * - 49:47
     - op
     - operation of the command

Contexts
~~~~~~~~

The context memory holds 64 contexts of 256 bits, one candidate cell each. Word w of a context is bits 32 w + 31 to 32 w, and software reaches it at 0x800 + 32 c + 4 w. The state field tells the jobs what a context holds.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 54

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 0
     - valid
     - the context holds a cell
   * - 0
     - 2:1
     - state
     - 0 free, 1 found, 2 detected, 3 measured
   * - 0
     - 4:3
     - root
     - root index of the PSS (NID2), 0 for root 25, 1 for 29, 2 for 34
   * - 0
     - 6:5
     - lag
     - winning lag of the peak
   * - 0
     - 17:7
     - position
     - peak position, 0 to 1,199
   * - 0
     - 30:18
     - PSS metric
     - summed PSS metric of the peak
   * - 1
     - 13:0
     - t_c
     - PSS FFT window start relative to the search base
   * - 1
     - 22:14
     - NID
     - physical cell identity
   * - 1
     - 23
     - f
     - half-frame of the first repetition's SSS
   * - 1
     - 28:24
     - repetitions
     - repetitions summed by the last detection
   * - 2
     - 23:0
     - reference
     - sample time of the start of a PSS FFT window of the cell
   * - 2
     - 24
     - parity
     - 1 when the PSS at the reference is in subframe 5, 0 for subframe 0
   * - 3
     - 31:0
     - SSS best
     - best summed SSS metric
   * - 4
     - 31:0
     - SSS second
     - second best summed SSS metric, over every other hypothesis
   * - 5
     - 23:0
     - RSRP
     - from the last measurement
   * - 5
     - 27:24
     - symbols
     - CRS symbols in the last measurement
   * - 6
     - 23:0
     - RSSI
     - from the last measurement
   * - 7
     - 15:0
     - RSRQ
     - from the last measurement

A context is free when its valid bit or its state is 0. The jobs change contexts as follows, and every bit that a job does not name keeps its value:

- A search writes a whole context: valid 1, state 1, root, lag, position, PSS metric, t_c, reference = search base + t_c (modulo 2^24), and 0 in every other bit.
- A detection sets state 2, NID, f, repetitions, reference, parity, SSS best and SSS second.
- A measurement sets state 3, reference, parity, RSRP, RSSI, RSRQ and symbols.

After every core reset the scheduler writes 0 to all 64 contexts, which takes 64 cycles, so every context is free after a reset.

Context accesses from APB
~~~~~~~~~~~~~~~~~~~~~~~~~

The context memory has one port. Every APB access and every access of a job is served whole, one at a time, and when both wait in one cycle the APB access goes first. A job changes a context by reading it and writing it back in four consecutive cycles, with only the fields listed above changed. An APB access therefore sees a context either before or after a job's change and never half of it.

- An APB write to a context field that a later job change sets is overwritten by that change. Every other field keeps the value written.
- A job reads a cell's reference and root when it takes the cell up, so a later APB write to them takes effect at the cell's next job.
- An APB write of word 0 takes effect at once on whether the context is free, found or detected, for every later choice of a job.

Scheduler registers
~~~~~~~~~~~~~~~~~~~

.. list-table:: ``CFG_MEASURE``
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - symbols
     - bit i enables the i-th CRS symbol inside the capture window, counted in time order from 0, in a measurement and in a detection with measurement, and 0 enables all
   * - 31:8
     - none
     - kept as written, no effect

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - busy
     - a job is running, and a command would be refused
   * - 3:1
     - op
     - operation of the running or last job
   * - 4
     - initializing
     - the contexts are being cleared after a core reset
   * - 5
     - capturing
     - a capture window is armed or being written
   * - 6
     - waiting
     - a report waits for room in the report FIFO
   * - 12:7
     - context
     - context that the job works on
   * - 17:13
     - repetition
     - repetition that the detection works on, from 0

.. list-table:: Events (``INT_STATUS`` bits)
   :header-rows: 1
   :widths: 14 86

   * - Bit
     - Event
   * - 0
     - a job ended
   * - 1
     - a report was pushed
   * - 2
     - a command was refused because a job was running
   * - 3
     - a command had an operation other than 1, 2 and 3, and started no job
   * - 4
     - a candidate found report was pushed
   * - 5
     - a cell detected report was pushed
   * - 6
     - a cell measured report was pushed
   * - 7
     - a job error report was pushed
