Regions behind a busy readout: S34 to S37, T57 and T58, U39 to U42, V7
=======================================================================

The RTL of commit ``696267c`` keeps a claimed complete region when its user's next slot arrives while another user's job holds the readout, lets one ended slot whose result was accepted wait behind its own user's job, and gives the read buffer a fourth entry so that a merged pass reads one word a cycle beside an open word of the other kind. Both levels were laid out again on it, and revision B was made again on each new base.

Revision B on the first base
----------------------------

S34 met timing (+135.4 ps setup at SS, +8.1 ps hold at FF in the router's extraction, 35,619 synthesized cells). Revision B on it (U39) changed 276 cells, over the limit of 250, and missed setup by 10.5 ps at four bits of the write queue's entries::

    u_store.u_readout.u_select.lowest[3]$_SDFFE_PP0P_/QN   354.3
    ... arbiter grants (eco cells)                          783.9
    u_store.u_write_queue._2042_/SN (FAx1)                  903.8
    remap2133/Y (OAI21x1)                                  1020.0
    load_slew1392, _2954_, load_slew1413, load_slew1412    1254.5
    u_store.u_write_queue.entry[165]$_DFFE_PP_/D           1347.3   slack -10.5

In the base the grants come early, so the entries were shifted by a count of retired entries built with an adder, and the grant passed the adder and three buffer stages before the multiplexers. In revision B the grant depends on the read's request and arrives late. The entries are now formed for none, one and two retired entries and the grants pick one last, as the head registers already were (S35). The miss moved to the readout's walk registers (U40, -16.7 ps), and the change grew to 364 cells.

Most of the changed cells were the banks' address multiplexers. The base chose a bank's address by the first write's grant, then the second's, then the read. Revision B's first grant includes the refusal, so synthesis rebuilt the multiplexers of every bank (53 removed and 71 added in the bank wrappers in U41). Nets kept by attribute did not help (S36), because synthesis drops the name of a net that equals another. The address now takes the read's term first, then the first write's request, then the second write's address, which is the same choice on every enabled bank. Revision B changes only the read's term, so the multiplexers stay (S37).

.. list-table::
   :header-rows: 1

   * - run
     - base change
     - base setup / hold (ps)
     - revision B cells changed (added, removed, resized, moved)
     - revision B setup (ps)
   * - S34, U39
     - the RTL of ``696267c``
     - +135.4 / +8.1
     - 276 (184, 49, 38, 5)
     - -10.5
   * - S35, U40
     - entries picked by the grants last
     - +139.2 / +5.1
     - 364 (239, 67, 52, 6)
     - -16.7
   * - S36, U41
     - address selects as kept nets
     - +119.8 / +9.2
     - 339 (234, 63, 38, 4)
     - +3.6
   * - S37, U42
     - the read's address term first
     - +125.7 / +8.4
     - 165 (130, 29, 5, 1)
     - -3.1 (sign-off +20.1)

Slacks are the router's extraction, setup at SS and hold at FF. S35, S36, U40 and U41 were built in folders of their own and are not kept. The README's picture is the routed S37 (``make picture-route``).

Sign-off on S37 and U42
-----------------------

``signoff run signoff/uci_slice.toml --only slack,electrical`` passed on S34 (setup +152.8 ps at SS, hold +8.0 ps at FF) and on S37 (setup +139.1 ps at SS, hold +22.3 ps at SS and +8.4 ps at FF). On U42 the same checks of ``uci_slice_eco`` passed with setup +20.1 ps at SS (``first_request[0]`` to ``u_readout.past_split``) and hold +8.4 ps at FF. A second run of ``uci_slice_eco`` with ``--only frozen,goals,placement,size,slack,electrical --record`` passed all six (frozen: no change of ports, pins, pin order, outline, clock tree or placement outside the table; goals: 131 cells added and moved and 165 changed, each at most 250) and recorded their figures. The frozen list was predicted again (48 names, 33 exceptions written), and every changed cell of the base was in the prediction.

The top
-------

T57 on S34's views reached GDS with setup +42.2 ps at SS and hold +7.5 ps at FF. T58 on S37's views: setup +18.3 ps at SS and hold +9.2 ps at FF in the router's extraction, with no overflow after global routing and no routing violation. ``signoff run signoff/uci_top.toml --only slack,electrical`` passed on T58 (setup +32.0 ps at SS, hold +24.4 ps at SS and +9.1 ps at FF, the slice view's minimum period +125.7 ps).

Revision B's top (V7, T58's layout with U42's views) passed electrical and failed slack on one item::

    min_period/func/SS  fail  -0.003108 ns, slice[0].u_slice/clk; 8 of 8 endpoints miss

The revised slice's timing view is written from the router's own extraction, in which U42 misses by 3.1 ps at ``u_readout.row[3]``. The path runs from ``write_queue.first_request[0]`` through revision B's read term (about 490 ps, ten levels) to the read grant, and then through the readout's walk logic (about 540 ps), which is the base's and stays as placed. The stage's repair sizes only the change's own cells and ended at -13.1 ps by its estimate. The sign-off's extraction of U42 gives +20.1 ps on the same slice. The item stands in ``signoff/pending``.

The project's own checks
------------------------

On S37, U42 and T58, each with its bad input seen to fail: the change count (165 of 250), the routed slice and top (slice starting utilization 55.74%, routed 63.02%, SLVT 2.55% of 42,578 cells; top SLVT 10.90% of 67,142 cells, clock spread within limits at SS and FF), the latency (14 cycles), the spares (296 free in each slice, 90 free at the top, none used by revision B), the frozen list, the scan shift through the slice's chain of 8,975 flops and the top's of 80,962, the four-state reset runs, the top's scan trace, and the gate-level urgent read (revision B's routed slice passes bank_conflict, the base's fails it on the urgent read alone). The flat timing of T58 gives setup +18.3 ps at SS and hold -12.1 ps at FF, on a port path of the top alone (``dat_ready[3]`` into slice 3's data port stage) that the sign-off's slack check passes with +9.1 ps; the flat loss against the hierarchical figures is at most 1.8 ps on hold. The cause of the difference on the port path was not traced, and the figure stands in ``signoff/pending``.

``make urgent-read-equiv`` proved U42 equal to the patched RTL. The proof that U42 differs from the base RTL ended undecided again (exit 2), and its pending row stands.

A whole run of the slice
------------------------

``signoff run signoff/uci_slice.toml -j 6 --record`` on S37 ran beside a CI run and was stopped after 2 h 40 min, before it ended, so it gave no verdict and recorded no figures. The checks that had ended all passed::

    PASS  lock, grid, placement, size, structure, design, lvs, macros, equiv, crossings
    PASS  parasitics, electrical, slack (36 items), corners, exceptions, constrained, clocks, sdc
    PASS  bench        15 of 15 items passed, 7719 s
    PASS  rtl          6 of 6 items passed, 8501 s

Coverage, mutants, gatesim, routing, antenna, DRC, power and IR had not ended. The DRC took about an hour for some of its windows, and the testbench builds of coverage, gatesim, the mutants and the activity run about 70 minutes each. The CI run of commit ``c66aebd`` (same RTL and testbench) passed the slice's coverage (97.7% of lines, 97.5% of branches) and mutants (26 of 30 caught and one more proved equivalent, 20 of 20 in control logic), and the top's bench and coverage.

Not run here
------------

No whole sign-off run of U42, T58 or V7 was made. ``make handoff-sdc-check`` was started on these layouts and stopped after the base's sessions and half of revision B's, before its comparison, so it gave no result.
