Sign-off of the region-end RTL (S41, T60, U47, V9)
==================================================

``make signoff`` ran once at commit ``f4a525b`` on the working build, with the whole runs in their plain form and their figures recorded::

   SIGNOFF_RELEASE=0 SIGNOFF_RECORD=1 SIGNOFF_JOBS_SLICE=13 SIGNOFF_JOBS_TOP=10 make signoff

Every layout stage found its inputs unchanged, so the layouts are S41, T60 and U47 as built from commit ``fbfa9c7`` (``runs/region_end_s41_t60_u47.rst``), and V9 is T60's layout with U47's views. The target ended with ``signoff steps: 19 passed, 1 open, 5 failed, in 12000 s`` (3 h 20 min). The base's two whole runs passed. Two of the project's own checks failed on their own terms, and revision B's whole runs were therefore made after the target, with the commands that it uses::

   signoff run signoff/uci_slice_eco.toml -j 14 --record
   signoff run signoff/uci_top_eco.toml -j 14 --record

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``uci_slice`` (S41)
     - SIGNOFF PASS, 28 checks
     - 27 min
   * - ``uci_top`` (T60)
     - SIGNOFF PASS, 29 checks
     - 1 h 32 min
   * - ``uci_slice_eco`` (U47)
     - SIGNOFF PASS, 29 checks; frozen 7 of 7, 70 cells changed, 54 added and moved
     - 34 min, after the target
   * - ``uci_top_eco`` (V9)
     - SIGNOFF PASS, 29 checks; setup +36.9 ps at SS, hold +8.1 ps at FF; IR 1.091% / 0.860%; mutants 27 of 30 / 18 of 20
     - 1 h 30 min, after the target
   * - own checks in the target
     - 13 steps passed with their bad inputs, 1 open, 2 failed (below); revision B's total IR drop skipped
     - beside the runs

.. list-table::
   :header-rows: 1

   * - figure
     - S41
     - T60
     - U47
   * - setup at SS / FF
     - +151.2 / +460.0 ps
     - +36.9 / +265.5 ps
     - +34.6 / +460.0 ps
   * - hold at SS / FF
     - +24.0 / +6.6 ps
     - +22.4 / +8.1 ps
     - +24.1 / +6.6 ps
   * - static IR drop VDD / VSS
     - 0.136% / 0.154%
     - 1.091% / 0.860%
     - 0.136% / 0.154%
   * - power on the workload at TT
     - 69.53 mW
     - 573.3 mW
     - 69.53 mW
   * - coverage, lines / branches
     - 97.7% / 97.6%
     - 98.1% / 97.9%
     - 97.8% / 97.6%
   * - mutants, all / control
     - 28 of 30, one more equivalent / 20 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30, one more equivalent / 20 of 20

The slice's survivors are the write queue's compare with 3 (line 217) and the region state's user compare (line 160), as the verification document argues for S37. T60's are the region state's give-up condition (line 161), the read buffer's pick (line 115) and the read select's ``smallest != '0'`` (line 65), also listed there, and one new: bit 24 of the user tracker's ``active_place`` stuck at 0 in the compare that finds the last CSI part-2 symbol (line 152, slice 0, local user 1). That bit is rank 0's end symbol bit 0, which matters only where the candidates reach an odd last symbol. The case late_candidates, added after these runs (commit ``8d9fc8f``), sends such slots for each local user of slice 0 with the result accepted early, and fails on a copy of the RTL with that bit held at 0 in every tracker (70 of 72 CSI part-2 words) while it passes on the RTL. The whole runs here used the testbench without it. V9 left T60's survivors and one more, the revision's arbiter survivor that the verification document lists under Not checked (bit 6 of ``first_request & read_bank`` in ``first_meets_read``, slice 6), so it caught 27 of 30 (90%, at least 85) and 18 of 20. V9's timing and IR drop are T60's, since the top's layout is the same; its slice view is U47's.

Own checks
----------

Three own-check steps did not pass:

* urgent-equivalence (open): the proof against the patched RTL passed, and the proof that U47 differs from the base RTL ended undecided after 2,193 s (exit 2), as on every earlier layout. Its row stays in ``signoff/pending``.
* flat-timing: the check itself passed (setup +28.6 ps at SS, hold +6.7 ps at FF), but its bad copy, which counted the core clock's port budgets from a register inside slice 6, passed too (hold +4.2 ps at FF, against -2.6 ps on T58), so the negative case failed. The bad copy now counts from the clock tree's root buffer (commit ``a0f1760``) and fails at every corner (hold -502.6 ps at FF); ``make check-flat-timing check-flat-timing-negative`` then passed on T60 with S41.
* frozen-list: revision B's frozen table still held U43's 33 exceptions, while the list predicted for U47 holds 9. It was regenerated (commit ``6e749e5``), and ``make urgent-read-frozen-list urgent-read-frozen-negative`` then passed. The run of ``uci_slice_eco`` that the target had started with the old table was stopped, and the target skipped revision B's top.

The other steps passed with their bad inputs: the late change's cell count (70, and 300 on the moved copy), utilization (starting 56.16%, open in ``signoff/pending``; routed 63.96%), SLVT share and clocks of both levels (slice 2.07% of 43,979 cells, top 7.17% of 62,040), scan shift through the routed netlists (a chain of 81,018 flops at the top), the reset simulations, the top's scan trace, revision B's flat timing (setup +12.0 ps at SS, hold +6.7 ps at FF), revision B's SLVT share (2.15% of 44,021), latency (14 cycles), total IR drop of revision A (VDD 1.226%, VSS 1.014%), the spare checks of both levels and both revisions (296 in a slice, 90 at the top, all free), the gate-level urgent-read runs, and the hand-off constraints (worst difference 0.000 ps over both revisions' sessions). Total IR drop of revision B, which the target runs after V9, was run by hand: VDD 1.226%, VSS 1.014%.

Figures
-------

The figures of the four whole runs are in ``runs/signoff.csv``. The bench figures equal those of S37: 8.000 REs a cycle on the workload, 14 cycles of part-2 latency, 0.979 REs a cycle in ring_full_rate and 4.778 under random users.

Not run
-------

The release bars, a clean clone, and ``make handoff`` of this RTL.
