V1 corner spacing, constant ports and the whole sign-off of S16 and T26
======================================================================

The last open DRC rule of both levels was V1.S.3, 30 nm corner to corner between V1 cuts that have no M2 end cap. The technology LEF gives V1 a plain spacing of 18 nm, so the router never sees the rule. Every one of the 239 markers of run S14 lay between a V1 cut of a power stack on a rail and a V1 cut on the M2 track next to the rail, 27 nm away and a few nm aside: 167 of them a routed via, 72 a scan flop's own V1 at the row edge. At the top, the M1 and M2 rails are joined by a row of V1 cuts along their whole length, so any V1 on the next track meets one (756 markers in run T21).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - cause
     - fix
   * - slice
     - V1 of a routed via or of a scan flop within 13 nm of the corner of a stack's V1 cut, on the track 27 nm from the rail
     - before each detailed route, V1 is blocked on the next track along every stack's cuts, and the 2,703 stacks of 49,730 that meet a cell's own V1 there are taken out with their fill patches (run S15, patches in S16)
   * - top
     - the rail's V1 row, whose cuts the deck counts as uncapped because the 18 nm M2 rail ends flush with them
     - the M2 rails are widened to 32 nm after global routing, which gives the cuts 7 nm of M2 above and below, so a cut on the next track needs 27 nm (V1.S.4), which it has
   * - top
     - the whole run of the rebuilt T22 failed electrical: 12 constant outputs slewed up to 1.44 ns at SS, because global placement left their buffers at the west end, up to 1.1 mm from the ports, and repair leaves port buffers alone
     - the post-route stage moves each constant port's buffer and tie cell beside the port, with every other cell locked, and routes their two nets again

Any change to the slice moves the top's timing-driven placement, and the top had to be closed again each time. Flow figures of the top, SS setup and hold at the worst corner:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route (repaired)
     - routed
     - final
   * - T22
     - as landed before, slice S14
     - -9.9 ps
     - -4.1 ps
     - +5.5 / +0.1 ps
   * - T23
     - slice S15, rails widened in the grid
     - 
     - -35.1 ps
     - no repair round (gate 30 ps)
   * - T24
     - rails widened after global route, gate 45 ps
     - -36.6 ps
     - -41.1 ps
     - +15.7 / +6.7 ps
   * - T25
     - constant ports moved on the routed layout
     - -36.6 ps
     - -40.9 ps
     - +14.1 / +6.7 ps
   * - T26
     - slice S16
     - -5.3 ps
     - +11.7 ps
     - +10.0 / +9.1 ps

Moving the constant ports at placement instead was tried on T24 and dropped: global route then missed by 284 ps on the configuration bus. In T23 the wider rails already stood at global route, which moved the placement as well.

Slice run S16
-------------

``signoff run signoff/uci_slice.toml -j 6 --record`` on the layout of commit ``0c2fd76`` with the patch removal of the next commit, both modes:

::

    PASS  lock, placement, grid 7/7, size, structure, design, lvs 7/7, equiv 6/6, electrical 13/13,
          parasitics, corners 11/11, slack 36/36, macros 7/7, crossings 2/2, exceptions 3/3,
          constrained 19/19, clocks 10/10, sdc 20/20, rtl 6/6, bench 15/15, routing 6/6,
          coverage 3/3, drc 3/3, power 3/3, gatesim 24/24, ir 2/2, mutants 2/2
    SIGNOFF PASS uci_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
          faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - S14
     - S16
   * - setup slack, func, SS
     - +222.1 ps
     - +221.3 ps
   * - hold slack, worst (FF)
     - +6.2 ps
     - +6.5 ps
   * - DRC markers judged
     - 239 (V1.S.3)
     - 0
   * - static IR drop, VDD / VSS
     - 0.167% / 0.166%
     - 0.176% / 0.455% (limit 0.5%)
   * - power
     - 68.7 mW
     - 68.7 mW
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
   * - wire length
     - 354,810 um
     - 355,032 um

The VSS drop rose to 0.455%, at a bank's clock buffer, because the stacks taken out beside scan flops leave some rail segments fed from farther away. It is within the slice's share but leaves little margin. The control mutant that the slice's bench no longer catches (``many && ack_member`` stuck at 0 in user 1's tracker) came with the testbench change of this session, whose random_users run now spreads every stream's slots over all slices.

Not covered: the DRC deck ran on 42 of the die's 210 windows, as in every slice run, so the V1 rule is judged there only.

Top run T26
-----------

``signoff run signoff/uci_top.toml -j 6 --record`` on the layout of the T25 flow rebuilt on slice S16 (the same flow and layout as commit ``ea610ae``), both modes, 5,516 s:

::

    PASS  lock, size, structure 7/7, design, equiv 6/6, bench 16/16, crossings 7/7, coverage 3/3,
          placement, rtl 7/7, gatesim 24/24, lvs 7/7, grid 7/7, mutants 2/2, power 4/4,
          macros 7/7, electrical 13/13, parasitics 3/3, corners 11/11, clocks 16/16,
          constrained 19/19, exceptions 3/3, sdc 21/21, ir 2/2, routing 5/5, levels, goals 2/2
    FAIL  slack        fail setup/func/SS: -0.009913 ns (at least 0), dat_ready[0] to
                       slice[0].u_data_port.out_data[35]$_DFFE_PP_/D; 51 of 19082 endpoints miss,
                       by 0.1766 ns in all
    FAIL  drc          fail pending/rule/V1.S.3: nothing fails under the pending row
                       uci_top:drc:rule/V1.S.3: remove the row
    SIGNOFF FAIL uci_top (not signed off): 27 passed; failed: drc, slack

The DRC deck found no judged marker, so the V1.S.3 row left the pending list. The setup miss is new. All 51 endpoints are data-port registers beside the slices, fed from ``dat_ready``. The input budget counts from the register nearest the mean clock arrival, which the sign-off puts at 964 ps and the flow at 912 ps, and the capture clock arrives 25 ps later at sign-off too. The flow timed the worst path at +12.9 ps, and the project's flat timing (``make top-flat-timing``, which counts the slices' registers) at -34.1 ps, 45 ps below the hierarchical figure on every such endpoint. The top's tree reaches the slices' registers 37 to 47 ps after the mean of its own (``make check-top-routed``), so the reference most likely follows them. The miss is listed in ``signoff/pending``. The fix is to balance the slices' registers to the top's mean or to give the flow the same port reference, and then to close the top again.

.. list-table::
   :header-rows: 1

   * - figure
     - T21
     - T26
   * - setup slack, func, SS
     - +14.9 ps
     - -9.9 ps (51 endpoints)
   * - hold slack, worst (FF)
     - +7.2 ps
     - +9.0 ps
   * - DRC markers judged
     - 756 (V1.S.3)
     - 0
   * - static IR drop, VDD / VSS
     - 1.079% / 0.850%
     - 1.078% / 0.850% (limit 2.5%)
   * - total IR drop with the slice, VDD / VSS
     - 1.246% / 1.016%
     - 1.254% / 1.305% (limit 3%)
   * - power
     - 566.6 mW
     - 567.4 mW
   * - port skew of ``clk`` at SS
     - 21.0 ps
     - 29.5 ps (at most 58.8)
   * - mutants, all / control
     - 23 of 30 / 13 of 20
     - 26 of 30 / 14 of 20
   * - coverage, lines / branches
     - 
     - 99.41% / 98.92%

Not covered: this run was made before the pending row of the setup miss and without the V1.S.3 row removed, so its verdict is FAIL. ``signoff run signoff/uci_top.toml --only drc,slack`` on the same layout with the new list then gave:

::

    OPEN  slack        35 of 36 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 3432 s
    SIGNOFF PARTIAL uci_top (not signed off): 1 passed; open: slack

No whole run has been made with the new list.
