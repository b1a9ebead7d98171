Whole sign-off runs of S32 and T56
===================================

S32 (the slice) and T56 (the top) are the layouts of RTL ``48086ff`` that ``runs/ring_regions_s30_t56.rst`` records. Both were run whole with the sign-off command's release bars on commit ``7ee5c2d``, one after the other (slice ``-j 10``, top ``-j 6``), while revision B's layout and checks ran beside them.

Slice
-----

S32's first whole run failed only its record check on S29's figures, which were then recorded. The second ends SIGNOFF PASS in 6,613 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 157 s
   PASS  bench        15 of 15 items passed, 4810 s
   PASS  ir           2 of 2 items passed, 6122 s
   PASS  mutants      2 of 2 items passed, 6541 s
   PASS  gatesim      24 of 24 items passed, 6613 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - S32
   * - setup at SS / TT / FF, functional
     - +95.7 / +301.9 / +412.4 ps (``rst_n`` to ``u_registers.cfg_rdata[3]``)
   * - hold at SS / FF
     - +22.0 ps (``job_slot[1]``) / +6.2 ps (a scan link into ``u_plan.csi2[67]``)
   * - static IR drop
     - VDD 0.160%, VSS 0.154% (limit 0.5%)
   * - power on the workload at TT
     - 69.0 mW
   * - coverage
     - lines 98.7%, branches 97.9%
   * - mutants
     - 27 of 30 caught and one proved equivalent, control 20 of 20 and two proved equivalent
   * - throughput, latency
     - 8 REs a cycle under the contract and in both UCI-dense runs, 4.778 under random users, 14 cycles

Most of the run goes into the simulations' builds: the testbench module alone becomes one C++ file of 10.7 MB, and three compiles of that file (bench, coverage and one more check) were still running 26 minutes after they started.

The three mutants that survived are two of the region state and one of the write queue. The testbench of commit ``ce4504a`` kills the two of the region state (case kept_given_up), and the write queue's is argued in the verification document with a monitor's counts. A case whose writes wait on the ring (ring_wait) was added beside them, because the monitor showed that no run made a write wait. These testbench changes came after both whole runs.

Top
---

T56's whole run started once S32's had ended, since the top reads the slice's report, and ends SIGNOFF PASS in 11,932 s. Most of the last hour went into the DRC deck over 465 windows of the top's GDS.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 5997 s
   PASS  mutants      2 of 2 items passed, 7148 s
   PASS  slack        36 of 36 items passed, 7768 s
   PASS  ir           2 of 2 items passed, 10068 s
   PASS  routing      6 of 6 items passed, 11932 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uci_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - T56
   * - setup at SS / FF, functional
     - +24.1 ps (``part1_data[2]`` to ``u_scheduler.result[2]``) / +244.0 ps
   * - hold at SS / FF
     - +23.5 ps / +1.2 ps (``uci_ready[1]`` to ``merge[1].u_merge.u_output.out_valid``)
   * - slice view minimum period at SS
     - +83.9 ps
   * - static IR drop
     - VDD 1.083%, VSS 0.853% (limit 2.5%); with S32's, 1.243% and 1.007% (``make check-total-ir``, limit 3%)
   * - power on the workload at TT
     - 569.4 mW
   * - mutants
     - 28 of 30, control 18 of 20
   * - cells
     - 33,006 of its own, buffers and ties aside, 63,339 placed

The top's survivors were the UCI merge's ``direct_in`` of slice 2 on merge 0, the readout's ``region_later[1]`` of slice 4, the region state's ``head_first`` in slice 5's ``follower`` logic (control) and the read select's ``smallest != '0`` in slice 6 (control, argued before). The testbench of commit ``4ba43af`` and later kills the first two (two rounds on UCI stream 0 in deadline_wrap, and the case next_slot_merge), and the verification document argues the third with a monitor's counts.

Not run on these layouts in this round: the whole runs of revision B (U38, V6), ``make signoff``, and the CI's steps on the testbench after these runs, apart from the sign-off's bench check of the slice on the new testbench, which passed its 15 items.

