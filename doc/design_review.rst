Design review
=============

Before design work began, the plan of Leszno-UCI was read by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported only faults that a case could show. Each fault below has its case, and the fix is now part of the specification and the interface document. A second reading of the revised plan, on the same terms, gave rows DR-13 to DR-18. A reading of the plan for release 1.1, which adds spare cells for metal-only changes, gave rows DR-19 to DR-23. A reading of the kept regions, the UCI FIFO's limit and the other mends of four faults at the ports gave rows DR-24 to DR-32. A reading of the held regions as rings, the write queue's second write behind a slot start, the scheduler's window after an issue and the merge's classes gave rows DR-33 to DR-38. Rows DR-39 to DR-44, on regions kept behind a busy readout and slots that wait behind their own user's job, come from the testbench's cases and from working the change through its cases, and no separate reading of that change was made. A reading of the region that ends before its slot's last RE, given the requirements, the plan and the changed sections of the specification and the interface, gave rows DR-45 to DR-49.

The last column names the testbench run or flow run that exercises the case. It says what covers the case, not that the run passes. The run records say that.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 36 16

   * - id
     - fault
     - severity
     - fix
     - covered by
   * - DR-1
     - A slice takes one word a cycle. With users mapped to slices by ``user / 4``, users 0 to 7 on the eight streams reach only slices 0 and 1 (2 REs a cycle), and random users behind FIFO input stages reach about 4.9 REs a cycle because of head-of-line blocking.
     - high
     - User ``u`` is served by slice ``u mod 8``, and the interface document states a stream contract under which the block owes 8 REs a cycle. The rate under random users is measured and reported. A second input port per slice was rejected because it would double the north band's wires, which the strip cannot carry.
     - workload (``FIGURE llr_re_per_cycle``), random_users
   * - DR-2
     - A 100-PRB user with 200 CSI part-1 REs in symbol 0 leaves 1,000 REs there. Its 150 CSI part-2 REs fall at a stride of 6, up to ordinal 894, so keeping only the first 512 positions loses 64 of them.
     - high
     - A part-2 candidate is any RE that carries CSI part 2 for some valid rank entry, so the held set is the union of the entries' placements. The readout works out each held word's class again for the reported entry.
     - wide_symbol
   * - DR-3
     - A user split over two streams can arrive as subcarriers 0, 600, 1, 601. Subcarrier 600 then takes the scrambling bits and the ordinal of subcarrier 1.
     - high
     - The contract keeps a user's slot on one stream in mapping order. Each slice checks every tag against the next expected position, drops and counts a word out of order, and discards that slot's region.
     - errors
   * - DR-4
     - When no part-1 result claims a region, the user's first candidate of the next slot waits at the head of the in-order write queue. The queue and the input buffer fill, credits stop, and all eight streams stall until reset. A second result for one slot reads the next slot's partial region with the old rank.
     - high
     - Each user's region has a state. An unclaimed region is discarded and counted when the user's next slot starts. A result for a user without a held region of that slot, or a second result, is dropped and counted.
     - errors
   * - DR-5
     - A job for a 4-PRB user, issued at symbol 6, holds the readout for about 212,000 cycles while it waits for writes. A 16-bit count of cycles compares correctly only within 38.5 us, so deadlines 50,000 cycles apart are ordered wrongly and an overdue entry looks not urgent.
     - high
     - A job is issued only when the slice reports the region complete and its readout free. The time base counts units of 64 cycles, and each entry keeps a sticky overdue bit.
     - deadline_wrap
   * - DR-6
     - The 64 banks at 5 mW and the logic draw about 415 mW on about 0.175 mm2 (2.4 W/mm2, 0.59 A). The first split of the 3% IR limit, 1.0% in the slice and 2.0% at the top, cannot be held by a top grid that ends at M7. The review scaled drops of 1.3% to 2.7% at 1.6 W/mm2 with an M9 mesh to 1.9% to 4.0% at this density.
     - high
     - The split is 0.5% in the slice and 2.5% from the bumps to the slice pins. The top's mesh uses M7 to M9, fed at bump-sized source groups, and its M7 straps cross the slice's supply pins closely. The top's drop is checked on its floorplan before the slice pins are frozen.
     - top floorplan IR run, then the IR check of sign-off at both levels
   * - DR-7
     - After a core reset the crossbar, nearer the reset synchronizer, leaves reset about two cycles before slice 7 with full credits. A word sent into an input buffer still in reset is lost, and its credit never returns.
     - medium
     - The core reset reaches every slice and the top's logic through the same number of pipeline registers. Credit counters reset to 0 and each slice returns its buffer depth once out of reset. ``llr_ready`` and ``part1_ready`` stay 0 until software sets ``CTRL.enable``.
     - resets
   * - DR-8
     - 20 PRBs over 12 symbols with a 100-bit CSI part 2 at a beta offset of 6.25 need 689 part-2 REs. Candidate 512 of user 1 then lands on candidate 0 of user 2.
     - medium
     - Candidates are counted against the region. The rest leave as UL-SCH and set the user's sticky overflow bit. The region size is given for every ``USERS_PER_SLICE``.
     - errors
   * - DR-9
     - Four slices share one UCI stream. In a UCI-dense symbol (a 100-PRB user with 606 CSI part-1 REs in symbol 0) the merge is offered more words than it can pass, and a blocked UCI word stops the UL-SCH behind it. An urgent 512-word readout then stops the three other slices at their next UCI word.
     - medium
     - Each slice's UCI output has its own 16-word FIFO. A waiting non-urgent word gets at least one merge grant in four. The contract limits UCI to 16 of each slice's REs in any 64 cycles.
     - uci_dense, backpressure
   * - DR-10
     - A one-bit HARQ-ACK at QPSK is coded as ``[c0, y]``. The ``y`` bit repeats the previous scrambled bit, so descrambling it with its own sequence bit gives the wrong sign on about half of the REs.
     - medium
     - The classifier runs one stage ahead of the descrambler, which treats the placeholder bits of one- and two-bit HARQ-ACK as TS 38.211, clause 6.3.1.1 defines them.
     - harq_small
   * - DR-11
     - The north band was sized for 350 wires, but beside the crossbar it carries about 450 (four slice buses of 86 wires, the job bus and the configuration bus).
     - medium
     - The north band is about 19 um and the strip about 7.8:1. The derivation is in the specification, section Floorplan.
     - top global route (congestion map)
   * - DR-12
     - The rows of the latency table added to 13 cycles, not the 14 stated.
     - low
     - The total reads 13 of the 15 allowed.
     - latency (``FIGURE part2_latency_cycles``)
   * - DR-13
     - One copy of a user's configuration cannot serve back-to-back slots with different grants. A write for the next slot changes the sizes and spans of a region that is still being filled or read.
     - high
     - Each user has a next and an active configuration, swapped at the user's slot start, and a job copies the active one when it starts (specification, Part-2 sizes and the configuration). The swap never waits for the sizer. A slot that starts while the sizer works, or in the cycle it finishes, takes the previous sized results whole, which the RTL already did because the results are replaced in one cycle. A job is refused once its user's next slot is classified. A slot of an unconfigured user now changes only the active configured bit, so a region held from the last configured slot keeps its placement for its job. The message model checks that every job copies its own slot's configuration (fault 9).
     - model_cases, model_cases (sizer_race case)
   * - DR-14
     - Candidate counts per symbol cannot tell which held REs are CSI part 2 when two rank entries end in one symbol with different strides, because the candidates there are a union, not a prefix.
     - high
     - The readout replays the placement of CSI part 2 with one next-ordinal counter for each rank entry, and every held word carries its ordinal among the REs available to CSI part 2 (specification, Readout).
     - wide_symbol
   * - DR-15
     - Held UL-SCH words have no bandwidth at the data port when the input runs at the full rate, since direct UL-SCH can fill every cycle.
     - high
     - The readout reads CSI part 2 in a first pass and held UL-SCH in a second, which uses the data port's free cycles while direct UL-SCH keeps priority. The next job waits for ``C - P`` free data cycles, which the stream contract does not bound in cycles, at no cost in input rate. The input waits only while the job's own user's next candidate waits for its word, because that slot's start and end do not wait for the job. When that slot starts during a first pass, the passes are merged: the first pass stops, and the second pass starts at word 0 and also reads the CSI part-2 words that the first pass has not read, each going to its own output. The input then waits about 20 cycles at most, instead of up to about 680 for a first pass over a full region. In exchange, the remaining CSI part-2 words of a merged job can wait behind held UL-SCH words for free data cycles. The delays are derived in the specification (Readout, Second pass and the input).
     - workload, backpressure, backpressure (second_pass_delay case), model_cases (slot_overlap case), bank_conflict (merge_random case)
   * - DR-16
     - A part-1 result that arrives late is applied to the user's next slot and splits that slot's candidates with the wrong rank.
     - high
     - Slots are numbered modulo 4 for each user. The number travels in the UCI tag, the part-1 result, the scheduler entry and the job. A result or a job whose number does not match the held region is dropped and counted (``PART1_DROPPED``, ``JOBS_DROPPED``).
     - errors
   * - DR-17
     - The next slot can overwrite candidates that a running job has not read yet.
     - high
     - Each slot goes on in its user's ring of bank words after the last candidate written, and a next slot's candidate that reaches word ``d`` of the region being read waits at the head of the write queue until the job's second pass has passed word ``d``. The reading state records the next slot as open or ended (specification, Held regions). Its slot end leaves the queue at once, a good end makes it complete when the second pass ends and a bad end discards it, and a further slot start discards an ended next slot unless its result was accepted first, in which case the ended slot waits behind the job (DR-41, DR-42). ``job_slot_held`` reports the user's latest classified slot from the cycle after its first word is classified, except a claimed ended slot, so a result for the next slot is accepted during the old readout. Both models cover these transitions (faults 7 and 8 of the message model, fault 8 of the pipeline model).
     - model_cases, model_cases (slot_overlap case), the protocol models
   * - DR-18
     - A CSI part 2 of one or two bits is descrambled without its placeholder rule, so its ``y`` and ``x`` bits are wrong in the same way as in DR-10.
     - medium
     - CSI part 1 has its size in ``CFG_CSI1``, and the descrambler treats its placeholder bits as those of HARQ-ACK. The size of CSI part 2 is known only at readout. At ``Qm`` of 2, 4 and 6 each held word keeps, in its unused LLR 7, LLR 1 descrambled with the bit of LLR 0, and the first pass of a job whose entry carries one bit sends it as the ``y`` LLR. The ``x`` LLRs of a one- or two-bit entry are set to 0. At ``Qm`` = 8 no LLR is free, so the ``y`` LLR is set to 0, which costs the one-bit CSI part 2 an estimated 3 dB there (specification, Descrambler and Readout; interface document, LLRs). The per-user register stores the CSI part-1 size in bits 17:16.
     - harq_small (csi_placeholder case)
   * - DR-19
     - The floorplan check, the scan shift check and the top's scan trace each require every scan flop on the chain from ``scan_in`` to ``scan_out``. Spare flops placed after the slice's chain is stitched, or left off it, fail all three.
     - high
     - Spare flops are scan flops inserted after global placement and before the chain is stitched, with D tied, and the stitch takes them with the other flops. The spare check accepts their chain links (SI from the chain, SE on ``scan_en``, QN to the next SI) and their clock, and wants every other input on a tie net.
     - ``make check`` (floorplan check), ``scan-sim-slice``, ``top-scan-check``, and the spare check on the routed base
   * - DR-20
     - The late change's stage rebuilds the slice's netlist from the patched synthesis, which holds only cells that serve. Spares have open outputs, so they would be removed, the cell-change count would pass 250 and the frozen check would fail on every removed spare. A new flop's chain place is also taken from the nearest flop, which will often be a spare.
     - high
     - The stage carries every spare of the base, with its tie nets and chain links, into its target netlist, removes and uses none, and skips spares when it looks for a new flop's chain neighbour and clock leaf. Both revisions keep their spares free.
     - ``make urgent-read`` on the release 1.1 base (its change count and the frozen check), and the spare check on revision B
   * - DR-21
     - Revision B added 142 cells (3 flops) and re-mapped 36 bank-pin gates, which in metal alone also need spares. The bank-pin gates stand in both macro channels, and a single group beside the arbiter is out of reach of half of them at the margin that revision B left.
     - medium
     - Spares are sized from revision B's measured change, added and re-mapped cells by region, kind, drive and threshold flavour, about a quarter over, and split by bank between the two channels (slice floorplan, Spare cells).
     - the spare plan against revision B's change list (slice floorplan, Spare cells)
   * - DR-22
     - A frozen exception list taken from the synthesized difference misses the base's repair cells on the changed nets, and the frozen check fails. Taken from the run's own changes, it excepts whatever moved, so the check tests nothing.
     - medium
     - The list is predicted before the layout from the base database and the netlist difference (replaced and re-mapped gates, repair cells on their nets by connectivity, the new flops), and the observed changes must be a subset of it. The gates of the base on register-to-register paths through those cells are predicted as a class of their own, which may only take another threshold flavour where it stands.
     - the frozen check of ``uci_slice_eco``, and its negative case that moves one store gate outside the list
   * - DR-23
     - Where a revision uses a spare, a list that still names it as free lets a later metal-only change reuse a cell that already carries logic.
     - medium
     - The list generator decides free or used from the connections (inputs on tie nets, output open), the spare check runs on both revisions, and used spares are listed apart.
     - the spare check on both routed slices and on the top
   * - DR-24
     - A claimed complete region is kept when the user's next slot reaches the store, and the job arrives about 9 cycles later. The next slot's first candidate can then wait longer than the bound ``W`` of about 20 cycles that Second pass and the input gave.
     - high
     - ``W`` is restated for a slot start that reaches a kept region: about 25 cycles with no other job issued first, up to about 40 when jobs are issued to the seven other slices first. These are derived from the stage counts and not measured. No priority for kept regions was added to the scheduler.
     - model_cases (slot_behind_accepted_result); no run measures ``W`` for a kept region
   * - DR-25
     - A one-RE slot lets a further slot start be classified before the first reaches the store. The previous configuration then belongs to the slot behind the region, and a job accepted then reads the region with the wrong placement.
     - high
     - Each user counts its slot starts between the classifier and the write queue, and the write queue reports a second queued start. A complete region with two starts in flight reports not complete, takes no job and is not kept, and a kept region is discarded when a further slot is classified.
     - model_cases (kept_regions: further_slot_behind_claim, starts_behind_held_word)
   * - DR-26
     - With held words limited to four FIFO entries, a merged second pass behind a slow UCI merge moves at the merge's rate while the next slot's candidates wait for it at the head of the write queue, so the input stops under the stream contract.
     - medium
     - While a write waits at the head of the write queue for the readout, held words may fill the whole FIFO (specification, Output stages).
     - model_cases (slot_overlap case), uci_dense (held_csi2_rate case)
   * - DR-27
     - Under urgent held words of one slice, the other slices of a UCI merge share one grant in four, below the contract's UCI rate, and their input waits although the interface owes 8 REs a cycle.
     - medium
     - Direct words rank with urgent words at the merge, and so does every word of a slice whose input waits on its UCI words (``uci_priority``, row DR-33). Urgent words take grants only from held words that no input waits on.
     - uci_dense (urgent_merge_rate case)
   * - DR-28
     - The slice decides to keep a region from a claim that arrives four cycles after the scheduler's entry is written, so a result accepted shortly before the next slot's start can still find its region discarded, which the ports cannot predict.
     - medium
     - The window is stated in Held regions, with the claim's stages. The claim stays 1 until the job has started, so a job in flight is never refused for the claim's fall.
     - model_cases (slot_behind_accepted_result, with the result 20 cycles ahead; result_delays, which sweeps the result's delay after the slot's last RE)
   * - DR-29
     - Every kept job merges its passes, because the next slot is open when it starts, so its CSI part 2 after the split waits for free data cycles behind held UL-SCH, and the readout stays busy meanwhile.
     - medium
     - No fix in this release. It is the cost that any merged job already has (Second pass and the input) and costs no input rate. Merging only when a candidate of the next slot reaches the head of the write queue was not made.
     - none
   * - DR-30
     - The kept state, the claim and the previous configuration are not in the protocol models, which the requirements ask for ahead of the RTL.
     - medium
     - Not done in this release. The protocol models document lists it among what the models leave out, and directed cases cover the transitions.
     - model_cases (kept_regions)
   * - DR-31
     - An APB access that straddles a core reset has no stated outcome, and a write that crossed before the reset could seem to be repeated after it.
     - medium
     - The core's request synchronizer side refuses a request that is still up after a core reset until the APB side drops it, so such an access completes with ``apb_pslverr`` 1 and is not repeated. A read acknowledged just before the reset returns its value (interface, Resets).
     - resets (read_across_core_reset)
   * - DR-32
     - The claim is one bit a user without a slot number, so a claim for a discarded region can keep the user's next complete region, whose next slot then waits until the entry is removed as stale.
     - low
     - No fix. The wait ends when the stale entry leaves the scheduler, a few cycles later.
     - none
   * - DR-33
     - With urgent words first and only direct heads in the merge's first class, a slice with non-urgent held words ahead of its direct words (two in the merge's stage and one in its FIFO) loses grants for up to 36 cycles behind another slice's urgent words. The merge runs at exactly the contract's UCI rate, so that lag is never made up, and a later burst of 16 direct words overflows the FIFO.
     - medium
     - The slice reports on ``uci_priority`` that its FIFO holds a direct word or that a write waits for the readout, the merge counts direct words in its stage, and either puts every word of the slice in the first class, which gets one grant in four for each slice (specification, UCI merges and Output stages).
     - uci_dense (urgent_merge_rate case); the case with held words ahead is not run
   * - DR-34
     - When every slice of a merge takes its whole quarter of direct UCI words, no slice's FIFO falls below the held-word limit, and a job's held CSI part-2 words wait for as long as that traffic lasts. The readout stays busy, and another user's complete region on that slice can be discarded.
     - medium
     - No fix. The stream contract gives the UCI streams no capacity above its rate, and held words leave later than their REs entered. The specification states the cost (Output stages).
     - none
   * - DR-35
     - Once a next slot's candidate waits for a walk whose held words fill the UCI FIFO, the walk moves at the slice's share of the merge, which other slices' traffic can make as low as one word in twelve, so the wait ``W`` bounds only the first wait.
     - medium
     - A waiting write puts the slice in the merge's first class (``uci_priority``), so the walk moves at one word in four or better. The specification says that ``W`` bounds the first wait only. Such waits need more than 680 candidates since the held region's base.
     - backpressure (second_pass_delay case), with the merge to itself
   * - DR-36
     - A next slot that follows a discarded slot reaches the held region's words sooner than "two slots of more than 680 candidates" says, because the discarded slot's candidates moved the write position on.
     - low
     - The condition is stated as the candidates written since the held region's base, a discarded slot's included.
     - none
   * - DR-37
     - The interface and the specification gave different ends to the window in which a result for the slot after an issued job's is accepted, and neither end is seen at the ports.
     - low
     - Both state the window as lasting until the slice's status shows the job started, about eight cycles after the issue, and the interface says when the issue can come.
     - model_cases (kept_next_result cases)
   * - DR-38
     - The backpressure run's limit on the second pass's input wait (16 cycles) is below the specification's own ``W`` for a slot start that comes with the job or behind a kept region, and its scenario starts the slot after the first CSI part-2 word, where the input did not wait.
     - low
     - No change. The run measures that scenario only, and the larger cases of ``W`` are not run.
     - backpressure (second_pass_delay case)
   * - DR-39
     - A merged pass whose open CSI part-2 word holds one of the read buffer's three entries reads about two words in three cycles, because a word holds its entry for three cycles from its grant. A job then outlasts the slot behind it, and a next slot that fills the ring waits on the walk again and again (0.829 REs a cycle in ring_full_rate).
     - high
     - The read buffer has four entries.
     - uci_dense (ring_full_rate case), model_cases (sustained_jobs case)
   * - DR-40
     - A claimed region kept behind another user's job lets its next slot fill beside it, but a next slot that wraps the ring onto the kept words waits for the other job and then for the kept region's own, with no bound in cycles.
     - medium
     - No fix. The wait needs more than 680 candidates since the kept region's base, and the specification states it (Second pass and the input).
     - none
   * - DR-41
     - A region waiting behind its own user's job is read with the previous configuration, which the next classified slot of the user replaces.
     - high
     - The waiting region is discarded when another slot of the user is classified or its claim falls, before its job can start.
     - none; no case makes either happen
   * - DR-42
     - While an ended slot waits behind the job, the status must go on reporting its number, or its entry is removed as stale. Reporting it only while the claim is up would flip the status to the further slot when that slot's result is accepted, and that entry would then be stale in turn.
     - medium
     - The slice takes up the claim for the ended slot only before a further slot is classified, and reports the ended slot from then until its job starts or it is discarded.
     - model_cases (held_job_writes)
   * - DR-43
     - A further slot's writes can reach the words of the region waiting behind the job as well as those of the job's own region, and the write queue compared them with the job's region alone.
     - high
     - The write queue compares each write with both regions.
     - none; no case lets a further slot's write reach the waiting region
   * - DR-44
     - A user whose held UL-SCH takes nearly every free data cycle of each slot (332 held words against 344 free cycles in sustained_jobs' shape) falls behind by about 16 words a slot. A job starts only after its slot's last RE, and its start, the round trip between jobs, its held CSI part-2 words on the read buffer's one output and the read latency take about 28 of the next slot's free cycles. After about 18 slots a result arrives while the previous slot still waits with its entry, and it is dropped as a duplicate.
     - medium
     - A slot's region ends with its first RE after its last CSI part-2 symbol, so the job starts while its own slot's UL-SCH symbols fill the data output and meets the next slot's free cycles with its words ready (specification, Held regions).
     - model_cases (sustained_jobs case, 24 slots)
   * - DR-45
     - With 14 symbols, DMRS in symbol 2 and CSI inside symbols 0 and 1, HARQ-ACK starts at symbol 3, behind the RE that ends the region. The documents called every RE behind that RE UL-SCH, and the latency bound's "no other traffic" did not exclude the slot's own HARQ-ACK still arriving beside the job.
     - medium
     - The documents say that the REs behind it hold no candidate and are classified and sent as usual, and the latency bound counts the slot's last RE as traffic.
     - none; the workload's HARQ-ACK follows DMRS but ends before the last symbol, where its region ends
   * - DR-46
     - A region that ends with the first RE after symbol 1 of a 14-symbol slot of 3,960 further UL-SCH REs takes its job at once. Its second pass finds no free data cycle for the rest of the slot and holds the readout, and another user's job on the slice, whose result came a cycle later, waits about 4,000 cycles.
     - medium
     - The region ends in the slot's last data symbol at the earliest, so a slot's own direct UL-SCH holds the readout for one symbol at most. A job whose held words find no free cycle still holds it, as under other users' direct UL-SCH before (specification, Second pass and the input).
     - model_cases (sustained_jobs); the wait of another user's job is not measured
   * - DR-47
     - The keep and stale window was stated only for a region that ends with the slot's last RE, and the cases that measure it were moved to such regions, leaving the common case without figure or case.
     - low
     - The interface states both windows, and result_delays runs both shapes: with an earlier end the job is issued at once and, at 5 cycles, dropped at the slice (``JOBS_DROPPED``).
     - model_cases (result_delays, 72 and 20 candidates)
   * - DR-48
     - A second result for a slot whose job has already started, which the later issue used to count as a duplicate, now counts in ``PART1_DROPPED``, and the errors run's duplicate was moved ahead of the region's end.
     - low
     - The errors run sends the result again after the job, and expects ``PART1_DROPPED``; the interface's row for a user with no held region covers it.
     - errors
   * - DR-49
     - The documents did not say that ``llr_last`` on a word with a tag out of order ends the slot. Since a tag error behind the region's end no longer discards the region, a lost RE there would otherwise take the next slot with it.
     - low
     - The interface says that such a word still ends the slot, as the tracker does.
     - none; no case sends ``llr_last`` on a word with a tag out of order

The reading of the early region end also worked through the stride in the last CSI part-2 symbol, the reserved REs of one- and two-bit HARQ-ACK, DMRS symbols, the descrambler, configuration changes, bad, cut-short and one-RE slots, the status, the latency and the ring, and found them sound. Frequency hopping is neither allowed nor excluded by the plan. The block does not hop, and a hopping slot's second hop would need its own span.

The review also checked these points and found them sound: the bound on a write that loses a bank to an urgent read in the late arbiter change, an APB reset alone with the four-phase handshake, the bank read path (the macro's 218 ps read, 240 ps with derate, then an 8:1 multiplexer), the path from the arbiter into a bank, hold into the banks met by clocking them early, a bus register stage about every two slice pitches, the port budgets, and the top's cell estimate by unit. These are estimates made on the plan, not results of a run.
