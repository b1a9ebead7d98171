Urgent read at gate level on the routed slices
==============================================

Revision B lets an urgent part-2 read win a bank conflict against the writes of its own slice. The proof that revision B's routed slice differs from the base RTL is still undecided (``signoff/pending``, row ``urgent_read_equiv_base``). ``make urgent-read-gate`` gives a decided answer for the case that needs the new behaviour. It runs the testbench of revision B on the top with each routed slice netlist in turn. Revision B's slice must pass, and the base's slice must fail at the ports on the urgent read and on nothing else.

Set-up
------

The top is built from its own RTL, with ``uci_slice`` taken from the routed netlist, which is flat, so every submodule of the slice comes from the netlist too. ``tests/cases/urgent_read_gate/top_rtl_files.py`` walks the hierarchy down from ``uci_top``, stops at ``uci_slice`` and lists the 15 RTL files that remain (the package, the top, and its APB, configuration, register, crossbar, scheduler, port stage and merge modules with the modules below them). The RTL patch changes only ``uci_bank_arbiter.sv`` and ``uci_store.sv``, both inside the slice, so both revisions share the same top. The check stops if the patch ever names a file of that list.

The cells are the kit's regular-Vt models renamed to the L and SL flavours, as in the other gate-level checks of ``tests/sim.mk``. The netlists start from X, with paths and timing checks off (``SIM_GATE``), so the runs are functional and carry no delays. Each netlist is copied into the run's folder before use, and the layout stages are never prerequisites. The testbench is ``tb/uci_tb.sv`` and ``tb/uci_model.sv`` with ``eco/urgent_read_tb.patch`` applied to a copy. The simulator runs with 2 threads on CPUs 10 and 11.

The run is ``bank_conflict`` (``+test=bank_conflict``, seed 1), which holds the bank-conflict case, the merge case and the urgent-read case, in that order. The testbench has no argument that starts the urgent-read case alone, and the testbench may not be changed, so the whole run is taken. It takes about 13 s a netlist.

The urgent read must win in the first two rounds of the urgent-read case. There a job of user 0 is read while two writers, or one writer with gaps, fill the same slice, and its words must leave the ports over exactly as many cycles as with no writes at all. The testbench measures the span from the first to the last held word seen at the data and UCI outputs. A slice in which every write wins its bank fails with

.. code-block:: text

   ERROR at cycle N: urgent read: words spread over A and B cycles against writes, C alone

``tests/cases/urgent_read_gate/judge.py`` reads each log. Revision B passes on exit status 0, ``BENCH PASS`` as the verdict, no error line and all four spans printed. The base is rejected as expected only on exit status 0, ``BENCH FAIL``, four spans printed, and every error line being the span message above (fewer than the 30 that the testbench prints at most). Anything else fails the check: a missing netlist or log, a non-zero exit status, no verdict, a run that ends before the urgent-read case does, a watchdog or unknown-value error, or a base that passes.

Results
-------

Both runs were made in this checkout after the layout job had written both netlists, with no ``make urgent-read`` running.

.. code-block:: text

   netlist build/uci_slice_urgent/final.v of 2026-12-24 02:55:55, sha256 c3069d2e1a91cf91
   netlist build/uci_slice/final.v of 2026-12-24 02:46:16, sha256 91fe9ddfb2f2638c
   build/urgent_gate/check/revised: bank_conflict, exit status 0 after 13 s
   build/urgent_gate/check/base: bank_conflict, exit status 0 after 13 s
   urgent read gate, revision B: PASS: BENCH PASS, spans in cycles: alone 339, two writers 339, one writer with gaps 339, plain read 506
   urgent read gate, base: PASS: rejected at the ports as expected, ERROR at cycle 48835: urgent read: words spread over 506 and 352 cycles against writes, 339 alone (spans: alone 339, two writers 506, one writer with gaps 352, plain read 506)
   urgent read gate: PASS: revision B's routed slice passes bank_conflict, and the base's fails it on the urgent read alone

.. list-table:: Spans of the job's words at the ports (cycles)
   :header-rows: 1

   * - round
     - revision B slice (``c3069d2e``)
     - base slice (``91fe9ddf``)
   * - urgent read alone
     - 339
     - 339
   * - urgent read against two writers
     - 339
     - 506
   * - urgent read against one writer with gaps
     - 339
     - 352
   * - plain read against two writers
     - 506
     - 506
   * - verdict
     - BENCH PASS
     - BENCH FAIL, the span message alone
   * - simulation time
     - 13 s
     - 13 s

``make urgent-read-gate`` took 27 s in all. The same two outcomes, with the same cycle numbers, came from the RTL of both revisions under the patched testbench before the gate-level runs.

The top's routed netlist also works in place of its RTL. With ``URGENT_GATE_TOP_NETLIST=build/uci_top/final.v`` (sha256 ``6ceec27f7e56c4a3``, written 2026-12-24 02:53:36) the top is that netlist and the package alone is read from the RTL. This is the top that the hand-off of revision B carries. The outcomes and spans were the same as above, with 19 s for revision B's slice, 17 s for the base's and 36 s in all. The default stays the top's RTL, so that the check does not wait for the top's layout.

Negative case
-------------

``make urgent-read-gate-negative`` runs the check with the two netlists swapped. It must fail on both sides, and then checks a copy of a passing log cut before its verdict line. It took 24 s.

.. code-block:: text

   urgent read gate, revision B: FAIL: BENCH FAIL with 1 error, the first: ERROR at cycle 48835: urgent read: words spread over 506 and 352 cycles against writes, 339 alone
   urgent read gate, base: FAIL: BENCH PASS, where the urgent-read span check must fail (spans: alone 339, two writers 339, one writer with gaps 339, plain read 506)
   urgent read gate: FAIL
   urgent read gate: PASS: negative case rejected, swapped netlists fail both runs
   urgent read gate, cut log: FAIL: the run gave no verdict
   urgent read gate: PASS: negative case rejected, a run without a verdict fails

Two probes were made by hand and are not part of any target. With no slice netlist at all, the compile stops because ``uci_slice`` is missing. With the base netlist changed by ``tests/mutate_netlist.py --unreset-port cfg_ack``, the run ends on the watchdog after configuration writes that never complete, which the judge rejects as a run that ended before the urgent-read case. A patch that names ``rtl/uci_top.sv`` stops the check before any run.

Limits
------

* This is one run at one seed, functional and without delays. It shows that the base's routed slice loses the urgent read's bank in this case and that revision B's does not. It proves no equivalence, so the pending row stays undecided.
* The bank-conflict and merge cases of the same run pass on both slices. They are part of the run's verdict but are not what separates the two netlists.
* The simulator's build threads are held to CPUs 10 and 11 by ``taskset`` only, because ``SIM_GATE`` passes no thread count for the build. A layout job of the top on CPUs 11 to 14 was running while these runs were made, so the times above shared CPU 11 with it.
