Revision B's clock leaves and the top's early leaves (S29 again, U29 to U32, T54)
=================================================================================

The build folder was lost between sessions, and the layouts were made again from commit ``039f757``. The slice repeated S29 (flow +109.4 / +19.6 / +6.6 ps), revision B repeated U28 (216 cells changed) and the top repeated T53 (flow +4.6 / +6.3 ps). The project's own checks of ``make signoff`` were then run one by one on these layouts, and two of them failed: the gate-level urgent read on revision B, and the top's clock check.

Revision B
----------

``make urgent-read-gate`` runs the testbench's ``bank_conflict`` case on the top's RTL with each routed slice netlist in turn. U28's netlist failed it before the urgent read began:

.. code-block:: text

   ERROR at cycle 2849: unknown ready or valid after reset
   ...
   urgent read gate, revision B: FAIL: BENCH FAIL before the urgent-read case ended (spans: none)

The arbiter's copy of the job's urgency bit (``urgent``) has no reset and is loaded with each job, so it is unknown until the first job. With a reset on it (U29) the unknown values went, but the revised netlist then behaved exactly as the base, with the urgent read's words spread over 506 and 352 cycles against writes instead of 339. The stage's log showed the cause:

.. code-block:: text

   urgent read: u_store.u_bank_arbiter.refusals\[0\]$_SDFF_PP0_ clocked from u_user_config._0047_ beside u_user_config.g_user\[1\]...stored$_SDFF_PP0_
   urgent read: u_store.u_bank_arbiter.urgent$_SDFFE_PP0P_ clocked from u_user_config._0055_ beside u_user_config.g_user\[2\]...stored$_SDFF_PP0_

The stage hangs each new flop on the clock leaf of the nearest flop of the base, and in S29's placement the nearest flops of two of the three new flops were configuration registers behind clock gates, which are open only while a configuration is written. U28 had its ``urgent`` flop on such a leaf too, so it never took the job's urgency bit. The gate-level run is the only check that found it: the sign-off's slack, electrical, frozen and size checks passed on U28, and its equivalence check was not run on U28.

The stage now takes the leaf of the nearest flop of the base that the new flop's own clock reaches through buffers and inverters alone, from the head of that clock's buffer chain, so a leaf behind a clock gate is never taken. U30 stopped with an error in the first form of that rule, which started from the new flop's net and found no flop where that net was already a leaf. U31 (with the reset) passed the gate-level run, but its patched synthesis differed from the base's in one gate of the region state (``u_store.u_region_state._764_``), and the frozen list's prediction refuses a netlist change that takes a gate reaching no changed endpoint. The reset was therefore left out again. Without it the arbiter's urgency bit is unknown only until the first job, and the job loads it before the readout asks for any bank.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells changed (limit 250)
     - flow setup / hold at SS, hold at FF (ps)
     - gate-level urgent read
   * - U28
     - as committed in ``1471f1d``
     - 216
     - +9.4 / +19.6, +6.6
     - fails, unknown ready and valid
   * - U29
     - reset on ``urgent``
     - 205
     - -8.0 / +19.6, +6.6
     - fails, words as slow as the base's
   * - U30
     - leaf from the new flop's own net
     - stopped
     - -
     - -
   * - U31
     - leaf from the head of its clock, reset on ``urgent``
     - 205
     - -10.6 / +19.6, +6.6
     - passes; frozen prediction refuses a region-state gate
   * - U32
     - leaf from the head of its clock
     - 217 (139 added, 32 removed, 35 resized, 11 moved)
     - +8.9 / +19.6, +6.6
     - passes: spans 339, 339 and 339 cycles, 506 for the plain read

U32's new flops hang on ``clknet_leaf_132_clk`` (both refusal bits) and ``clknet_leaf_139_clk`` (``urgent``). The frozen list of U32 equals the committed table (46 exceptions). The sign-off command with ``--only slack,electrical,frozen,size`` passed all four: setup +27.0 ps, hold +5.9 ps, frozen 7 of 7.

U32's first whole run with the release bars passed 29 checks and failed the record check, since ``runs/signoff.csv`` still held release 1.1's count of added and moved cells:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
           fail urgent_read_cells_added_and_moved: 150, recorded as 147 (within 2.94)

The counts were recorded with the frozen, goals, placement and size checks (``--record``), and the second whole run ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5632 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS uci_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +27.0 ps at SS, hold +5.9 ps at FF, power 68.8 mW, static IR drop 0.191%, mutants 96.7% of all and 100% of the control mutants (the write queue's survivor of S29), equivalence to the patched RTL and the frozen check passed.

Top
---

``make check-top-routed`` failed on T53:

.. code-block:: text

   ss     clk            9009     909.9     974.9    1012.1     102.1         8
   clock check: FAIL: ss: a register of clk lies 65.0 ps from the mean, over 58.8 ps

The early registers were the data-port stages of slices 6 and 7 (174 each) and the input stages of the second UCI merge (87), all in the strip's south-east. Both tree stages now put a buffer in front of each leaf buffer whose registers are more than 30 ps ahead of the register mean, in up to three rounds (``balance_clock_leaves``). The tree stage found no such leaf on the placement's estimate, and the global route stage put in 529 buffers.

.. list-table::
   :header-rows: 1

   * - run
     - register arrival at SS, earliest / mean / latest (ps)
     - spread at SS / FF (ps)
     - flow setup / hold (ps)
     - top cells
   * - T53
     - 909.9 / 974.9 / 1012.1
     - 102.1 / 82.9
     - +4.6 / +6.3
     - 67,419
   * - T54
     - 936.6 / 972.1 / 997.9
     - 61.2 / 61.1
     - +26.1 / +6.4
     - 63,311

The sign-off command with ``--only slack,electrical,clocks`` passed all three on T54: setup +19.7 ps at SS (T53 +2.8 ps), hold +6.3 ps at FF (T53 +0.36 ps), port skew 34.3 ps of the 58.8 ps allowed, clock slew 24.0 ps. ``make check-top-routed`` passes with its bad inputs failing, and the top's scan shift, reset, scan trace and spare checks pass on T54.

Revision B's top, T54's layout with U32's views, passed the sign-off's bench, placement, exceptions, slack, electrical, size, constrained and routing checks, whose figures were recorded (``--record``): setup +19.7 ps, hold +6.3 ps. Its power figure in ``runs/signoff.csv`` is still release 1.1's, since the power check was not among them.

Flat timing of T54 (``make check-flat-timing``) reads +46.3 ps of setup at SS and -0.1 ps of hold at FF, the only miss on the input ``dat_ready[6]`` to ``slice[6].u_data_port.in_ready``. In the flat run the port budgets count from a register chosen among every register of the flat design, the slices' included. The miss stands in ``signoff/pending`` with its figure and is not repaired.

The slice
---------

S29's whole sign-off run with the release bars was made again on the rebuilt layout and ended as before:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6406 s
           note: survivor 5 (all): rtl/uci_write_queue.sv:118: 'entry[k].user == LOCAL_BITS'(u)' stuck at 1, in the logic of u_store.u_write_queue.may_go
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 107 minutes with the other runs beside it.

Own checks
----------

The project's own checks of ``make signoff`` were run one at a time on these layouts, each with its bad input, outside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - layout
     - result
   * - late change's cell count
     - U32
     - pass, 217 of 250
   * - frozen list
     - U32
     - pass, 46 exceptions, equal to the committed table
   * - gate-level urgent read
     - U32
     - pass (fails on U28, see above)
   * - utilization, SLVT share and clock tree of the slice
     - S29
     - pass, 54.06% open in ``signoff/pending``; the utilization check's bad input had stopped failing once that row stood, and now reads no pending list
   * - utilization, SLVT share and clock tree of the top
     - T54
     - pass (fails on T53, see above)
   * - scan shift, slice and top
     - S29, T54
     - pass, chains of 8,760 and 79,178 flops
   * - reset, slice and top
     - S29, T54
     - pass
   * - top's scan trace
     - T54
     - pass
   * - spares, slice, top and revision B
     - S29, T54, U32
     - pass, 296, 90 and 296 spares free
   * - latency
     - RTL
     - pass, 14 cycles
   * - flat timing
     - S29 in T54
     - +46.3 ps setup at SS, -0.1 ps hold at FF, open in ``signoff/pending``

Not run: the proof that revision B differs from the base RTL (open in ``signoff/pending`` since release 1.0), the total IR drop, which needs the top's whole run, and the hand-off constraint check. The whole sign-off runs of both tops were not made on these layouts.
