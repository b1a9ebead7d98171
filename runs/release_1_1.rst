Release runs of release 1.1 from a clean build (S23, T36, U21, V3)
==================================================================

``make signoff`` ran on a fresh clone of commit ``f698ccc`` with an empty build folder. It rebuilt the slice with its spare cells, the top with its spares, revision B on the routed slice and the base top's views with the revised slice, all to GDS, ran the sign-off command whole with the release bars (``--release``) at each of the four configurations, one at a time, and ran the project's own checks beside them. Every lock check ran and passed. The RTL of revision A is that of release 1.0 (commit ``60363a8``), revision B is that RTL with the patch in ``eco/``, and the testbench is that of commit ``f698ccc``, with the cases of the protocol models (case merge_cases) and the last slot of the end-symbol group.

The layouts repeat S22, T35 and U20. Every record check passed against ``runs/signoff.csv`` (20, 21, 22 and 21 items at S23, T36, U21 and V3), and the late change again changed 214 cells.

Sign-off results
----------------

::

    SIGNOFF PASS uci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uci_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS uci_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uci_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The table is printed by ``scripts/release_figures.py`` from the four reports.

.. list-table::
   :header-rows: 1

   * - figure
     - S23
     - T36
     - U21
     - V3
   * - verdict
     - PASS, 29 checks passed, with the release bars
     - PASS, 30 checks passed, with the release bars
     - PASS, 30 checks passed, with the release bars
     - PASS, 30 checks passed, with the release bars
   * - setup at SS / FF, func (ps)
     - +156.2 / +447.1
     - +53.2 / +277.4
     - +49.4 / +444.7
     - +53.2 / +277.4
   * - hold at SS / FF, func (ps)
     - +19.3 / +7.3
     - +22.0 / +8.4
     - +19.9 / +7.4
     - +22.0 / +8.4
   * - setup at SS / FF, shift (ps)
     - +4,392.3 / +4,621.1
     - +1,027.3 / +1,097.8
     - +4,392.5 / +4,618.7
     - +1,027.3 / +1,097.8
   * - hold at SS / FF, shift (ps)
     - +19.3 / +7.3
     - +22.0 / +8.4
     - +19.9 / +7.4
     - +22.0 / +8.4
   * - static IR drop
     - VDD 0.150%, VSS 0.164%
     - VDD 1.078%, VSS 0.850%
     - VDD 0.150%, VSS 0.165%
     - VDD 1.078%, VSS 0.850%
   * - synthesized / placed cells
     - 31,406 / 37,059
     - 32,307 / 70,193
     - 31,227 / 37,172
     - 32,307 / 70,193
   * - die area (um2)
     - 20,355
     - 227,580
     - 20,355
     - 227,580
   * - power (mW)
     - 68.7
     - 567.5
     - 68.7
     - 567.6
   * - mutants, all / control
     - 100 % (at least 85), 30 of 30 caught (0 others proved equivalent); 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     - 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
     - 100 % (at least 85), 30 of 30 caught (0 others proved equivalent); 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     - 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table:: Margins against release 1.0
   :header-rows: 1

   * - configuration
     - setup at SS / FF, release 1.0
     - setup at SS / FF, release 1.1
     - hold at SS / FF, release 1.0
     - hold at SS / FF, release 1.1
   * - slice, revision A
     - +181.2 / +492.0 ps (S20)
     - +156.2 / +447.1 ps (S23)
     - +23.2 / +9.0 ps
     - +19.3 / +7.3 ps
   * - top, revision A
     - +28.9 / +266.5 ps (T32)
     - +53.2 / +277.4 ps (T36)
     - +18.7 / +3.4 ps
     - +22.0 / +8.4 ps
   * - slice, revision B
     - +24.5 / +488.4 ps (U9)
     - +49.4 / +444.7 ps (U21)
     - +23.9 / +9.1 ps
     - +19.9 / +7.4 ps
   * - top, revision B
     - +28.9 / +266.5 ps (V1)
     - +53.2 / +277.4 ps (V3)
     - +18.7 / +3.4 ps
     - +22.0 / +8.4 ps
   * - flat timing of the top
     - +3.5 ps at SS
     - +14.1 ps at SS
     - +2.5 ps at FF
     - +4.7 ps at FF

Both slices' margins fell below release 1.0's, except revision B's setup at SS. The reports name these paths:

.. code-block:: text

   S23 setup/func/SS  0.15617 ns  u_cfg_edge.out_data[38]$_DFF_P_/QN to u_sizer.csi2_base[11]$_DFFE_PP_/D
   S23 setup/func/FF  0.44711 ns  rst_n to u_classifier.g_user[1].u_tracker.g_csi2[3].u_csi2.gap[1]$_SDFFE_PP0P_/D
   S23 hold/func/SS   0.019317 ns u_user_config.g_user[1].g_word[5].g_bit[14].g_used.stored$_SDFF_PP0_/QN
                                  to u_user_config.g_user[1].csi2_count_reg[2]$_SDFF_PP0_/SI
   S23 hold/func/FF   0.007286 ns u_sizer.result_last_subcarrier[2]$_DFFE_PP_/QN
                                  to u_user_config.g_user[0].active_place_reg[214]$_SDFF_PP0_/SI
   U21 setup/func/SS  0.04936 ns  u_store.u_readout.rank[0]$_DFFE_PP_/QN to u_store.u_write_queue.second_request[0]$_SDFF_PP0_/D
   U21 setup/func/FF  0.44474 ns  rst_n to u_classifier.g_user[1].u_tracker.g_csi2[3].u_csi2.gap[1]$_SDFFE_PP0P_/D
   U21 hold/func/FF   0.007354 ns u_sizer.result_last_subcarrier[2]$_DFFE_PP_/QN
                                  to u_user_config.g_user[0].active_place_reg[214]$_SDFF_PP0_/SI

The setup path at SS is the configuration path into the part-2 sizer's multiplier, as in S20. No spare lies on it, and its slack moves with the legalization and repair around the sizer, which fills the area between the channels where the centre spares stand (``runs/release_1_1_spares.rst``). Both worst hold paths are scan links in functional mode, from a register to the next flop's scan input, and they come from the chain order that the spare flops give, since the spares enter before the chain is stitched. Hold repair keeps 10 ps at the flow's estimate. The setup path at FF starts at the reset input and was not traced beyond the report. Revision B's slice keeps the base's hold paths, and its setup at SS is on the revised arbiter, 24.9 ps better than U9's. The top's margins all rose against release 1.0.

V3 is the base top's layout with revision B's slice views. Its setup and hold margins, IR drop and cell counts equal T36's to the figures shown, and its record check passed on 21 of 21 items against the figures recorded for V2. It has no frozen table, because the command does not take the base top's DEF as the start of a run on the same DEF, so its frozen check is N/A, as in V1, and the slice's frozen check in U21 holds the revised slice's outline, pins and clock tree.

The frozen check of U21 passed on all 7 items (ports, pins, pin order, outline, clock tree, placement and the exception list) against the routed base slice, with the generated table of 37 exceptions. Its goals gave 214 cells changed and 147 added and moved (at most 250 each).

Mutants
~~~~~~~

S23 and U21 caught 30 of 30 mutants over all modules and 20 of 20 in control logic, with one more proved equivalent. T36 caught 29 of 30 and 19 of 20. Its survivors are ``head_first`` stuck at 1 in the region state (slice 6, all modules) and the read select's ``smallest != '0`` stuck at 1 (slice 6, control logic). The verification document gives, for each, the argument that it changes no output and the monitor runs that back it. V3 caught 29 of 30 and 19 of 20, with the same two survivors in revision B's RTL. Coverage was 99.2% of lines and 98.9% of branches at the slice (S23), 99.3% and 99.0% at the top (T36), and 99.2% and 98.7% in revision B's slice (U21). The bench's twelve runs took 50 s at the slice and 46 s at the top, over the 40 s that the sign-off suggests, and passed.

Own checks
----------

.. code-block:: text

   utilization check: PASS: slice: starting 52.53%, routed 59.07% of the core
   slvt check: PASS: slice: SLVT share 2.04% of 37059 cells (limit 32%)
   clock check: PASS: slice: every register and macro within the limits at ss and ff
   utilization check: PASS: top: 17.09% of the rows outside the slices, 3.90% of the die in cells and taps
   slvt check: PASS: top: SLVT share 9.38% of 70193 cells (limit 32%)
   clock check: PASS: top: every register and macro within the limits at ss and ff
   scan shift check: PASS: chain of 8129 flops, inverted at scan_out as 8129 inversions give, all 16384 bits of seed 1ace5eed intact
   scan shift check: PASS: chain of 74058 flops, uninverted at scan_out as 74058 inversions give, all 16384 bits of seed 1ace5eed intact
   scan chain: scan_in, 9026 flops of the top and slices 0 to 7 in order, scan_out; 0 inversions outside the flops
   total ir check: PASS: VDD 1.228%, VSS 1.014%, each at most 3.0%
   latency check: PASS: worst part-2 latency 14 cycles, at most 15
   spare check: PASS: 296 spares (gates 286, flops 10) in 5 regions, all free; 66 plan lines met by free spares, ...  (slice)
   spare check: PASS: 90 spares (gates 83, flops 7) in 5 regions, all free; 57 plan lines met by free spares, ...    (top)
   spare check: PASS: 296 spares (gates 286, flops 10) in 5 regions, all free; 66 plan lines met by free spares, ...  (revision B)
   cells added 144, removed 31, resized 36, moved 3, total 214 (limit 250); fill and decap added 344, removed 283
   frozen list: observed 144 cells added (3 registers), 31 removed, 36 resized, 3 moved; 146 names predicted
   frozen list: PASS: every cell of the base that changed and every new register is predicted
   urgent read gate, base: PASS: rejected at the ports as expected, ERROR at cycle 48835: urgent read: words spread
                           over 506 and 352 cycles against writes, 339 alone
   urgent read gate: PASS: revision B's routed slice passes bank_conflict, and the base's fails it on the urgent read alone
   urgent read equivalence: PASS: the revised routed slice equals the patched RTL
   urgent read equivalence: FAIL: against the base RTL the checker ended with 2, not with a difference
   handoff sdc check: PASS: worst difference 0.002 ps   (24 sessions of each constraint set, tolerance 1 ps)

The flat timing of the top with both routed netlists and the slices' parasitics gave +14.1 ps setup and +19.9 ps hold at SS and +266.5 ps setup and +4.7 ps hold at FF, as for S22 and T35. Its worst setup path at SS runs from ``u_apb.core_address[1]$_DFFE_PP_/QN`` to ``u_config.address[1]$_DFFE_PP_/D`` (the bounded crossing from the APB block into the configuration master, 14.1 ps in the hierarchical run as well), and its worst hold path at FF from ``slice[5].u_slice/u_sizer.result_last_subcarrier[2]$_DFFE_PP_/QN`` to ``slice[5].u_slice/u_user_config.g_user[0].active_place_reg[214]$_SDFF_PP0_/SI``, alike in every slice. The reset simulations, the routed clock-tree checks and the top's scan trace passed, and every own check also rejected its bad input in the same run.

The one step that failed is the proof that revision B differs from the base RTL. It ended undecided after 2,003 s, as in every earlier attempt, and stays open under its row in ``signoff/pending``. The gate-level urgent-read check above shows the difference on the routed netlists.

``make signoff`` ended with exit status 0: ``signoff steps: 21 passed, 1 open, 0 failed, in 24480 s``, the open step being the proof above.

Timing of the runs
------------------

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - slice layout, from synthesis to GDS and views
     - 116
   * - top layout, to GDS
     - 453
   * - late change on the routed slice
     - 146
   * - base top's views with the revised slice
     - 60
   * - S23, 10 jobs
     - 2,540
   * - T36, 5 jobs
     - 9,272
   * - U21, 10 jobs
     - 2,892
   * - V3, 5 jobs
     - 9,660

Hand-off
--------

``make handoff`` ran in the same clone while V3 was running. It ended with exit status 0 and wrote 28 files for each revision, listed in ``manifest.tsv`` with their sizes and SHA-256 sums: GDS, netlist, SPEF, LEF and Liberty at SS, TT and FF of both levels, the twelve SDC files of each level's modes and corners, and the spare lists of both levels. Every slice Liberty file has 373 pins and every top Liberty file 1,746 pins, as in the matching LEF. Five files are equal in both revisions, the LEF of each level, the top's netlist and SPEF and the top's spare list, since the change lies inside the slices. The spare lists it handed off are equal to those in ``runs/spares/``. Its steps found the layouts' inputs unchanged and built only the base top's Liberty views, which ``make signoff`` does not need.

Earlier attempt
---------------

A first clean ``make signoff`` of release 1.1, at commit ``deca745``, was cut off when its machine shut down during revision B's runs, and none of its results is quoted.
