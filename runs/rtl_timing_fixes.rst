RTL timing fixes after placement
================================

Runs S5, S7 and T7 left seven groups of long paths in the RTL. Each was shortened in the RTL without a change of ports, rate or part-2 latency. The RTL went from snapshot 42a8bcbf6620 to 17f2c1236b33 (the first twelve digits of the sha256 of ``rtl/uci_pkg.sv`` and then the other RTL files in name order). The package was not changed.

The figures below were taken on the new RTL with the same code and older comments. Both snapshots were synthesized with the project's synthesis script, the slice whole and the top with the slice as a black box. The synthesized netlists were then timed with OpenSTA at the slow corner under the functional constraints, with ideal clocks and no wires, so the slacks below are only a guide. Synthesis spends spare time on area, so the levels of a named path are the better measure. Levels count the cells that drive along the worst path of a group, the start flop included, as in run S5. Nothing was placed in this run.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - path
     - change
     - levels before
     - levels after
     - slack before (ps)
     - slack after (ps)
   * - ``URGENT_THRESHOLD`` to ``u_scheduler.job_bus[*].u_near``
     - urgency found beside the stage-1 compares and carried in the issue register
     - 11
     - 2
     - 721.5
     - 1034.4
   * - ``u_scheduler.group_key`` to ``entry_count``
     - fill counted from the table
     - 24
     - none
     - 303.6
     -
   * - ``u_scheduler.group_key`` to ``entry_valid`` and ``busy``
     - table updated from the issue register
     - 24, 26
     - none
     - 358.4, 346.0
     -
   * - ``u_scheduler.prescale`` to ``entry_left``
     - tick registered
     - 25
     - 14
     - 366.1
     - 386.2
   * - ``u_crossbar`` credit count to the bus and count registers
     - registered credit flag, spend taken from the requests
     - 14, 21
     - no path
     - 475.3, 371.4
     -
   * - ``u_config.address`` to ``start``
     - decode registered
     - 8
     - no path
     - 830.0
     -
   * - ``u_registers`` to ``u_config.core_rdata``
     - read data registered in ``u_registers``
     - 9
     - 3
     - 838.3
     - 1016.3
   * - ``cfg_*`` ports to ``u_sizer``
     - configuration bus registered at the slice edge
     - 28 behind the port
     - 2 behind the port, then 26 from the edge register
     - 113.1
     - 753.0, 304.3
   * - tracker ``open`` to the class decision
     - compares for both configurations in parallel, ``open`` picks the results
     - 22
     - 20
     - 391.4
     - 403.9
   * - ``u_classifier`` to ``u_registers.overflow`` and counters
     - events registered in the classifier
     - 17, 18
     - 4, 4
     - 419.9, 416.5
     - 562.1, 941.7
   * - ``u_store.u_write_queue`` to ``u_store.u_readout``
     - walk step made the last select of the read selection
     - 21
     - 18
     - 443.0
     - 438.5

"No path" means that the two ends are now separated by a register. The worst paths of these units then start elsewhere. In the scheduler the worst path from ``group_key`` runs to the issue register (23 levels, 382.3 ps). In the crossbar the worst paths start at a stream head's valid or slice field, with 15 levels to the bus register (565.9 ps), 15 to the credit flag (616.7 ps) and 19 to the round-robin state. In the configuration master the decode registers reach ``start`` in at most 5 levels.

Scheduler
~~~~~~~~~

The urgency compare ran in the cycle between the issue register and the first job-bus stage, which the top flow places in the north band, so the threshold's wire, eight compare cells and the wire across the strip came in one cycle. Each entry's urgency is now compared in stage 1 beside the deadline compares, taken with the group winner and then with the pick into the issue register. The threshold passes a register of its own in the scheduler. The issue register also keeps the issued entry and its slice one-hot, so every job-bus valid comes straight from a flop.

The table is updated from the issue register. An issued entry leaves the table a cycle later, and for that cycle it counts as absent for inserts, eligibility and stale checks, and its slice counts as busy. The time-base tick is registered a cycle ahead. ``SCHED_STATUS`` is counted from the table each cycle, so it follows the table one cycle late.

Crossbar
~~~~~~~~

The credit counter registers its available flag from the next count. The arbiter grants whenever a head requests, so the spend and the bus valid are taken from the OR of the requests. The round robin finds the lowest request with an OR of the bits below each bit instead of a subtraction. One grant a cycle per slice and the full rate are kept.

Configuration
~~~~~~~~~~~~~

The configuration master decodes the held address in a cycle of its own (``DECODE``) and makes the access in the next one (``ISSUE``). ``u_registers`` registers its read data, so the address and the data cross between the two units in separate cycles. A core register access takes one core cycle longer. The first configuration bus stage is now one register shared by the four pairs, in place of one a pair.

Each slice registers ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` at its edge (``u_cfg_edge``). Its ``cfg_ack`` comes one cycle later, and the slice ignores the registered valid in the cycle after ``cfg_ack``, when the top's ``cfg_valid`` is still seen high.

Classifier
~~~~~~~~~~

The tracker's ``open`` flag selected the whole configuration before the span compares and fanned out to about 200 loads. Each span tracker now compares the open slot's and the next slot's span in parallel, and ``open`` selects the results. This relies on the subcarrier, beyond, bad, index, gap and taken registers being 0 whenever the slot is not open, which assertions check. The span trackers keep a ``gap_zero`` flag beside the gap, and the user tracker keeps the region bound beside its index (``full_reg``), so neither compare lies on the class decision. The tag error, unconfigured and overflow events are registered before they leave the classifier, so the slice counters and the sticky overflow bit change one cycle later.

Readout
~~~~~~~

The bank grant reaches the walk step late. The readout now finds the symbol load for the step case and for the no-step case apart, and the read selection takes the walk step as the last select of its registers.

Behaviour at the ports and registers
------------------------------------

Ports, the stream rate and the part-2 latency are unchanged. These timings moved, none of which the interface document fixes to a cycle:

* A slice's ``cfg_ack`` comes one cycle later.
* A core register access takes one core cycle longer.
* ``URGENT_THRESHOLD`` is taken two cycles earlier relative to the issue of a job.
* The slice counters, ``SCHED_STATUS`` and the sticky overflow bit change one cycle after the event.

Testbench
---------

The testbench passed all twelve runs after the changes, with the figures unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``llr_re_per_cycle``
     - 8.0
     - 8.0
   * - ``part2_latency_cycles``
     - 13
     - 13
   * - ``random_re_per_cycle``
     - 5.765
     - 5.765
   * - ``uci_dense_re_per_cycle``
     - 8.0
     - 8.0

The before figures are those of a testbench run made shortly before these changes, whose RTL snapshot was not recorded. The sign-off bench checks the assertions in Verilator. The twelve runs were also made in the four-state simulator, and all passed there too. Each new assertion (``gap_zero_follows``, ``available_is_count``, ``full_is_bound``, ``tick_every_64``) failed on a copy of the RTL with its register deliberately miscomputed.

The new scheduler was also run beside the old one for 200,000 cycles with each of four seeds, with random results, region states and job ends. The job bus, ``part1_ready``, the time base and the events matched in every cycle, and the new ``entry_count`` matched the old one a cycle later. That comparison also failed on each of three broken copies (without the busy mask, without the issued-entry mask, and with the tick a cycle early).

Cells
-----

.. list-table::
   :header-rows: 1

   * - netlist
     - cells before
     - cells after
     - registers before
     - registers after
   * - slice
     - 31,626
     - 30,348
     - 7,952
     - 8,022
   * - top, slice as a black box
     - 29,276
     - 29,738
     - 8,663
     - 8,617

In the slice the cells outside the units fell from 2,851 to 1,614, the classifier grew from 4,046 to 4,779, and the sizer (2,871 to 2,574) and descrambler (1,708 to 1,530) came out smaller with unchanged RTL. In the top the scheduler grew from 4,966 to 5,509 cells with the urgency compares, and the configuration master fell from 1,330 to 1,097 with three copies of the bus's first stage gone.

Misses and open items
---------------------

* No run of the testbench issues a job to a slice in the cycle right after an earlier issue to it, or returns a part-1 result in the cycle after its user's job was issued. With either scheduler mask removed all twelve runs still passed, and only the side-by-side comparison failed.
* The stale-entry priority in the scheduler, a chain through the 24 entries into ``entry_valid``, is now the top's worst synthesized path (26 levels, 327.8 ps). It was not changed.
* The sizer's own paths from the edge register keep 26 to 27 levels.
* The job bus still has one first stage per slice. Sharing it would move that stage out of the ``job_bus`` names by which the top flow places it in the north band, so it was left.
* Placement, equivalence, gate-level simulation, coverage, mutants and crossings were not run on the new RTL.

Top reset regions and three-stage buses, after routing
======================================================

The routed top runs T13 to T18 (``runs/top_t13_route.rst``) missed setup by 400 to 900 ps at SS, and their worst paths came from the top's RTL: the last flop of a single reset chain reset the top's logic along the whole 1,280 um row, the configuration bus had one shared stage ``bus_near`` some 600 um from the ``bus_far`` stages beside the outer pairs, the answers of the outer pairs (``rdata_near``, ``ack_near``) came back to the middle in one cycle, and each job-bus ``u_near`` stage reached its ``u_far`` stage beside the slice in one cycle. Four changes were made to the top's RTL; the slice's RTL did not change.

.. list-table::
   :header-rows: 1

   * - path
     - change
     - cycles added
   * - the top's reset, from ``u_core_reset.copy[8]``
     - the reset synchronizer drives 20 chains of four stages, all released in the same cycle: one for each slice as before, one for the top's stages beside each slice (crossbar ``u_bus_far`` and first credit stage, data port, job and status stages beside the slice, ``cfg_valid``, ``ack_near``), one for the central units of the north band (configuration master, core registers, input stages, crossbar centre), one for the scheduler and one for each uci merge
     - none
   * - ``u_config.bus_near`` to ``bus_far``, ``start_near`` to ``cfg_valid``
     - a stage for each half of the row (``bus_mid``) and one for each slice's start (``start_mid``)
     - one on every configuration access
   * - ``rdata_near``, ``ack_near`` to ``returned_data``, ``returned``
     - a stage for each half of the row (``rdata_mid``, ``ack_mid``)
     - one on every configuration access
   * - ``u_scheduler.job_bus[*].u_near`` to ``u_far``, ``status_return[*].u_return`` to the scheduler
     - a stage halfway (``u_mid``) on every job bus and every status return
     - one on the job bus, one on the status return

The top's layout flow follows the new names: the reset chains of the slices and of the stages beside them end at each slice's ``rst_n`` pin, the north chain at the middle of the north band, the scheduler's at the middle of the south band and each merge's at its ``uci_valid`` pin. The stage anchors now take each register array alone. Before, the three arrays of the pair rule (``bus_far``, ``rdata_near``, ``ack_near``) shared one top index, so ``ack_near`` and most of ``rdata_near`` were held beside the wrong pair, ``ack_near[2]`` and ``ack_near[3]`` beside pair 0, about 500 um from their slices. The new half stages are held above the middle of their half.

Behaviour
---------

The ports and the stream rate are unchanged. A configuration access takes two more core cycles (one out, one back). A job reaches its slice one cycle later, so the part-2 latency of the latency run rose from 13 to 14 cycles against the limit of 15. A slice's status reaches the scheduler one cycle later, so a slice counts as busy one cycle longer after its job ends. The sign-off bench (lock, design and all 16 bench items) passed on the new RTL:

::

    PASS  bench        16 of 16 items passed, 125 s
    figures: bench_llr_re_per_cycle=8 bench_part2_latency_cycles=14 bench_random_re_per_cycle=5.765 bench_uci_dense_re_per_cycle=8

Layout results
--------------

Runs T19 and T20 took the new RTL through the top's flow on the slice's routed views, with the gate of the global route stage as in ``flow/top/global_route.tcl``. T19 had the reset regions for the slices' stages and the middle stages, but one central chain and the old anchors. T20 added the central units' chains and the anchor fix.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - after the trees, repaired (ps)
     - global route, first (ps)
     - global route, repaired WNS / TNS (ps)
     - hold SS / FF after repair (ps)
     - overflow
   * - T18 (old RTL)
     -
     -
     - -578
     - -918.4 / -437,595.5
     - -2.6 / -37.4
     - 1
   * - T19
     - 87.8
     - 12.9
     - -265.5
     - -408.4 / -146,367.4
     - -87.2 / -93.5
     - 2
   * - T20
     - 120.5
     - 67.5
     - -69.2
     - -2.0 / -2.0
     - -60.9 / -96.3
     - 2

In T19 the worst paths were ``slice[5]`` ``cfg_ack`` to ``ack_near[2]`` (-408.4 ps, the misplaced anchor) and the single central reset chain to the scheduler's ``issued_slice`` and ``entry_valid`` in the south band (-351.2 ps). T20 removed both. The top synthesized to 30,473 cells with 8,993 registers (T20), against 29,746 cells before.
