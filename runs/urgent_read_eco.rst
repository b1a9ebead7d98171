Late change "urgent read" on the routed slice (runs U1 to U7)
==============================================================

Revision B of the bank arbiter lets an urgent part-2 read win a bank conflict, and a 2-bit count of consecutive refusals gives the oldest write its bank on the fourth try. It is taken into the routed base slice as a netlist change (``make urgent-read``). The netlist change brings 129 cells, 3 of them flops, removes 33 cells of the base and gives 36 more another cell under their old names. The sign-off allows 250 changed cells in all (added, removed, resized and moved), so the repair has about 50 cells to spend.

Run U1 is the stage as it stood. It missed both limits:

.. code-block:: text

   cells added 394, removed 33, resized 36, moved 17, total 480 (limit 250); fill and decap added 558, removed 554
   change check: FAIL: 480 cells changed, over the limit of 250
   [INFO RSZ-0040] Inserted 252 buffers.
   ss max worst slack -51.4

Cause
-----

The failing path of U1 runs from ``u_store.u_readout.rank[0]`` through the readout's read request, the new arbiter logic and the gates of bank 7's pins, and back into the readout (``remaining[5]``). The same endpoint has 228.6 ps of slack on the base. In the base, the read request leaves ``u_store._0999_`` and reaches the readout's grant gate 95 ps later, through four cells. In U1 this takes 418 ps, through eight new gates, six repair buffers and two buffers of the base.

The netlist change keeps the readout's own gates, which build the read grant as the base did, from the read request of a bank and the absence of its write (``read_request & ~write_holds``). In the revision that write term contains ``first_refused``, the OR over all eight banks of the urgent read against the oldest write. Every read path of the readout therefore waits for that OR tree and for its 18-load net to the bank-pin gates. The revision's own grant (``read_wins``) does not need ``first_refused``. The two forms are equal (the proof against the patched RTL passes with the kept gates), so the netlist change has no reason to replace them. All ten worst endpoints of U1 and of U6 are registers of the readout behind this grant.

U1's repair could buffer any net that a new cell drives, and the stage placed the new cells at the centre of their neighbours, clamped to the box of the store's logic. It answered the deep path with 252 buffers, and the netlist change's own 129 cells then left the count at 480.

Fix
---

The stage now works as follows.

* The readout's four grant gates (``u_store.u_readout._0900_`` to ``_0903_``) take the write term of each bank from the base's nets of ``~(first_request | second_request)``, which the netlist change keeps and drives with the revision's ``~write_holds``. Each of these eight inputs is moved to a new gate for its bank (``u_store.u_bank_arbiter.read_free_0`` to ``read_free_7``, OA222), which gives the revision's own term for a read on that bank, ``(urgent | ~first_request) & (urgent | ~second_request) & (~first_request | ~first_due)``. The term follows from ``read_wins``. With a read on the bank, ``first_wins`` reduces to ``first_request & (~urgent | first_due)``, and the second write can hold the bank only while no urgent job reads. The new gates read registers alone, through one new inverter of ``urgent`` and one OR of the two refusal bits, so the rebuild adds 10 cells. The bank pins keep the full write term. The stage stops when one of the eight nets does not have exactly one readout load.
* Each new cell is placed at the centre of the pins it connects to (other new cells and the banks' pins included), over six rounds, and is legalised while every cell of the base is locked. In U6 legalisation still took 42 new cells up to 13.4 um from their centres, because the rows by the arbiter are full.
* A new load that the netlist change hangs straight on an input port goes behind that port's buffer, as the base's loads are (``job_urgent``, which a first sign-off run flagged under ``port_buffers``).
* A net counts as changed when its pins differ from the base's or one of its cells can move (308 of 38,190 nets in U7). Every other net and every cell of the base is set dont_touch, so repair works on the new logic alone.
* Wires are estimated with the extraction rules. Repair first sizes the new cells, swaps them to SLVT and swaps their pins, at high effort, without buffers. Then only changed nets of more than 12 pins may take buffers, and hold repair follows. ``repair_design`` keeps 15 % of the slew limit in hand, for the reason given under Sign-off.
* Rebuilt cones (``-remap``) are left out. They brought the setup miss down to 12 ps in U3, but they replaced 55 new cells with 98 and used up the cell budget.

Results
-------

All figures are the stage's own, from ``final_timing.rpt`` on the extracted layout and from ``count_changes.py``. Hold is met in every run.

.. list-table::
   :header-rows: 1

   * - run
     - repair of the changed logic
     - added / removed / resized / moved
     - total
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - U1
     - buffers on any changed net, estimates by wire values
     - 394 / 33 / 36 / 17
     - 480
     - -51.4
     - +428.6
     - +23.1
     - +8.8
   * - U2
     - sizes and thresholds only, the base's extracted parasitics on unchanged nets
     - 133 / 33 / 36 / 3
     - 205
     - -270.9
     - +365.5
     - +23.7
     - +8.8
   * - U3
     - rebuilt cones, then buffers on any changed net
     - 220 / 34 / 35 / 6
     - 295
     - -12.0
     - +488.2
     - +23.7
     - +8.9
   * - U4
     - sizes, thresholds and pin swaps at high effort
     - 135 / 33 / 36 / 3
     - 207
     - -175.7
     - +394.5
     - +23.6
     - +8.8
   * - U5
     - as U4, then buffers on changed nets of more than 8 pins
     - 185 / 33 / 36 / 7
     - 261
     - -97.3
     - +438.7
     - +23.1
     - +8.5
   * - U6
     - as U4, then buffers on changed nets of more than 12 pins, slew margin, port buffer
     - 146 / 33 / 36 / 3
     - 218
     - -121.6
     - +425.9
     - +23.5
     - +8.8
   * - U7
     - as U6, the readout's grant from the revision's own write term
     - 142 / 33 / 36 / 3
     - 214
     - +5.1
     - +478.6
     - +23.8
     - +8.7

With the base's extracted parasitics loaded (U2), the repair ran only its steps for extracted wires and stopped after 60 resizes, so U3 to U6 estimate every net from the extraction rules. In U6 the worst path was still the one of U1, then ending at ``u_store.u_readout.u_select.left[45]``:

.. code-block:: text

   u_store._1064__eco6068/Y (NAND2x2_ASAP7_75t_SL)      577.6
   u_store._1155__eco6023/Y (AND3x4_ASAP7_75t_SL)       753.1
   u_store.u_bank_0._079__eco6013/Y (OR2x6_ASAP7_75t_SL) 851.0
   u_store.u_readout._0902_/Y (AO33x2_ASAP7_75t_SL)     904.9
   u_store.u_readout.u_select.left[45]$_DFFE_PP_/D     1454.1   required 1332.5, slack -121.6

U7 is the stage as it now stands. The read grant no longer waits for ``first_refused``, and the same endpoint has 98.3 ps of slack at SS. Repair needed 3 buffers instead of 17, so the new gates cost 10 cells and the count still fell by 4. The worst path at SS now ends at the write queue:

.. code-block:: text

   u_store._1095__eco6064/Y (AND4x2_ASAP7_75t_SL)          641.9
   u_store._1096__eco6055/Y (NOR2x2_ASAP7_75t_SL)          696.7
   u_store._1326_/Y (AND4x2_ASAP7_75t_SL)                  845.2
   u_store.u_write_queue._1633_/Y (AND2x4_ASAP7_75t_L)    1311.6
   u_store.u_write_queue.second_request[0]$_SDFF_PP0_/D   1315.7   required 1320.7, slack 5.1

It starts at ``u_store.u_readout.u_select.lowest[0]`` and runs through the read request and the arbiter's grant of the oldest write into the queue's request registers. That dependence is the revision's own, since an urgent read refuses the oldest write, so it is not a kept gate of the base. The nine worst endpoints after it are request registers of the write queue and the region counters (+12.1 ps to +15.4 ps). The worst path through ``first_refused`` now ends at the address pins of bank 1 with 79.6 ps of slack.

Sign-off
--------

Sign-off was run on U7 with ``--only frozen,goals,slack,electrical`` (output ``build/g5_so``). Frozen passed on all 7 items, and every entry of the frozen exceptions still matches a change. Electrical passed on 13 of 13 items and slack on 36 of 36. The worst setup path at SS is the write-queue path of the flow's report:

.. code-block:: text

   pass setup/func/SS: 0.024531 ns (at least 0), u_store.u_readout.u_select.lowest[0]$_SDFFE_PP0P_/QN to u_store.u_write_queue.second_request[0]$_SDFF_PP0_/D

Both goals of the change passed (214 cells changed, 145 added and moved). The goal on die area again ended as an error, because none of the selected checks measures ``die_area_um2``. A separate run of ``size`` with the goals (``build/g5_so_size``) passed both items of ``size`` but measures no die area either.

U6 had been signed off with ``--only frozen,goals,slack,electrical,size`` (output ``build/g4_so2``). Frozen, electrical, size and both goals of the change (218 cells changed, 149 added and moved) passed there, and slack failed at SS in the functional mode:

.. code-block:: text

   fail setup/func/SS: -0.087028 ns (at least 0), u_store.u_readout.rank[0]$_DFFE_PP_/QN to u_store.u_readout.u_select.left[45]$_DFFE_PP_/D; 235 of 16868 endpoints miss, by 9.053 ns in all

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - U6
     - func
     - -87.0
     - +255.4
     - +440.2
     - +23.4
     - +15.9
     - +9.0
   * - U6
     - shift
     - +4405.8
     - +4572.2
     - +4663.2
     - +23.4
     - +15.9
     - +9.0
   * - U7
     - func
     - +24.5
     - +330.5
     - +488.4
     - +23.9
     - +16.0
     - +9.1
   * - U7
     - shift
     - +4413.0
     - +4574.5
     - +4665.4
     - +23.9
     - +16.0
     - +9.1

The outline itself is held by the frozen check. A first sign-off run (``build/g4_so1``) was started on U2, and later runs overwrote its input files while it ran, so none of its figures is quoted. It did show two entries of the frozen exceptions that no longer matched any change (``u_store.u_write_queue._*`` and ``hold*``), which were taken out, the unbuffered port load on ``job_urgent`` and slews of 0.350 ns at ``u_store.u_bank_2._087_/C2`` and ``u_store.u_bank_3._087_/C2`` against the limit of 0.32 ns. U6 mends the last two.

Equivalence
-----------

``make urgent-read-equiv`` was run on U7's routed netlist. The proof against the patched RTL passed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, 2 ticks of clk: rst_n=0; ... instances dropped: 0 in the golden, 58025 in the candidate

The proof against the base RTL was stopped by hand 60 s after it started, so the target did not finish on U7. It had ended undecided on U6, as described below, and its budget of 2,700 s is longer than the time that U7's run had.

To see that the proof notices a wrong rewiring, the job against the patched RTL was run on a copy of the routed netlist in which the grant gate ``u_store.u_readout._0902_`` took the terms of banks 0 and 1 the wrong way round. The copy was taken from a first U7 layout, which differs from the final one only in the names of the ten new nets (a net named as its cell stopped the sign-off's netlist reader). With a budget of 600 s it did not pass:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (7732): job_complete[0], job_complete[1], job_complete[2], job_held[0] and 7728 more
   diagnosis: no trace: no run was found that reaches a case in which the designs part; 2445 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 578 s; no-proof no relation between the registers was found

The target would fail on it, since only exit 0 passes, but the checker gave no trace of the difference. The stage's own guard was also tried on a bad input. With the decode net ``u_store._0936_`` listed in place of bank 2's write term in a copy of the layout script, the layout stopped before any output was written:

.. code-block:: text

   Error: layout_bad.tcl, 135 urgent read: u_store._0936_ of bank 2 has 6 readout loads, not 1

On U6 the proof against the patched RTL passed in 31 s. The proof that the revision differs from the base RTL was undecided, so the target failed. The job holds ``job_urgent`` at 1 and has a budget of 2,700 s. It ended after 2,206 s without a run that reaches a difference:

.. code-block:: text

   diagnosis: no trace: no run was found that reaches a case in which the designs part; 2952 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2205 s; no-proof no relation between the registers was found
   urgent read equivalence: FAIL: against the base RTL the checker ended with 2, not with a difference

Two other forms of the job were tried by hand and also ended undecided (exit 2). With registers paired, on U1's netlist, 521 registers found no partner. In mode ``settled``, on U6's netlist with a budget of 900 s, runs made paired registers differ, but no port showed it within 779 s. A difference needs an urgent read that meets the oldest write on its bank, many clocks after the reset, and the search does not reach that depth.

Open
----

Setup is met at every corner in U7, but by little at SS: 5.1 ps in the flow and 24.5 ps at sign-off, on the path from the read request through the oldest write's grant into the write queue. That path belongs to the revision's own logic, not to a kept gate of the base, and no further repair was tried on it.

The proof that the revision differs from the base RTL remains undecided, and it was not run to its end on U7. A run of the revision's testbench cases for urgent reads would be evidence of the difference, but no proof, and none was run here. The die-area goal was not measured on U7, because no check that was run measures it. The top level (``signoff/uci_top_eco.toml``) was not run on the revised views.

Whole sign-off of the revision (U8)
-----------------------------------

U8 is U7 rebuilt with the RTL patch that carries the bound's assertion; its netlist and layout are byte-identical to U7's. ``signoff run signoff/uci_slice_eco.toml --record`` ended ``SIGNOFF PASS uci_slice_eco: 29 passed`` (setup +24.5 ps and hold +9.1 ps at the worst corners, IR 0.14% VDD and 0.15% VSS, 214 cells changed and 145 added and moved). The top of the revision had only ``--only frozen,slack,electrical,goals,size``: slack, electrical and size pass (setup +28.9 ps at SS, hold +3.4 ps at FF); frozen and goals ended in errors, because its configuration then still named the base DEF as its own start and the goals' figures come from checks that were not run. No whole run of the revision's top was made.

Release 1.1 base (runs U10 to U19)
----------------------------------

Release 1.1 adds 296 spare cells to the slice, and the base's placement and repair moved a little with them. The netlist change is the same (``target.v`` of U11 equals that of the later runs), and every figure below is the stage's own on its extracted layout. U10 was a trial on an earlier spare base and ended at -44.6 ps at SS. U11 is the stage of U7 on the release 1.1 base. It ended at -16.0 ps at SS with a TNS of -228 ps, and its estimate before routing was -28.0 ps.

The failing paths of U11 start at the readout (``u_store.u_readout.rank[0]``) and reach the write queue's shift logic through the read request, the new arbiter gates and the retire logic:

.. code-block:: text

   rebuffer1647/Y (INVx6_ASAP7_75t_SL)                      575.5
   eco5471/Y (INVx8_ASAP7_75t_SL)                           653.4
   u_store._1122__eco5472/Y (NOR2x2_ASAP7_75t_SL)           697.9
   u_store._1323_/Y (OR4x2_ASAP7_75t_SL)                    770.5
   eco5341/Y (INVx4_ASAP7_75t_SL)                           871.0
   u_store.u_write_queue._1590_/Y (INVx4_ASAP7_75t_L)      1126.9
   u_store.u_write_queue.entry[136]$_DFF_P_/D              1361.5   required 1345.5, slack -16.0

The base's own part of the path did not change. From ``u_store._0978_``, the net that ``eco5341`` drives, to ``entry[136]`` the base takes 492.3 ps and U11 490.5 ps, through the same 26-load inverter and the load buffers of 24 and 46 loads. The base reaches ``_0978_`` at 586.7 ps with 266.2 ps of slack, and U11 reaches it 284.3 ps later, so the loss lies in the new logic.

Cause
~~~~~

The stage placed each new cell at the mean of the pins of all its nets, counting every pin. The second input of ``u_store._1122__eco5472`` comes from ``net1596``, which the base's repair made as a copy of ``_0018_ | _0945_`` (``remap1771``) with 34 loads around bank 0. In U7 the netlist change took ``u_store._0946_`` (3 pins) for the same input, and the gate sat 0.3 um from its pins' centre. In U11, 34 of the gate's 38 neighbouring pins lay on ``net1596``, so the gate went to (29.9, 96.7) beside bank 0, while the rest of its chain lies at (59.2, 71.5) (``eco5471``) and (92.2, 73.7) (``u_store._1323_``). U12 places it at (55.3, 83.3), 39 um from there. ``u_store._1088__eco5478`` was drawn to bank 0 the same way by ``u_store._0942_`` (15 pins).

Legalisation was not the cause. It moved 36 of the 139 new cells more than 5 um (at most 12.8 um), but the gates of the failing path by 0.7 um at most. The repair then sized ``eco5471`` from INVx1 to INVx8 and the NOR gate from NOR2x1 to NOR2x2 to drive nets of 12.5 fF and 13.7 fF (8.3 ps and 11.8 ps of wire delay), and it put ``rebuffer5519`` (BUFx12f) between ``net1596`` and the gate, which stayed where it was. From -228.2 ps after placement it reached only -28.0 ps.

Fix
~~~

* Each new cell now goes to the mean of its nets' centres, so that every net counts once whatever its pin count. This alone (U12) brings the placed estimate from -228.2 ps to -94.4 ps and the extracted figure to +11.8 ps.
* After the repair the timer moves the new cells along the late paths that sizing left (``place_changed_logic`` in ``tools/urgent_read_hooks.tcl``), and another round of sizing, hold repair and slew repair follows. Every cell of the base stays locked, and so do the cells that the netlist change made anew under old names. With those free (U16), 28 cells of the base ended up moved.

A setup margin was tried first, since the estimate of U12 read the write-queue endpoints 7 ps to 13 ps better than the extraction. With 20 ps (U13) and 35 ps (U15) the repair ended where it had, at +6.2 ps on ``u_store.u_region_state.count[9]``, because no further size of the five new gates on that path gained and the rest of the path belongs to the base. Letting the repair move cells as well (U14) changed nothing. The margin was therefore not kept. The timer's moves without the net centres (U18) reach only +4.5 ps.

Results
~~~~~~~

U12 and U17 were made by ``make urgent-read-check`` in ``build/uci_slice_urgent_fix3`` and ``build/uci_slice_urgent_fix2``. The other runs ran the layout script alone on the same target netlist in scratch folders, which were not kept. The layout script gives the same DEF byte for byte as the make target on the same inputs (checked for U12 and U17), and a second make run of U17 in ``build/uci_slice_urgent_fix1`` gave the same DEF again. U19 ran U17's scripts on the release 1.0 base with U7's target netlist.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - added / removed / resized / moved
     - total
     - placed (ps)
     - repaired (ps)
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - U11
     - as U7
     - 152 / 31 / 36 / 3
     - 222
     - -228.2
     - -28.0
     - -16.0
     - +438.1
     - +19.9
     - +7.4
   * - U12
     - net centres
     - 144 / 31 / 36 / 3
     - 214
     - -94.4
     - +6.2
     - +11.8
     - +438.4
     - +20.4
     - +7.2
   * - U13
     - U12, setup margin 20 ps
     - 144 / 31 / 36 / 3
     - 214
     - -94.4
     - +6.2
     - +11.6
     - +438.6
     - +19.9
     - +7.4
   * - U14
     - U13, repair may move cells
     - 144 / 31 / 36 / 3
     - 214
     - -94.4
     - +6.2
     - +11.6
     - +438.6
     - +19.9
     - +7.4
   * - U15
     - U12, setup margin 35 ps
     - 144 / 31 / 36 / 3
     - 214
     - -94.4
     - +6.2
     - +11.5
     - +438.4
     - +20.4
     - +7.5
   * - U16
     - U12, timer moves, cells made anew free
     - 144 / 31 / 36 / 28
     - 239
     - -94.4
     - +18.6
     - +26.9
     - +438.5
     - +20.4
     - +7.4
   * - U17
     - U12, timer moves
     - 144 / 31 / 36 / 3
     - 214
     - -94.4
     - +23.2
     - +26.5
     - +437.2
     - +20.2
     - +7.4
   * - U18
     - timer moves, centres by pins
     - 152 / 31 / 36 / 3
     - 222
     - -228.2
     - +1.5
     - +4.5
     - +438.5
     - +18.4
     - +7.2
   * - U19
     - U17 on the release 1.0 base
     - 143 / 33 / 36 / 4
     - 216
     - -106.3
     - +17.1
     - +35.4
     - +493.1
     - +23.8
     - +8.7

U17 is the stage as it now stands. Its cells added and moved come to 147 and its changes to 214, both under the limit of 250. Its worst path at SS runs from the same readout register through other gates of the new logic:

.. code-block:: text

   u_store._1124__eco5491/Y (OR3x2_ASAP7_75t_SL)            626.6
   u_store._1148__eco5455/Y (AND5x2_ASAP7_75t_SL)           748.4
   u_store._1220_/Y (INVx2_ASAP7_75t_L)                     827.3
   u_store.u_write_queue._1592_/Y (INVx13_ASAP7_75t_SL)    1053.8
   u_store.u_write_queue.second_request[0]$_SDFF_PP0_/D    1293.3   required 1319.8, slack 26.5

On U12 and U17 the router left no violations, ``make spares-urgent`` found all 296 spares free and inside their boxes (none of them is among the changed cells), and ``make urgent-read-frozen-check`` passed with 146 predicted names. No base cell changes in a way that the prediction did not already hold, so ``frozen_list.py`` was not changed. The proof against the patched RTL passed on both:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...

Open
~~~~

The proof against the base RTL was stopped by hand a minute after it started on U12 and U17, as on U7. Spares, frozen list and equivalence were not run on the scratch runs. Sign-off was not run on U17. The three moved cells are cells made anew with another master, which legalisation shifts, and they now are ``u_store.u_bank_3._085_``, ``u_store.u_bank_5._088_`` and ``u_store.u_bank_6._084_``. The committed frozen table (``signoff/uci_slice_eco_frozen.toml``) still names ``u_store.u_bank_4._085_`` and ``u_store.u_bank_6._088_`` of U11, so ``make urgent-read-frozen-list`` will fail until the table is written again from the revision's new layout.
