Release runs from a clean build (S20, T32, U9, V1)
==================================================

``make signoff`` ran on a fresh clone of commit ``c70739e`` with an empty build folder. It rebuilt the slice, the top and the late change (revision B) to GDS, ran the sign-off command whole with the release bars (``--release``) at each of the four configurations, one at a time, and ran the project's own checks beside them. The RTL of revision A is that of commit ``60363a8`` (runs S19 and T31), and revision B is that RTL with the patch in ``eco/``. The testbench is that of commit ``c70739e``. ``make handoff`` then ran in the same clone.

The layouts repeat S19, T31 and U8. Every figure that ``runs/signoff.csv`` records for the three came out the same to its last digit, except the top's wire length (1.1103e+06 um against 1.1102e+06 recorded, within the record's tolerance), and the late change again changed 214 cells.

Sign-off results
----------------

::

    SIGNOFF PASS uci_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uci_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS uci_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uci_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The clone stood apart from the folder that holds the locked limits while S20 and T32 started, so their lock check had nothing to compare (N/A). That folder was in place for U9 and V1, whose lock check passed, and ``signoff lock`` in the clone gave ``LOCK PASS`` (0 of 2 locked files missing or changed). Every record check passed against ``runs/signoff.csv`` (20, 21, 22 and 21 figures).

.. list-table::
   :header-rows: 1

   * - figure
     - slice S20 (A)
     - top T32 (A)
     - slice U9 (B)
     - top V1 (B)
   * - verdict, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, func
     - +181.2 ps
     - +28.9 ps
     - +24.5 ps
     - +28.9 ps
   * - setup at FF, func
     - +492.0 ps
     - +266.5 ps
     - +488.4 ps
     - +266.5 ps
   * - setup at SS / FF, shift
     - +4,413 / +4,666 ps
     - +1,091 / +1,130 ps
     - +4,413 / +4,665 ps
     - +1,091 / +1,130 ps
   * - hold at SS / FF, both modes
     - +23.2 / +9.0 ps
     - +18.7 / +3.4 ps
     - +23.9 / +9.1 ps
     - +18.7 / +3.4 ps
   * - setup TNS, every corner and mode
     - 0
     - 0
     - 0
     - 0
   * - static IR drop, VDD / VSS
     - 0.136% / 0.154% (limit 0.5%)
     - 1.086% / 0.855% (limit 2.5%)
     - 0.136% / 0.154% (limit 0.5%)
     - 1.086% / 0.855% (limit 2.5%)
   * - DRC markers judged
     - 0
     - 0
     - 0
     - 0
   * - cells, buffers and ties aside
     - 31,398
     - 32,279 of its own
     - 31,219
     - 32,279 of its own
   * - cells placed and routed
     - 37,220
     - 69,989
     - 37,329
     - 69,989
   * - die area
     - 20,355 um2 (goal 20,360)
     - 227,580 um2 (goal 227,600)
     - 20,355 um2
     - 227,580 um2 (goal 227,600)
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - power on the workload at TT
     - 69.1 mW
     - 571.1 mW
     - 69.2 mW
     - 571.1 mW
   * - late change, cells changed / added and moved
     - 
     - 
     - 214 / 145 (goals at most 250)
     - the slice's, through U9

``make signoff`` ended with exit status 0 after 18,958 s: ``signoff steps: 17 passed, 1 open, 0 failed``, the open step being the proof described under Own checks.

V1 has no frozen table, because the command does not take the base top's DEF as the start of a run on the same DEF, so its frozen check is N/A. The top's layout is the base's, and the slice's frozen check in U9 holds the revised slice's outline, pins and clock tree. V1's mutant draw caught 26 of 30 (bar 85%), with one survivor in the revised arbiter (bit 4 of ``~first_request`` stuck at 1 in ``second_free``) besides the three of T32.

The worst setup path of U9 at SS runs from ``u_store.u_readout.u_select.lowest[0]`` to ``u_store.u_write_queue.second_request[0]``, through the revised arbiter. The frozen check of U9 passed on all 7 items against the routed base slice (ports, pins, pin order, outline, clock tree with 3 listed changes, placement with 36 listed changes).

Own checks
----------

.. code-block:: text

   utilization check: PASS: slice: starting 52.53%, routed 59.22% of the core
   slvt check: PASS: slice: SLVT share 1.58% of 37220 cells (limit 32%)
   utilization check: PASS: top: 17.13% of the rows outside the slices, 3.91% of the die in cells and taps
   slvt check: PASS: top: SLVT share 12.85% of 69989 cells (limit 32%)
   scan shift check: PASS: chain of 8119 flops, inverted at scan_out as 8119 inversions give, all 16384 bits of seed 1ace5eed intact
   scan shift check: PASS: chain of 73971 flops, inverted at scan_out as 73971 inversions give, all 16384 bits of seed 1ace5eed intact
   total ir check: PASS: VDD 1.222%, VSS 1.009%, each at most 3.0%
   latency check: PASS: worst part-2 latency 14 cycles, at most 15
   cells added 142, removed 33, resized 36, moved 3, total 214 (limit 250); fill and decap added 345, removed 309
   urgent read equivalence: PASS: the revised routed slice equals the patched RTL
   urgent read equivalence: FAIL: against the base RTL the checker ended with 2, not with a difference

The flat timing of the top with both netlists and the slices' parasitics gave worst slacks of +3.5 ps setup and +18.9 ps hold at SS and +252.4 ps setup and +2.5 ps hold at FF. The reset simulations, the top's scan trace and the routed clock-tree checks passed. Each of these checks also rejected its bad input in the same run.

The one step that failed is the proof that revision B differs from the base RTL. It ended undecided after 2,052 s, as in its three earlier attempts, and ``make signoff`` lists it as open under its row in ``signoff/pending``. The difference is shown in simulation by the urgent-read case of ``bank_conflict``, which fails on the base RTL.

Timing of the runs
------------------

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - slice layout, from synthesis to GDS and views
     - 80
   * - top layout, to GDS
     - 344
   * - late change on the routed slice
     - 101
   * - S20, 10 jobs
     - 1,545
   * - T32, 5 jobs
     - 6,781
   * - U9, 10 jobs
     - 2,098
   * - V1, 5 jobs
     - 8,454

Hand-off
--------

``make handoff`` ended with exit status 0 and wrote 18 files for each revision, listed in ``manifest.tsv`` with their sizes and SHA-256 sums. Every slice Liberty file has 373 pins and every top Liberty file 1,746 pins, as in the matching LEF. Revision B's top netlist and SPEF are those of revision A, since the change lies inside the slices, while its GDS, LEF and Liberty files carry the revised slices.

Testbench after the release
---------------------------

The testbench of commit ``2688ada`` kills the slice's two surviving mutants. A free region's held count in ``USER_STATUS`` must read 0, which catches the count that the inverted job-end condition leaves behind, and the held-buffer case mixes a 256QAM and a QPSK job so that the held words must keep their own LLR 7 rule. ``signoff run signoff/uci_slice.toml --only bench,coverage,mutants`` on that commit passed every run of the bench and caught 30 of 30 mutants over all modules and 20 of 20 in control logic (one more proved equivalent). The same three checks at the top (``signoff/uci_top.toml``) passed with the new testbench and caught 27 of 30 and 19 of 20, as in T32, with the same survivors: one bit of the plan's end-symbol comparison inverted, ``region_later`` stuck at 0, ``head_first`` stuck at 1 and the read select's ``smallest != '0`` stuck at 1. Its twelve runs took 43 s there, over the 40 s that the sign-off suggests, while other runs shared the machine. The release runs above used the earlier testbench, and the sign-off's other checks were not run again on the new one.

Earlier attempts
----------------

The first clean ``make signoff``, at commit ``ffbc8ad``, built the top on the slice's early views, because the outer make exported its choice of views to the sub-makes before the slice was routed. Its top flow ended at +5.4 ps setup at SS against +24.1 ps on the routed views, and the run was stopped. Commit ``1b17fa7`` lets every sub-make choose the views itself. A second clean run, at ``1b17fa7``, was cut off when its machine shut down, and none of its results is quoted.
