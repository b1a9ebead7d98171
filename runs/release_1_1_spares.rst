Spare cells for release 1.1 (runs S21, S22, T33 to T35, U10 to U20, V2)
=========================================================================

Release 1.1 adds spare gates and spare scan flops to both levels, so that a change after the base layers are released can be made in metal alone, and makes revision B again on that base. The RTL, the outlines, the pins and their order, the macros and the synthesized netlists are those of release 1.0. The plans are in the slice floorplan and the top-level floorplan (Spare cells), and the design review rows DR-19 to DR-23 cover them.

Spare placement
---------------

.. code-block:: text

   spares: 286 gates and 10 flops in 5 regions, 90 tie cells          (slice, S22)
   scan: one chain of 8129 flops from scan_in to scan_out
   spares: 83 gates and 7 flops in 5 regions, 34 tie cells            (top, T35)
   scan: 9026 flops stitched, by segment 101 162 275 400 1380 1877 373 187 4266
   spare check: PASS: 296 spares (gates 286, flops 10) in 5 regions, all free; 66 plan lines met by free spares, ...
   spare check: PASS: 90 spares (gates 83, flops 7) in 5 regions, all free; 57 plan lines met by free spares, ...

Both levels place their spares after global placement and before the chain is stitched. The slice's global placement is therefore that of release 1.0, and the spares enter at legalization. The spare check (``scripts/spare_list.py``) passed on the routed slice, on the routed top and on revision B's slice, where all 296 spares of the base are still free and in place. The lists are in ``runs/spares/``. The floorplan check of the placed slice passed with every spare flop on the chain, and equivalence of the placed slice to its RTL, the scan shift check (8,129 flops) and the reset check passed on it.

Runs
----

S21 was a trial of the slice stage on a copy of the build, with 294 spares (the plan before its two AND5 spares). Its flow ended at +169.8 ps setup at SS and +7.9 ps hold at FF. S22 is the slice of the release build, with the final plan. T33 was a trial of the top on S21's views, which passed the global route gate at -57.4 ps and ended at +18.5 ps setup at SS. T34, the top of the release build on S22, missed the gate of 100 ps at global route (-105.4 ps, ``u_scheduler.status_return[6].u_return.out_data[0]`` to its ``u_mid`` stage, a span of about 450 um that is clocked 220 ps late at its start and early at its end). Routed past the gate, route repair took it to +7.3 ps at SS, with +1.0 ps of hold at FF on ``dat_data[168]`` and on ``slice[4].u_slice/in_data[26]``. The gate is now 110 ps, since route repair recovered 52 to 113 ps in T30, T31 and T34, and the repair round keeps 5 ps of hold margin. T35 is the top with both changes.

The late change on the spare base (U10, a trial, and U11, the release build) missed setup by 44.6 and 16.0 ps. The stage placed each new cell at the mean of its nets' pins, so that a wide net of the base that the change taps (``net1596``, 34 loads, made by the base's repair) pulled a gate of the retire chain to bank 0, away from its chain. Each net now counts once, and after the repair the timer moves the new cells along the late paths with every base cell locked (runs U12 to U19 in ``runs/urgent_read_eco.rst``). U17 closed at +26.5 ps, with 214 cells changed. U20 is the sign-off's record run on the release build, whose layout repeats U17. V2 was started for the top with U20's views.

Sign-off
--------

S22 and T35 are whole runs of the sign-off command, made one at a time and with ``--record``, so that the record check of the release runs compares against them. The release bars (``--release``) cannot be given in a run that records. U20 and V2 ran only the checks that give figures, with ``--record``.

.. code-block:: text

   SIGNOFF PASS uci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uci_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice S20 (1.0)
     - slice S22 (1.1)
     - top T32 (1.0)
     - top T35 (1.1)
   * - setup at SS / FF, func
     - +181.2 / +492.0 ps
     - +156.2 / +447.1 ps
     - +28.9 / +266.5 ps
     - +53.2 / +277.4 ps
   * - setup at SS / FF, shift
     - +4,413 / +4,666 ps
     - +4,392 / +4,621 ps
     - +1,091 / +1,130 ps
     - +1,027 / +1,098 ps
   * - hold at SS / FF, both modes
     - +23.2 / +9.0 ps
     - +19.3 / +7.3 ps
     - +18.7 / +3.4 ps
     - +22.0 / +8.4 ps
   * - static IR drop, VDD / VSS
     - 0.136% / 0.154%
     - 0.150% / 0.164%
     - 1.086% / 0.855%
     - 1.078% / 0.850%
   * - SLVT share (own check)
     - 1.58% of 37,220
     - 2.04% of 37,059
     - 12.85% of 69,989
     - 9.38% of 70,193
   * - cells, buffers and ties aside
     - 31,398
     - 31,398
     - 32,279 of its own
     - 32,279 of its own
   * - arbiter area density, placed (floorplan check, limit 60%)
     - 33.4%
     - 33.3%
     - 
     - 
   * - die area
     - 20,355 um2
     - 20,355 um2
     - 227,580 um2
     - 227,580 um2
   * - power on the workload at TT
     - 69.1 mW
     - 68.7 mW
     - 571.1 mW
     - 567.5 mW

Slice and top drops add to 1.228% on VDD and 1.014% on VSS (``make check-total-ir``, limit 3%).

The slice's margins fell below release 1.0's. The worst setup path at SS is the same kind as in S20, a configuration path from ``u_cfg_edge.out_data[38]`` into the part-2 sizer's multiplier (``u_sizer.csi2_base[11]``). Nothing on it is a spare. Its slack moves with the legalization and repair around the sizer, which fills the area between the channels where the centre spares stand. S21, with two spares fewer, had read +169.8 ps in the flow, against +143.8 ps for S22 and +161.2 ps for the release 1.0 slice. The worst hold at FF (+7.3 ps, from ``u_sizer.result_last_subcarrier[2]`` to the scan input of ``u_user_config.g_user[0].active_place_reg[214]``) and at SS (+19.3 ps) are scan links in functional mode, which the chain's new order gives. Hold repair keeps 10 ps at the flow's estimate. The top's margins all rose. Its worst setup path at SS is the status return from slice 7 named above, and its worst hold at FF a scan link in slice 3's data port.

Revision B
----------

.. code-block:: text

   cells added 144, removed 31, resized 36, moved 3, total 214 (limit 250); fill and decap added 344, removed 283
   frozen list: PASS: every cell of the base that changed and every new register is predicted
   SIGNOFF PARTIAL uci_slice_eco (not signed off): 10 passed; ... (U20, figure checks only)

U20 read +49.4 ps setup at SS (``u_store.u_readout.rank[0]`` to ``u_store.u_write_queue.second_request[0]``, through the revised arbiter) and +444.7 ps at FF, with hold at +19.9 ps at SS and +7.4 ps at FF, against +24.5, +488.4, +23.9 and +9.1 ps in U9. Cells added and moved came to 147 and cells changed to 214 (goals at most 250). The frozen check passed on all 7 items with the generated table of 37 exceptions (31 removed cells, 3 bank-pin gates that legalization moved and 3 new registers), each within the 146 names predicted before the layout. On the release 1.0 base the same table held six patterns, which excepted 2,354 cells. The gate-level urgent-read check (``make urgent-read-gate``) passed on U20's and S22's routed netlists: revision B's slice passes ``bank_conflict``, and the base's fails it on the urgent read alone (spans of 506 and 352 cycles against writes, 339 alone).

Flat timing
-----------

``make check-flat-timing`` on S22 and T35 (both routed netlists, the slices' SPEF) passed, and lists the worst ten paths of each kind.

.. code-block:: text

   ss setup 14.1   u_apb.core_address[1]$_DFFE_PP_/QN -> u_config.address[1]$_DFFE_PP_/D
                   then u_scheduler.status_return[7].u_return.out_data[11] -> u_mid.out_data[11] at 25.9
   ss hold  19.9
   ff setup 266.5
   ff hold   4.7   slice[5].u_slice/u_sizer.result_last_subcarrier[2]$_DFFE_PP_/QN
                   -> slice[5].u_slice/u_user_config.g_user[0].active_place_reg[214]$_SDFF_PP0_/SI (each slice alike)

Release 1.0 read +3.5 ps setup at SS and +2.5 ps hold at FF. The worst setup path at SS is the bounded crossing from the apb block into the configuration master, which the hierarchical run reads at the same 14.1 ps.

Not done in these runs
----------------------

* V2 (revision B's top) ran only the figure checks, with ``--record``. Its power check cannot run before a whole run of ``uci_slice_eco``, whose report it reads, so the recorded power of ``uci_top_eco`` is still V1's, within 1% of the base top's.
* No run here has the release bars, and the whole runs of revision B did not run here. The release runs of a clean ``make signoff``, with the bars at all four configurations, are S23, T36, U21 and V3 (``runs/release_1_1.rst``).
* S22 and T35 used the testbench as it stood before this release's testbench changes. U20 and V2 used the new one, and its bench figures came out equal to those that S22 and T35 recorded (8.000, 14, 4.778, 0, 2,203 and 8.000).
* The hand-off constraint check (``make handoff-sdc-check``) did not run on these layouts. It ran on the release run's layouts, which repeat them.
