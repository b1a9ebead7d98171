Revision B made again on the mended base (S28, S29, U22 to U28, T47 to T49)
============================================================================

Revision B could not be made on S27, because the late change's stage looked for each bank's write term in the base by query and S27's synthesis carried no such net to the readout. These runs first removed that search, which showed that the revision's timing, not the search, was the real obstacle, and then changed the base RTL so that the revision's late signals meet short logic.

Slice
-----

S28 is S27's RTL with the readout's term of each bank (``read_free``) on a kept net in the arbiter. On it the stage ran without the search, since the readout's grant gates are whatever the netlist change leaves (U22). It made revision B with 209 cells changed, but missed setup at SS by 177.7 ps at 430 endpoints, 372 of them the write queue's entries:

.. code-block:: text

   u_store.u_readout.u_select.lowest[0]$_SDFFE_PP0P_/QN     361.6
   u_store._1010_/Y (NAND2x1_ASAP7_75t_L)                    590.1   the read's valid
   rebuffer1836/Y (INVx1_ASAP7_75t_L)                        655.6   the base's buffer towards the banks
   u_store._1058__eco6351/Y (OR4x2_ASAP7_75t_SL)             900.6   the refusal, an OR over the banks
   u_store.u_write_queue._1397_/Y (AND2x4_ASAP7_75t_L)      1018.1   the retire
   u_store.u_write_queue._1406_/SN (FAx1_ASAP7_75t_L)       1104.6   the fill count
   u_store.u_write_queue.second_request[2]$_SDFF_PP0_/D     1516.0   required 1338.3, slack -177.7

Two causes stand in that path. The revision's refusal of the oldest write took the readout's request vector, so the read's valid, which the readout decides late, entered eight AND gates by the banks and an OR tree, placed beside the banks, 50 um from the readout and the write queue. And in the base the write queue's grant ran through the retire count, the fill subtraction and the append before its head registers, about 490 ps of logic that the base never needed to keep short, since the base's grants come from registers.

Fixes, in the order tried:

* U23 moved new loads from the ends of the base's buffer chains to their sources. It gained nothing (-178.5 ps) and moved scan enables off their tree, so it was taken out.
* The readout now gives the arbiter its read's valid and its bank apart (``read_valid``, ``read_bank``), and the patched arbiter forms each refusal from the registered banks, with the valid joining last (U24). The logic after the valid fell from four gates to two, but the gates of the base that drive the new logic, a NAND2x1 with nine loads and an INVx1 with four, sized for their base loads, left -179.6 ps.
* Gates of the base whose loads the netlist change at least doubles, with two or more new cells, may now be sized. The frozen list predicts them before the layout from the base and the netlist change (kind ``loaded``), and the check holds the layout to that list. Sizing every gate that drives a new cell gave -16.1 ps but changed 288 cells (U25); the rule of doubled loads gave -21.6 ps at 254 cells (U26).
* The write queue's head registers (valid bits, head permission, both requests, ``fe_ready``) are now formed for none, one and two retired entries on kept nets, and the grants pick one last (S29). eqcheck proved the new RTL equal to S28's synthesized netlist (exit 0), and the twelve bench runs pass. Synthesis fell from 33,213 to 33,076 cells. On S29 the write queue left the worst paths, and the readout's grant, which the netlist change now takes from the bank wrappers' gates, became the worst at -42.7 ps (U27, 183 cells changed).
* Changed nets of more than 8 pins, not 12, may take buffers (U28). The readout's grant net of ten pins is then buffered, and the revision meets timing with 216 cells changed.

.. list-table::
   :header-rows: 1

   * - run
     - base
     - change
     - cells changed (limit 250)
     - setup / hold at SS, hold at FF (ps)
   * - U22
     - S28
     - search removed
     - 209
     - -177.7 / +16.1, +6.8 (flow)
   * - U23
     - S28
     - new loads moved to chain sources
     - 208
     - -178.5 / +16.8 (flow)
   * - U24
     - S28
     - refusal from the registered banks
     - 235
     - -179.6 / +16.2, +6.9 (flow)
   * - U25
     - S28
     - every gate that drives a new cell may be sized
     - 288
     - -16.1 / +16.3, +7.0 (flow)
   * - U26
     - S28
     - only gates whose loads double
     - 254
     - -21.6 / +16.3 (flow)
   * - U27
     - S29
     - head registers picked by the grants last
     - 183
     - -42.7 / +19.6, +6.6 (flow)
   * - U28
     - S29
     - nets over 8 pins may take buffers
     - 216 (138 added, 32 removed, 35 resized, 11 moved)
     - +27.5 / +5.9 (sign-off, slack and electrical)

The base slice on the same RTL:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - setup / hold (ps)
   * - S27
     - ``bf54866``
     - 34,279 (sign-off's count)
     - +137.9 / +6.0 (sign-off)
   * - S28
     - S27's with the kept read term (not committed)
     - 33,213
     - +175.0 / +16.5 at SS, +7.1 at FF (flow)
   * - S29
     - ``3796509``
     - 33,076 (sign-off's count 33,352)
     - +120.8 / +5.9 (sign-off, slack and electrical)

U28's sign-off run with ``--only slack,electrical,frozen,goals,size`` passed slack, electrical, frozen and size. Its goals check passed both cell counts (216 changed, 149 added and moved) and failed on the die-area goal, which none of the selected checks measures, as in U7. S29's starting utilization is 54.06% of the frozen core (``make check``), against 54.27% on S27, and stays open in ``signoff/pending``.

Top
---

T47 is the top on S28: global route -75.1 ps after repair with no overflow, routed +5.3 ps in the flow. It was left when the base RTL changed again. T48, the top on S29, stopped at the global route gate: the first route was -9.2 ps, and after the repair and the closing route the configuration bus's stage from the row's centre to the west half missed by 114.2 ps, beyond the gate's 110 ps. That path runs through thirteen BUFx2 slew buffers and loses 357 ps of clock skew, the launching register's clock arriving later than the capturing one's. T49 is T48 routed with the gate overridden (``TOP_ROUTE_UNGATED=1``). Routed, it measured -64.4 ps, so the gate's estimate was 50 ps pessimistic there, and the gate now allows 120 ps. The route repair round took T49 to -6.4 ps in the flow's own timing, and the sign-off's slack check then failed:

.. code-block:: text

   fail setup/func/SS: -0.011692 ns (at least 0), llr_data[171] to stream[2].u_input.entry[130]$_DFFE_PP_/D; 207 of 19309 endpoints miss, by 1.008 ns in all
   fail hold/func/FF: -0.000344 ns (at least 0), stream[7].u_input.entry[41]$_DFFE_PP_/QN to u_crossbar.slice[4].u_bus.out_data[45]$_DFF_P_/SI; 1 of 19302 endpoints miss

All 207 setup misses start at input ports (183 of them ``llr_data``). Each such path keeps the delay cells that the hold repair at global route gave it on estimated wires, 490 ps of them on ``llr_data[171]`` (five HB4 and two HB1), while the paths that the sign-off's tables list have 52 ps or more of hold slack at FF (59 ps on ``part1_data[6]``). The route repair round now removes surplus delay cells: on each path short of its setup target, the cell of most delay whose removal keeps the path's hold slack over every scene 10 ps above the round's hold margin, all chosen on one timing. A trial on T49's database removed 112 cells and took the flow's timing from -6.4 to -3.0 ps with the worst hold unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - repair round
     - flow after the round, setup / hold (ps)
     - sign-off, setup / hold (ps)
   * - T49
     - as before
     - -6.4 / +5.4
     - -11.7 / -0.3
   * - T50
     - delay cells removed before the repairs (542), setup target 5 ps
     - +3.7 / +6.0
     - -1.0 (7 ``llr_data`` inputs) / +0.05
   * - T51
     - setup and hold margins 10 ps (687 removed)
     - -24.2 / +10.5
     - not run
   * - T52
     - setup margin 10 ps, hold margin 5 ps (688 removed)
     - -12.3 / +6.3
     - not run
   * - T53
     - setup margin 5 ps, delay cells removed before and after the repairs, setup target 10 ps
     - +4.6 / +6.3
     - +2.8 / +0.36 (slack and electrical pass)

In T51 and T52 the hold repair put delay cells back at input registers' data pins, behind the AND-OR gate that the port's path shares with the register's own value (three on ``stream[2].u_input.entry[32]`` in T52), where they delay the port's path as well. T53 therefore removes delay cells a second time after the hold repair, and aims at 10 ps of setup slack, since the sign-off read T50 4.7 ps worse than the flow's extraction. T53's margins at sign-off are small: +2.8 ps of setup and +0.36 ps of hold at FF, on the crossbar's scan inputs.

Sign-off of the slice
---------------------

S29's figures were recorded in ``runs/signoff.csv`` by a run of the checks that give them, with ``--record`` (commit ``1ad7ff2``), and the sign-off command was then run whole with the release bars:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1932 s
           note: survivor 5 (all): rtl/uci_write_queue.sv:118: 'entry[k].user == LOCAL_BITS'(u)' stuck at 1, in the logic of u_store.u_write_queue.may_go
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +120.8 ps at SS and +440.6 ps at FF, hold +20.7 ps at SS and +5.9 ps at FF, power 68.7 mW on the workload, static IR drop 0.191%, mutants 96.7% of all and 100% of the control mutants, coverage 98.8% of lines and 97.9% of branches, and the bench's twelve runs in 53 s. The surviving mutant is the one that the CI run of commit ``bf54866`` drew, and the verification document gives its argument.
