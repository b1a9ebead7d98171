Whole sign-off of S37 and T58, revision B's late paths (U43, V8) and the flat timing's port reference
=====================================================================================================

The layouts are those of ``runs/regions_s37_t58.rst`` (RTL ``2da1e93``): S37 (slice), T58 (top) and, on them, revision B. The sign-off runs below used the testbench of commit ``13aa270``, whose twelve runs give the same logs as before, line for line, in Verilator.

Testbench build
---------------

Every simulation check of the sign-off command builds the testbench with Verilator, and each build took about an hour (``runs/regions_s37_t58.rst``). The test selection ran every case from one initial block, so Verilator inlined all of the testbench's tasks into one coroutine of 185,000 lines of C++, and one compile of that function was the whole build. Each case now runs in an initial block of its own, which waits for its name and clears it at its end, and the runs still call the same cases in the same order. The largest function is now 8,200 lines, and the build takes 2 min 10 s on four CPUs. The twelve runs' logs are unchanged, in Verilator and in the event simulator, and revision B's testbench patch was made again for the new selection (``make urgent-bench``, 13 runs, all pass).

The slice, whole
----------------

``signoff run signoff/uci_slice.toml -j 10 --record`` on S37 ended SIGNOFF PASS in 40 minutes, beside the runs below::

   PASS  drc          3 of 3 items passed, 898 s
   PASS  routing      6 of 6 items passed, 1049 s
   PASS  rtl          6 of 6 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1781 s
   PASS  mutants      2 of 2 items passed, 2186 s
   PASS  gatesim      24 of 24 items passed, 2398 s
   SIGNOFF PASS uci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - S37
   * - setup at SS / TT / FF, functional
     - +139.1 / +337.9 / +431.4 ps (``u_write_queue.entry[393]`` to ``u_region_state.count[29]`` at SS)
   * - hold at SS / TT / FF
     - +22.3 / +14.9 / +8.4 ps
   * - static IR drop
     - VDD 0.136%, VSS 0.178% (limit 0.5%)
   * - power on the workload at TT
     - 69.0 mW (59.3 mW of it the banks, taken at 5 mW each with the Liberty's internal power)
   * - coverage
     - lines 97.7%, branches 97.5%
   * - mutants
     - 26 of 30 caught and one proved equivalent (at least 85%), control 20 of 20 and one proved equivalent
   * - DRC
     - no judged marker on 42 of 210 windows; 60,518 markers in 11 rules that stock blocks break too
   * - throughput and latency in the bench
     - 8 REs a cycle on the workload and in both UCI-dense runs, 0.979 on ``ring_full``, 4.778 under random users, 14 cycles

The run recorded its figures in ``runs/signoff.csv``. The four mutants that survived are the write queue's ``count == 3'(k + p)`` with bit 1 of ``count`` stuck at 0 (line 217), and three of the region state (lines 160, 206 and 213). They are the same as in the CI run of commit ``c66aebd``. The case held_job_writes_local (commit ``f2022fc``, after this run) kills the two of lines 206 and 213, the write queue's compares with 4 can change no output, since ``count`` is at most 4, and the give-up compare of line 160 is left alive with the cycles in which it could matter (verification document, Survivors in the region state and the write queue). The slice's bench and mutant checks on that testbench caught 28 of 30 (``signoff run signoff/uci_slice.toml --only bench,mutants``).

Revision B's late paths
-----------------------

U42 missed 3.1 ps at SS in the router's extraction, at ``u_readout.row[3]``, ``row[6]`` and ``past_split``. The path runs from ``write_queue.first_request[0]`` through revision B's read term and the read grant into the readout's walk logic. About half of its delay lies in gates of the base, which the stage keeps as placed, and many of them are LVT gates of small drive that had ample slack in the base. The revised slice's timing view is written from that extraction, so the top of revision B (V7) missed the view's minimum period by the same 3.1 ps.

After routing and extraction the stage now takes, on each path under 10 ps that passes a changed cell, the base gate of most delay, and gives it its SLVT twin, which has the same footprint and pins. No cell moves and no wire changes. A gate is taken only if its hold slack keeps the margin with 10 ps in reserve, and the rounds stop when no such path is left. On S37 one round took 12 gates (``u_store._1067_``, ``_1284_``, eight gates of the readout's walk logic and two of the base's slew buffers), and the second found no path.

The frozen list predicts these gates before the layout: the gates of the base on register-to-register paths through the cells that the netlist change removes, remakes or loads, 1,736 on S37, found from the base database by connectivity. A gate of that class may only take another threshold flavour where it stands. Its move, or a flavour change of any other gate of the base, fails the check. ``make urgent-read-frozen-negative`` now makes a second bad copy, which gives one gate of the store outside every class its SLVT twin, and the check fails on it and names the gate (``u_store._1081_``). The sign-off's [frozen] table is unchanged, since no cell of the base moves.

.. list-table::
   :header-rows: 1

   * - run
     - cells changed (added, removed, resized, moved)
     - setup at SS, router's extraction
     - setup at SS, sign-off
     - hold at FF, sign-off
   * - U42
     - 165 (130, 29, 5, 1)
     - -3.1 ps
     - +20.1 ps
     - +8.4 ps
   * - U43
     - 177 (130, 29, 17, 1)
     - +13.6 ps
     - +38.1 ps
     - +8.4 ps

``signoff run signoff/uci_slice_eco.toml --only frozen,goals,placement,size,slack,electrical --record`` passed all six on U43 (frozen 7 of 7, 131 cells added and moved and 177 changed against 250). ``make urgent-read-frozen-list`` passed with 11 gates of the flavour class lowered and one repair cell of the base, which was already predicted. U43's layout is the same on a second build (``build/u43`` and the default folder gave the same DEF).

V8 is T58's layout with U43's views. ``signoff run signoff/uci_top_eco.toml --only slack,electrical`` passed electrical and all 36 slack items: setup +32.0 ps at SS, hold +9.1 ps at FF, and the revised slice view's minimum period +13.6 ps at SS. The slack check still failed, on its pending row alone, since nothing failed under it any more. The row was removed, and the same run again gave both checks PASS (SIGNOFF PARTIAL, since the other checks were left out).

Flat timing's port reference
----------------------------

The flat timing of T58 read hold -12.1 ps at FF from ``dat_ready[3]`` into slice 3's data port stage, where the sign-off passes every hold path at FF (+9.1 ps). A port's budget counts from the register nearest the mean clock arrival, which the constraints find as they are read. In the flat design that mean took in every register of the slices, and the constraints chose a register inside slice 2 whose clock arrives 28.3 ps earlier at FF than the register that the top's own timing chose (``u_scheduler.entry_left[171]``). The capture register's arrival was the same in both. The miss therefore came from the check's reference and not from the layout.

The flat session now takes its reference registers from a session of its own on the routed top, which times it as its last stage does, and replaces the constraints' search by those registers. T58's flat timing then gives:

.. list-table::
   :header-rows: 1

   * - worst slack, flat
     - before
     - after
   * - setup at SS
     - +18.3 ps
     - +18.3 ps
   * - hold at SS
     - +22.8 ps
     - +22.8 ps
   * - hold at FF
     - -12.1 ps (``dat_ready[3]``)
     - +5.3 ps (a scan link inside each slice, +8.4 ps in the slice alone)
   * - worst flat loss on hold at FF
     - -1.8 ps
     - -2.0 ps

The check's negative case (its hold-at-FF section cut from the top's figures) still fails as it must. The setup comparison lists a few crossing endpoints of the configuration path (``u_config.wdata``, ``u_config.address``, ``u_apb.prdata[31]``) with flat slacks far below the hierarchical figure but still positive. They are the same with the check as it was, and were not traced. The ``flat_timing_hold_ff`` row left ``signoff/pending``.

The top, whole
--------------

``signoff run signoff/uci_top.toml -j 5 --record`` on T58 started once the slice's run had passed, and ended SIGNOFF PASS in 2 h 44 min, most of the last hour in the DRC deck over 465 windows. The project's hand-off constraint check and its own checks ran beside it::

   PASS  bench        16 of 16 items passed, 1036 s
   PASS  gatesim      24 of 24 items passed, 2232 s
   PASS  slack        36 of 36 items passed, 4641 s
   PASS  mutants      2 of 2 items passed, 6097 s
   PASS  ir           2 of 2 items passed, 8620 s
   PASS  drc          3 of 3 items passed, 9856 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS uci_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T58
   * - setup at SS / TT / FF, functional
     - +32.0 / +201.7 / +276.4 ps (``llr_data[497]`` into stream 7's input stage at SS)
   * - hold at SS / TT / FF
     - +24.4 / +13.5 / +9.1 ps
   * - the slice view's minimum period at SS
     - +125.7 ps
   * - static IR drop
     - VDD 1.083%, VSS 0.853% (limit 2.5%); with the slice's, VDD 1.218% and VSS 1.031% (``make check-total-ir``, limit 3%)
   * - power on the workload at TT
     - 569.7 mW
   * - coverage
     - lines 98.1%, branches 97.9%
   * - mutants
     - 29 of 30 (at least 85%), control 17 of 20 (at least 70%)
   * - DRC
     - no judged marker on 465 of 2,322 windows
   * - port skew
     - 34.9 ps

The run recorded its figures in ``runs/signoff.csv``. Its four surviving mutants, drawn over the whole RTL, are the region state's give-up condition (line 161, stuck at 0), the read buffer's pick (``csi2[f] == csi2[e]`` stuck at 0), the read select's ``smallest != '0'`` stuck at 1 and the write queue's ``in_read && ...`` term of ``may_go`` stuck at 0. The run used the testbench of commit ``13aa270``.

``make handoff-sdc-check`` passed on both revisions (24 sessions, worst difference 0.000 ps). Its bad copy that moves the base slice's reference register to the one that FF picks was still rejected, but by the comparison of the constraints as held and not by slack, because on S37 the two registers arrive within 0.3 ps of each other. The target now accepts either failure. The project's own checks passed on S37, T58 and U43, each with its bad input: the change count, the routed slice and top, the latency, the spares, the frozen list, scan shift and reset of both levels, the top's scan trace, flat timing, the gate-level urgent read (revision B's spans 339, 339 and 339 cycles against 506 for a plain read) and the total IR drop.

Revision B's slice, whole
-------------------------

``signoff run signoff/uci_slice_eco.toml -j 10 --record`` on U43 followed T58's run, with the testbench of commit ``186cf12`` (the case held_job_writes_local added), and ended SIGNOFF PASS in 47 minutes::

   PASS  frozen       7 of 7 items passed, 270 s
   PASS  bench        15 of 15 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1761 s
   PASS  ir           2 of 2 items passed, 2114 s
   PASS  mutants      2 of 2 items passed, 2686 s
   PASS  gatesim      24 of 24 items passed, 2791 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS uci_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are S37's to within a few tenths of a picosecond except setup at SS (+38.1 ps, ``first_request[0]`` to the readout's walk registers), with hold +22.4 ps at SS and +8.4 ps at FF, IR drop 0.178% on VSS, 69.0 mW on the workload, lines 97.7% and branches 97.6% covered, and 28 of 30 mutants caught with 20 of 20 in control logic. The two survivors are the write queue's compare with 4 and the region state's give-up compare of line 160, as on the slice with that testbench. The cell-change goals passed with 131 cells added and moved and 177 changed, each at most 250.

Not run here
------------

No whole run of V8 (revision B's top) was made, since the top's whole run takes close to three hours and would not have ended within this round of work, so revision B is not signed off at the top. ``make signoff`` was not run. The case second_pass_writes (commit ``9dc7b92``), which answers a survivor of T58's mutant check, came after all four runs above. All four were run again afterwards, V8 for the first time, in one ``make signoff`` with that testbench (``runs/make_signoff_s37_t58_u43_v8.rst``).
