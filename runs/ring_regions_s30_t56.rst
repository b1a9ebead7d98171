Kept regions on rings, and the merge's classes (S30 to S32, U33 to U35, T55, T56)
==================================================================================

Four faults were seen at the ports of the RTL that mended the earlier port faults, each with a directed case that fails on that RTL (commit ``4f69f10``) and passes on this one (verification document):

* A next slot's candidate that left the write queue together with its own slot start was written into the region that the start kept, because the second write's permission was formed a cycle ahead (held_job_writes: C's job sent 17 of its 18 CSI part-2 words, the end bit on word 16).
* A timely result for the slot behind a kept region was dropped, because the slice reported the kept slot until that region's job had started (kept_next_result_12 to _18: ``PART1_DROPPED`` 1, no CSI part 2 of the slot).
* Under the stream contract the next slot behind a kept region waited for the kept job (kept_region_rate: 27 cycles of 12,500 on stream 0, 0.9978 REs a cycle).
* Urgent held words of one slice took three merge grants in four, and three other slices' direct words shared the fourth (urgent_merge_rate: streams 2 and 3 waited 456 cycles each, 2.299 REs a cycle on streams 0 to 3).

Changes
-------

The write queue refuses the second write of a cycle behind a slot start of its own user. The scheduler takes a result for the slot after an issued job's as matching until its slice's status no longer shows the issued slot. Each user's 680 bank words became a ring, and every slot goes on after the last candidate written, so a next slot no longer waits for the job of the region before it unless the candidates since that region's base pass 680 (specification, Held regions). The UCI merge puts direct words, and every word of a slice that reports direct words or a waiting write behind its head (``uci_priority``, a new slice port), in the first class with urgent words.

An independent reading of the changed plan found six faults (design review, DR-33 to DR-38). The first of them changed the RTL again before layout: with only direct heads in the first class, held words ahead of direct ones lost their slice's share for good, which the slice's ``uci_priority`` report mends. The protocol models were given the ring before the layouts (protocol models document). They found that a later candidate outside the held region must not pass its user's waiting oldest write, which the write queue already ensures because a second write leaves only with the first.

Slice and revision B
--------------------

Revision B on the first ring base missed timing and the cell limit. Its arbiter makes the write grants follow the part-2 read's request late in the cycle, and the base's region state and readout had grown behind those grants. Three rounds of RTL shaping followed, each laid out again:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - base flow setup / hold at SS, hold at FF (ps)
     - revision B
   * - S30, U33
     - ``cd59cd7`` (ring, scheduler, first merge rule)
     - 34,319
     - +136.7 / +15.6, +6.6
     - 375 cells changed (limit 250), setup -44.7 ps after the stage's repair, worst path from the readout's select through the arbiter into the region state's discard count
   * - S31, U34
     - ``6009db1`` (discard count registered, readout row counter, ``uci_priority``)
     - not kept
     - +105.1 / +17.0, +6.1
     - 259 cells changed, setup -51.2 ps, worst path into the region state's counts
   * - S32, U35
     - ``48086ff`` (region state formed for both grant outcomes)
     - 34,537
     - +83.9 / +24.1, +7.5
     - 237 cells changed (163 added, 43 removed, 26 resized, 5 moved), flow setup -6.3 ps, sign-off setup +11.8 ps
   * - S33, U36
     - ``d1c9382`` (readout's walk registers formed for both grant outcomes)
     - not kept
     - +90.3 / +16.5, +4.8
     - 236 cells changed, setup -20.4 ps on the read buffer's end bits; reverted, and S32 and U35 were made again from ``8bbaedf``, equal to the first runs

S31's and S33's synthesized cell counts were not kept. S32 is the layout that the sign-off runs below use. With the sign-off command's ``--only slack,electrical`` S32 gave setup +95.7 ps and hold +6.2 ps, and U35 setup +11.8 ps and hold +6.2 ps. U35's margin rests on the readout's walk registers behind the arbiter's read grant (``remaining``, ``row`` and ``index_bank``), which the flow put at -6.3 ps and the sign-off's parasitics at +11.8 ps.

The frozen-list prediction first refused U35: the patched synthesis mapped one region-state gate of a count bit differently (``u_store.u_region_state._1227_``), and the prediction compares the two syntheses over random vectors, of which 4,096 never drew an urgent read meeting the second write with a carry into bit 7. With 65,536 vectors 1,055 endpoints differ, the prediction holds the change, and the moved-gate bad input still fails both checks. The committed table has 51 exceptions.

The revised slice's own timing views are written from the router's extraction, in which U35's routed paths miss by 10.2 ps at SS (``remaining[5]`` of the readout, behind the read grant), while the sign-off's extraction gives +11.8 ps. The read grant's logic is the same in both revisions. The difference is where the revised stage puts the arbiter's remade cells: U35's timing after the stage's placement was -528 ps, which its sizing and buffering brought to -6.3 ps with the base's cells held in place. Forming the readout's walk registers for both grant outcomes (S33, U36) only moved the miss to the read buffer's end bits, so it was taken back. Writing revision B's read grant with the read's valid last (U37, on S32) gave 278 changed cells and -6.7 ps after routing, with -655 ps after the stage's placement, so that too was taken back. A path report of U35 against S32 shows the cause: from the read's valid to the readout, S32's grant takes two gates, and U35's takes nine, through two remade cells, a slew buffer and two rebuffers placed beside bank 2 and through bank 2's enable gates.

Top
---

T55 ran on S30's views and was stopped at routing when the slice's ports changed. T56, on S32, routed with no DRC error at flow setup +19.7 ps and hold +5.3 ps at FF. The sign-off command with ``--only slack,electrical,clocks`` passed all three: setup +24.1 ps, hold +1.2 ps. Flat timing of T56 gives +5.3 ps setup at SS and +5.4 ps hold at FF, so the earlier hold miss of T54 on ``dat_ready[6]`` is gone. Revision B's top (T56's layout with U35's views) passed the electrical check and failed the slack check on one item, the revised slice view's minimum period:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1256 s
           fail min_period/func/SS: -0.010296 ns (at least 0), slice[0].u_slice/clk; 8 of 8 endpoints miss, by 0.08237 ns in all

It stands open in ``signoff/pending``. The next step is the revised stage's placement of the arbiter's remade cells beside the cells of the base that they replace.

Own checks
----------

These passed on S32, U35 and T56, each with its bad input: the cell-change count, the slice's and the top's utilization, SLVT and clock checks, latency (14 cycles), the spare checks, the frozen list, scan shift and reset of both levels, the top's scan trace, flat timing and the gate-level urgent read (revision B's spans 339, 339 and 339 cycles against 506 for a plain read). The slice's starting utilization is 54.85% against the plan's 52%, which stays open in ``signoff/pending``. The proof that revision B differs from the base RTL was not run.

Sign-off of S32
---------------

The whole run of the sign-off command with the release bars (``-j 8 --release``, about two and a half hours beside a CI run on a clone) passed every check but one:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 7723 s
   PASS  mutants      2 of 2 items passed, 9074 s
   FAIL  record       18 of 21 items passed, 0 s
           fail cell_area_um2: 6622.7, recorded as 6341.6 (within 127)
           fail setup_slack_ns: 0.0957, recorded as 0.12076 (within 0.0235)
           fail synth_cells: 34529, recorded as 33068 (within 661)
   SIGNOFF FAIL uci_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures were S29's. They were recorded again from S32 with ``--only placement,size,slack,electrical,goals --record``, and no second whole run followed. The run's figures: 8 REs a cycle under the stream contract and in both UCI-dense cases, latency 14 cycles, 4.778 REs a cycle under random users, power 69.0 mW, setup +95.7 ps, hold +6.2 ps. U35's figures were recorded the same way (237 cells changed, 168 added and moved). The whole runs of U35, T56 and revision B's top were not made.

