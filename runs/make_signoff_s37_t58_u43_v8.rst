One make signoff over both revisions (S37, T58, U43, V8)
=========================================================

``make signoff`` ran once at commit ``0bd9427`` on the working build, with the whole runs in their plain form and their figures recorded::

   SIGNOFF_RELEASE=0 SIGNOFF_RECORD=1 SIGNOFF_JOBS_SLICE=12 SIGNOFF_JOBS_TOP=8 make signoff

Every layout stage found its inputs unchanged by content and kept its database, so the layouts are S37, T58, U43 and V8 as they were built from commit ``2da1e93`` and its successors, which change no layout input. The four whole runs of the sign-off command then ran one after the other with the testbench of this commit, which holds the cases held_job_writes_local and second_pass_writes. The project's own checks ran beside them, each with its bad input. The release bars were not applied, because the run table still held the figures of an earlier layout of revision B's top, with which the record check would have compared V8's.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``uci_slice`` (S37)
     - SIGNOFF PASS, 28 checks
     - 34 min
   * - ``uci_top`` (T58)
     - SIGNOFF PASS, 29 checks
     - 2 h 7 min
   * - ``uci_slice_eco`` (U43)
     - SIGNOFF PASS, 29 checks
     - 38 min
   * - ``uci_top_eco`` (V8)
     - SIGNOFF PASS, 29 checks
     - 2 h 7 min
   * - own checks
     - 21 steps passed, 1 open (the proof against the base RTL)
     - beside the runs

The figures written to ``runs/signoff.csv`` by the first three runs equal the ones recorded by the earlier whole runs of the same layouts. V8's replace the figures of an earlier layout of revision B's top that the table still held. The whole ``make signoff`` took 5 h 26 min. The mutant figures did change with the testbench:

.. list-table::
   :header-rows: 1

   * - mutants caught, all / control
     - earlier whole run
     - this run
   * - S37
     - 26 of 30 / 20 of 20 (testbench of ``13aa270``)
     - 28 of 30 / 20 of 20
   * - T58
     - 29 of 30 / 17 of 20 (testbench of ``13aa270``)
     - 29 of 30 / 18 of 20
   * - U43
     - 28 of 30 / 20 of 20 (testbench of ``186cf12``)
     - 28 of 30 / 20 of 20
   * - V8
     - no earlier whole run
     - 28 of 30 / 18 of 20

The survivors are the ones that the verification document lists: the write queue's compare with 4 (line 217) and the region state's give-up compare (line 160) in the slices, and the region state's give-up condition (line 161), the read buffer's pick and the read select's ``smallest != '0'`` at the top. V8 drew one more that survived, in revision B's bank arbiter of slice 6: bit 6 of ``first_request & read_bank`` inverted in ``first_meets_read``. It makes an urgent read refuse the oldest write of any bank but bank 6, up to three times in a row, so writes wait while an urgent job reads and the input can slow, with every word still written and read in order. No case measures the input rate of a slice while its urgent job reads beside writes to other banks, so it is listed in the verification document and is not killed.

Revision B's top, whole
-----------------------

``uci_top_eco`` on V8, the base top's layout with U43's views and GDS, ended SIGNOFF PASS in 2 h 7 min, its first whole run::

   PASS  bench        16 of 16 items passed, 616 s
   PASS  gatesim      24 of 24 items passed, 1167 s
   PASS  mutants      2 of 2 items passed, 2656 s
   PASS  slack        36 of 36 items passed, 3864 s
   PASS  drc          3 of 3 items passed, 5012 s
   PASS  ir           2 of 2 items passed, 7287 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS uci_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T58 (this run)
     - V8
   * - setup at SS, functional
     - +32.0 ps
     - +32.0 ps (``llr_data[497]`` into stream 7's input stage)
   * - hold at FF
     - +9.1 ps
     - +9.1 ps
   * - the slice view's minimum period at SS
     - +125.7 ps
     - +13.6 ps (the revised slice's clk)
   * - static IR drop
     - VDD 1.083%, VSS 0.853%
     - VDD 1.083%, VSS 0.853%; with U43's, VDD 1.218% and VSS 1.031% (``make check-total-ir-urgent``)
   * - power on the workload at TT
     - 569.7 mW
     - 569.8 mW
   * - coverage, lines / branches
     - 98.1% / 97.9%
     - 98.1% / 97.9%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - DRC on 465 of 2,322 windows
     - no judged marker (3,367,257 in the 15 rules that stock blocks break too)
     - no judged marker (3,367,425 in those rules)

The levels check read U43's report of this run, SIGNOFF PASS on the same GDS.

Own checks
----------

The late change's cell count (U43), the routed slice and top, scan shift and reset of both levels, the top's scan trace, flat timing, latency, total IR drop (VDD 1.218%, VSS 1.031%), the spares of both revisions, the gate-level urgent read, the frozen list and the hand-off constraints passed, each with its bad input. The proof that U43 equals the patched RTL passed. The proof that it differs from the base RTL ended undecided (exit 2 after 2,079 s, no relation found between the registers), as on every earlier layout, and stays open in ``signoff/pending`` as ``urgent_read_equiv_base``.

Flat timing
-----------

The flat timing check printed its comparison but judged only that every section of the top's figures was present, so it could not fail on a flat miss. It now fails when the flat design's worst slack is negative for setup or hold at SS or FF. Its new bad copy counts the core clock's port budgets from a register inside slice 6, the one that a mean over every register of the flat design chose, and fails at hold at FF (-2.6 ps).

The comparison listed crossing endpoints of the configuration path with flat slacks up to 193 ps below the hierarchical ones. The top's endpoint list names an endpoint under each path group in which it is among the 40 worst, so ``u_config.wdata[28]`` stood there with its crossing path alone (+325.8 ps, group ``path delay``), while the flat query took the worst path of every group, a core path from ``u_config.state[1]`` (+132.8 ps). In the top's own session that core path has +132.4 ps. The check now takes each listed endpoint's worst slack over every group in the top's own session (``scripts/flat_reference.tcl``), so that both sides compare the same path.

These changes (commits ``ed54d7f`` and ``dfc709a``) came after the run above, and the check ran again on the same layouts. Revision B's flat timing, the base top's netlist with U43's routed netlist and parasitics, ran for the first time (``make check-flat-timing-urgent``):

.. list-table::
   :header-rows: 1

   * - flat timing
     - T58 with S37
     - T58 with U43
   * - worst setup at SS
     - +18.3 ps
     - +14.3 ps (``first_request[7]`` to the readout's ``past_split`` inside each slice)
   * - worst hold at SS / FF
     - +22.8 / +5.3 ps
     - +22.8 / +5.3 ps
   * - worst flat loss, setup at SS / hold at FF
     - -0.4 / -2.0 ps
     - -0.4 / -2.0 ps
   * - verdict
     - PASS
     - PASS
