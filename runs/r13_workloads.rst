r13: power and IR drop of each workload
=======================================

Each workload ran through the sign-off's power and IR checks on its own
window: ``full_load`` in the whole sign-off of r13, ``measure`` and ``idle`` with
``make workload-reports`` (``-D power_run`` and ``-D power_window``). The same
activity was then split by unit with ``scripts/power_units.py``, whose sums
equal the timer's totals. Corner SS for cells, typical views for the SRAMs.

The SRAM figures rest on the macros' typical-only Liberty views and on the
fixed 3 mW of ``power.macro_mw`` for each of the eleven macros, so the totals and
the IR drops are estimates. The SRAMs' Liberty puts their internal power on
the clock pin, so an SRAM that is clocked but not enabled still draws it
(``u_pss.u_metric.u_ram`` draws 2.99 mW in every workload). The worst node is
the lowest VDD or highest VSS voltage of the whole grid, with the bump array
as sources. The sign-off's standard-cell figure of ``full_load`` (10.00 mW)
is 1% below that of the split and of ``scripts/power_share.py`` (10.09 and
10.12 mW), because the sign-off extracts its own parasitics and takes only
port loads from the SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - full_load
     - measure
     - idle
   * - worst VDD drop (estimate)
     - 13.10 mV (2.08%)
     - 12.28 mV (1.95%)
     - 8.59 mV (1.36%)
   * - VDD worst node, x, y in um
     - (51.4, 112.8) M1, u_fft.u_work.u_ram
     - (51.4, 112.8) M1, u_fft.u_work.u_ram
     - (75.6, 229.2) M1, u_sss.g_metric[1].u_metric.u_ram
   * - worst VSS drop (estimate)
     - 10.98 mV (1.74%)
     - 9.79 mV (1.55%)
     - 9.30 mV (1.48%)
   * - VSS worst node, x, y in um
     - (94.0, 228.8) M1, u_sss.g_metric[2].u_metric.u_ram
     - (51.4, 112.4) M1, u_fft.u_work.u_ram
     - (94.0, 228.8) M1, u_sss.g_metric[2].u_metric.u_ram
   * - total power, mW (estimate)
     - 65.472
     - 59.754
     - 49.513
   * - standard cells, mW
     - 10.001
     - 5.619
     - 0.786
   * - sequential, mW
     - 3.787
     - 1.798
     - 0.123
   * - combinational, mW
     - 3.050
     - 1.911
     - 0.336
   * - clock tree, mW
     - 3.164
     - 1.910
     - 0.327
   * - SRAMs, mW (estimate)
     - 55.471
     - 54.135
     - 48.726
   * - of which Liberty, mW (typical view)
     - 22.471
     - 21.135
     - 15.726
   * - of which fixed power.macro_mw, mW
     - 33.000
     - 33.000
     - 33.000
   * - internal, cells and SRAM Liberty, mW (estimate)
     - 27.078
     - 22.823
     - 14.423
   * - switching, cells and SRAM Liberty, mW (estimate)
     - 3.532
     - 2.044
     - 0.131
   * - leakage, cells and SRAM Liberty, mW (estimate)
     - 1.862
     - 1.886
     - 1.958
   * - SRAMs enabled (ce_in toggles)
     - 10 of 11
     - 6 of 11
     - 0 of 11
   * - SRAMs clocked (clk toggles)
     - 11 of 11
     - 7 of 11
     - 5 of 11
   * - window, ns
     - 30464
     - 3287
     - 10419
   * - standard cells in the split by unit, mW
     - 10.089
     - 5.670
     - 0.786

Standard-cell power by unit (mW):

.. list-table::
   :header-rows: 1

   * - unit
     - full_load
     - measure
     - idle
   * - u_fft
     - 3.535
     - 3.630
     - 0.224
   * - u_sss.g_group[0]
     - 1.325
     - 0.019
     - 0.019
   * - u_sss.g_group[1]
     - 1.281
     - 0.024
     - 0.023
   * - u_sss.g_group[2]
     - 1.255
     - 0.018
     - 0.018
   * - u_crs
     - 0.467
     - 0.664
     - 0.056
   * - u_sched
     - 0.532
     - 0.525
     - 0.047
   * - u_capture
     - 0.476
     - 0.478
     - 0.108
   * - u_sss
     - 0.441
     - 0.023
     - 0.019
   * - u_sss.u_metric_path
     - 0.392
     - 0.014
     - 0.014
   * - u_pss
     - 0.119
     - 0.114
     - 0.114
   * - shared clock tree
     - 0.102
     - 0.102
     - 0.102
   * - u_sss.u_hypothesis
     - 0.067
     - 0.001
     - 0.001

Units under 0.05 mW in every workload are left out. ``build/signoff/power_workloads.md``
holds the whole table, and each run's folder the per-instance report.

Excerpts of the sign-off logs::

  PASS  ir           2 of 2 items passed (full_load, whole sign-off of r13)
    drop/VDD 2.0802 % (at most 2.4), 13.1 mV at u_fft.u_work.u_ram (51.437, 112.752)
    drop/VSS 1.7437 % (at most 2.4), 11 mV at u_sss.g_metric[2].u_metric.u_ram (93.977, 228.768)
  measure: drop/VDD 1.9489 % (at most 2.4), 12.3 mV at u_fft.u_work.u_ram (51.437, 112.752)
  measure: drop/VSS 1.5546 % (at most 2.4), 9.79 mV at u_fft.u_work.u_ram (51.437, 112.368)
  measure: total 59.75 mW on the run test=measure_load, mode func, corner SS
  idle: drop/VDD 1.3638 % (at most 2.4), 8.59 mV at u_sss.g_metric[1].u_metric.u_ram (75.617, 229.152)
  idle: drop/VSS 1.4756 % (at most 2.4), 9.3 mV at u_sss.g_metric[2].u_metric.u_ram (93.977, 228.768)
  idle: total 49.51 mW on the run test=idle, mode func, corner SS
