Whole sign-off of the slice (S19) and the top (T31)
==================================================

Both levels ran the sign-off command whole, in both modes, with ``--record``: the slice on the layout of run S19 (built at commit ``60363a8``) and the top on the layout of run T31 (built at commit ``49be898``, on S19's views), both started at commit ``4e4a703``, whose testbench is that of commit ``893a996``. The two runs went side by side, and the top's levels check read the slice's finished report. Both say SIGNOFF PASS.

Report lines
------------

::

    SIGNOFF PASS uci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=31406 die_area_um2=20355 power_mw=69.144 period_ns=1.176
             setup_slack_ns=0.18121 hold_slack_ns=0.009016 timed_endpoints=34172

    SIGNOFF PASS uci_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=32307 die_area_um2=2.2758e+05 power_mw=571.06 period_ns=1.176
             setup_slack_ns=0.028878 hold_slack_ns=0.003431 timed_endpoints=40080
    levels uci_slice build/signoff/uci_slice/report.json says PASS

.. list-table::
   :header-rows: 1

   * - figure
     - slice S19
     - top T31
   * - setup at SS, func (worst path)
     - +181.2 ps (``u_sizer.class_index[0]`` to ``csi2_available[9]``)
     - +28.9 ps (``part1_data[17]`` to ``u_scheduler.result[17]``)
   * - setup at TT / FF, func
     - +403.3 / +492.0 ps
     - +186.7 / +266.5 ps
   * - hold at SS / TT / FF, both modes
     - +23.2 / +15.9 / +9.0 ps
     - +18.7 / +9.2 / +3.4 ps
   * - static IR drop, VDD / VSS
     - 0.136% / 0.154% (limit 0.5%)
     - 1.086% / 0.855% (limit 2.5%)
   * - DRC markers judged
     - 0 (42 of 210 windows)
     - 0
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20 (one more proved equivalent)
     - 27 of 30 / 19 of 20 (one more proved equivalent)
   * - coverage, lines / branches
     - 99.21% / 98.90%
     - 99.28% / 98.99%
   * - power on the workload at TT
     - 69.1 mW
     - 571.1 mW
   * - cells, buffers and ties aside
     - 31,398 (size check)
     - 32,279 of its own (the specification's 34,000)
   * - port skew at SS, clk
     - 
     - 44.3 ps (limit 58.8 ps)
   * - die area
     - 20,355 um2 (goal at most 20,360)
     - 227,580 um2 (goal at most 227,600)

The bench's twelve runs took 59 s together in the bench check of the slice, which the sign-off notes as over the 40 s that keeps its gate-level and mutant checks short; they passed. The surviving mutants are the slice's region-state condition ``follower[u] && ended[u]`` (all) and the read buffer's spare-entry condition (control), and at the top three of the all draw; they are listed in the reports' mutant tables.

The project's own checks on these layouts, run apart from ``make signoff`` but with its targets and each with its negative case, passed: utilization and SLVT (routed utilization 59.22% of the slice's core and 17.13% of the top's rows outside the slices, SLVT 1.58% of 37,220 cells in the slice and 12.85% of 69,989 at the top), the clock trees, scan shift through the chains of 8,119 and 73,971 flops, the reset simulations, the top's scan trace, total IR drop (1.222% VDD, 1.009% VSS of 3%), latency (14 cycles) and flat timing, whose worst slacks with both netlists and the slices' parasitics are +3.5 ps setup and +18.9 ps hold at SS and +252.4 ps setup and +2.5 ps hold at FF.
