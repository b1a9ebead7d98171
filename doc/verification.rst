Verification
============

The top-level testbench ``uci_tb`` (``tb/uci_tb.sv``) drives ``uci_top`` only at its ports and checks every word that leaves it against a transaction-level reference model, the package ``uci_model`` (``tb/uci_model.sv``). Both were written from the specification and the interface document. Each run is chosen with ``+test=NAME``, takes ``+seed=N`` for its random choices (1 when absent) and ``+period_ns`` for the core clock. ``apb_pclk`` runs at 10 ns with no fixed phase to ``clk``. A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line and has a watchdog of its own. ``+trace`` prints every part-1 result, every slot end and every job that the model issues.

Some runs hold further cases after their own stimulus, and each starts with a line ``case NAME``. Before it, the bench checks that no expected word is left, then waits for the next multiple of 1470 ns, where ``clk`` at 1.176 ns and ``apb_pclk`` are back in the phase they had at time 0. It then resets both domains as at power-on, with a new model and the run's seed. The case therefore runs cycle for cycle as it would in a run of its own, and its printed lines differ from such a run only by a constant number of cycles.

The bench files are listed in ``tb/uci_tb.f``. They follow ``rtl/uci_pkg.sv`` and the other RTL files, and the timescale is 1 ns / 1 ps.

Reference model
---------------

The model takes the same transfers as the block, at the edges where they move: every RE accepted on ``llr_*``, every result accepted on ``part1_*``, and every register write. From these it keeps each user's next and active configuration, the placement of TS 38.212, clause 6.2.7 for the active one, the Gold sequence of TS 38.211, clause 5.2.1, the region state, the scheduler table and the counters. Its random numbers come from its own generator. The random-users run is an exception: its eight stream processes draw from one generator in the order that the simulator runs them, so its traffic for a seed differs between simulators.

The model predicts words as four queues for each user: direct data words, held data words, direct UCI words (HARQ-ACK and CSI part 1) and held CSI part-2 words. A word that leaves the block is compared, data and tag, with the head of the queue that its user, its held bit or its kind selects. The order within each queue is promised by the interface document, while the interleaving of users, of direct and held words, and of slices on a UCI stream is free. A job's words enter the queues when the model issues the job. The model issues a job when the entry's region is complete and the model's readout of that slice is free, and it takes the earliest deadline, overdue entries first, then the lower user.

Every run also checks the following at every edge once the reset has acted:

* a valid output word and its tag stay unchanged until they move, and hold no unknown bits,
* no word appears that the model does not expect, and none is missing when the run drains,
* ``llr_ready``, ``part1_ready``, ``dat_valid`` and ``uci_valid`` are 0 from the moment a core reset has acted until ``CTRL.enable`` is written,
* a configuration write completes within 316 core cycles (the sizer's 256 cycles and six ``apb_pclk`` periods for the handshake).

At its end a run reads the counters and the user registers it touched and compares them with the model. The held count in ``USER_STATUS`` is compared while the region is complete, and must read 0 once the region is free. Because the model frees a region with its job's last word and the slice only when the second pass ends, that read is repeated for up to 4,096 cycles until the count is 0. A counter check inside a case reads only the counters whose expected value has moved since the last check or since reset. The counters only count up between clears, so each case still ends with a check of all 36 counters before it clears a counter or gives way to the next case.

Four groups of cases run on all eight slices at once, one or two users in each slice, after the stimulus of their host run:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - group (host run)
     - stimulus
   * - end symbols (wide_symbol)
     - Rank entry 0 holds one RE, so its only word ends the first pass, and entry 1 ends last, in symbol 5. A second slot holds a single candidate and has a failed CSI part 1. CSI part 1 then ends in each of the 14 symbols in turn and leaves six REs of it to part 2. A last slot has four entries, and on slice ``s`` entry ``s`` mod 4 reaches symbols 9 to 13 alone and ends in symbol 13.
   * - HARQ-ACK shapes (harq_small)
     - CSI part 1 fills symbol 0 and a many-bit HARQ-ACK fills symbols 2 and 3, so part 2 starts beside the end of HARQ-ACK. A second user on each slice starts before its HARQ-ACK symbol and ends the reserved REs at stride 4 in symbol 3, together with CSI part 1.
   * - slice errors (errors)
     - A tag out of order in each slice, then a full region whose only word of entry 1 must end its first pass, with the overflow bit read and cleared.
   * - held buffer (deadline_wrap)
     - A job starts while the last job's words wait in the read buffer, with the outputs passing one word at a time. One of the two jobs on each slice is 256QAM and the other QPSK, in either order. The held words must keep their own urgency and their own LLR 7, and the next job must still read its first word.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 28 12

   * - run
     - stimulus
     - checks beyond the words
     - design review
   * - workload
     - Users 0 to 15, user ``u`` on stream ``u mod 8``, three slots each and two users a slice, with a part-1 result for every slot. Every output is always ready. The UCI share stays within the contract (at most 15 of each slice's REs in any 64 cycles).
     - ``FIGURE llr_re_per_cycle``, REs accepted a cycle over the longest window in which every stream offers a word in every cycle. Counters and user status.
     - DR-1, DR-15
   * - latency
     - One slot each for users 0 and 7, then one result against an idle block with the region complete.
     - ``FIGURE part2_latency_cycles``, the larger count of edges from the one at which ``part1_valid`` and ``part1_ready`` were both 1 to the first at which ``uci_valid`` shows the first CSI part-2 word. The run fails above 15.
     - DR-12
   * - random_users
     - All 24 users, each with a random configuration. Each stream sends eight slots, one to each slice, starting at its own slice and taking the next slice each time, with the user chosen at random among that slice's free users; so every stream reaches every slice and streams meet on slices. Results carry random rank entries, a fifth of them with a failed CRC.
     - ``FIGURE random_re_per_cycle``, over the cycles in which every stream offers a word. Status of every user.
     - DR-1
   * - wide_symbol
     - Four users of 50 PRBs, whose 500 CSI part-2 positions in symbol 0 take four rank entries of 200, 120, 75 and 45 REs at strides 2, 4, 6 and 11, on slices 0 to 3, and users of 25 PRBs with entries spread over three symbols on slices 4 to 7. Each user reports a different entry. A second slot swaps the two shapes between the halves, so every slice holds both.
     - ``CSI2_COUNT01`` and ``CSI2_COUNT23``, and the held count (249) in ``USER_STATUS``.
     - DR-2, DR-14
   * - harq_small
     - One- and two-bit HARQ-ACK at QPSK and 16QAM, and one bit at pi/2-BPSK. Reserved REs fill one symbol and part of the next, and HARQ-ACK punctures both part-2 candidates (which leave erasures) and UL-SCH. The second slot reports another entry, with a failed CRC on two users. Then the case csi_placeholder: users 0 to 7, one a slice, at ``Qm`` of 1 to 8 with CSI part 1 of none, one or two bits and rank entries 0 and 1 of one, two or 20 bits, for two slots. User 3 also has a one-bit HARQ-ACK whose reserved REs puncture part-2 candidates. Users 0 and 1 swap their two payloads for the next slot before the first job. The second slot reports entry 1 (entry 0 on user 3), with a failed CRC on users 2 and 7.
     - Placeholder bits, erasures read back as CSI part 2 and as UL-SCH. The CSI part-1 size read back from ``CFG_CSI1``. In the case csi_placeholder the model counts the words that the placeholder rule changes, and the case fails if a user with ``Qm`` above 1 has fewer than 8 such CSI part-2 words, a user with a one- or two-bit CSI part 1 above ``Qm`` = 2 fewer than 4 such CSI part-1 words, or a one-bit entry fewer than 4 (CSI part 2) or 2 (CSI part 1) words whose ``y`` LLR differs from plain descrambling.
     - DR-10, DR-18
   * - bank_conflict
     - A readout on slice 0 runs with data ready 30% of cycles while the other users of slice 0, each on its own stream, write candidates in every cycle. Their jobs then run with UCI ready half the time.
     - Words and counters only, since the order of bank grants is not visible at the ports.
     -
   * - bank_conflict (case merge_random)
     - Users 2, 10 and 18 of slice 2 with random configurations, half of them replaced by regions of 10 to 30 PRBs and up to ``REGION_CANDIDATES`` + 200 part-2 candidates, so that some overflow and some hold entries with different end symbols. Six rounds each send a slot and its result, and once the job has read its first word, send the user's next slot and sometimes a further one. Both outputs are ready 70% of cycles.
     - ``USER_STATUS`` after every round, and the words of merged and unmerged jobs.
     - DR-15
   * - backpressure
     - Random configurations on all eight streams, random gaps on the inputs, data ready 55% and UCI ready 45% of cycles, and six holds of 20 to 80 cycles on random outputs.
     - The stability rule under stalls.
     -
   * - backpressure (case second_pass_delay)
     - The worst case given in the specification (Second pass and the input). User 0's full region of CSI part 2 for entry 0 (20 PRBs over symbols 0, 1 and 3, with DMRS in symbol 2, so that the candidates reach the last symbol and the region ends with the slot's last RE) and user 8's UL-SCH share stream 0, and user 0's next slot starts as the first pass begins. Then come a failed CRC for that slot, a result for user 16's waiting region, and 1,500 more REs of user 8.
     - ``FIGURE second_pass_input_wait_cycles``, the longest run of cycles in which stream 0 offers a word without ``llr_ready``. It must be at most 16 (the merge within 8 cycles and the credit loop of 8), with at least ``REGION_CANDIDATES`` - 40 words of the first pass left at the next slot's start. User 16's first CSI part-2 word comes after user 8's last word, by at least the number of second-pass words left then and at most 18 cycles more. ``FIGURE second_pass_job_wait_cycles`` counts from the acceptance of user 16's result.
     - DR-15
   * - uci_dense
     - Sixteen users of one symbol of 48 REs, CSI part 1 on every fourth RE, so every slice carries exactly 16 UCI REs in any 64 cycles and each UCI stream is offered one word a cycle. No result is sent, so every slot after a user's first discards a region.
     - ``FIGURE uci_dense_re_per_cycle``. The run fails below 8.0, which the contract owes. ``DISCARDED_REGIONS`` counts empty regions.
     - DR-9
   * - uci_dense (case held_csi2_rate)
     - Each stream carries the three users of its slice in the order s, s + 8, s + 16, s + 8, one RE a cycle. User s has HARQ-ACK, CSI part 1 and 32 candidates over two equal rank entries, with its part-1 result sent once its CSI part-1 words have left, and its next slot 16 cycles after its last RE. The other two users carry UL-SCH only. User s starts 8 s cycles into its stream.
     - ``FIGURE held_csi2_re_per_cycle`` over 600 cycles after 600 of start. Any input wait fails the run. Held UL-SCH never passes a second pass here, because the two entries are equal.
     - DR-26
   * - uci_dense (case kept_region_rate)
     - Users 0 and 8 share stream 0 in the order 0, 8, 8, 8, and each user's next slot follows its last RE at once. User 0 has 14 symbols of 2 PRBs with CSI part 1 on REs 0, 6, 12 and 18 and 20 candidates of entry 0 in symbol 0, and user 8 sends UL-SCH only. Each result (entry 0, slack 3000) is sent once its slot's CSI part-1 words have left, so every region is claimed long before its slot ends and is kept behind the next slot.
     - Over 12,500 cycles after 3,000 of start, stream 0 must offer a word in every cycle and never wait. Every slot's job must end with its 20 CSI part-2 words (12 slots with seed 1).
     - DR-24, DR-29
   * - uci_dense (case ring_full_rate)
     - User 0 alone on stream 0 sends eight slots back to back, one RE a cycle. Each slot has 30 PRBs over symbols 0 and 1 with no DMRS and no HARQ-ACK, four CSI part-1 REs, 680 candidates of rank entry 0 and 36 UL-SCH REs. Rank entry 1 takes 8 of the candidates. Each result (entry 1, slack 3000) moves once its slot's CSI part-1 words have left. Candidate ``i`` of a slot lands on word ``i`` of the region before it, so its write waits until that region's second pass has passed the word.
     - ``FIGURE ring_full_re_per_cycle``, the REs moved on stream 0 over the cycles from the first slot's first RE to the last slot's last RE, with the wait cycles and the longest wait as info lines. The specification gives this rate no bound, so it is measured and reported, not judged. Every job must send its 8 CSI part-2 words with one end bit, and every word must match the model.
     - DR-15, DR-17
   * - uci_dense (case urgent_merge_rate)
     - ``URGENT_THRESHOLD`` is 65535, so every job is urgent. Streams 1 to 3 carry users 1 to 3 in slots of 12 REs with CSI part 1 on REs 0, 4 and 8, so slices 1 to 3 each offer a direct word to UCI stream 0 in one cycle of four. Stream 0 carries one slot of user 0 (10 PRBs over symbols 0 to 3, 12 REs of CSI part 1 and 400 candidates of entry 0) among user 8's UL-SCH in the order 0, 8, 8, 8, and user 0's result follows the slot's end.
     - From user 0's first CSI part-2 word to its 400th (1,596 cycles with seed 1), streams 0 to 3 must offer and move a word in every cycle. The job's 400 words leave with the end bit on the last alone.
     - DR-9, DR-27
   * - resets
     - A core reset alone in mid-traffic, with words and a result offered throughout and an APB access to a core register in the first ``apb_pclk`` cycle after it ends. Then an APB reset alone during an APB write to a core register, while traffic continues, with an access in the first cycle after it ends.
     - ``CORE_STATUS``, ``ID`` and ``pslverr`` with ``prdata`` 0 for core registers during the core reset, a write that has no effect, registers and counters cleared, the first access after each reset, configuration kept through the APB reset.
     - DR-7
   * - resets (its end, task read_across_core_reset)
     - ``URGENT_THRESHOLD`` written with 0x2c8e and read back, then read 37 times with ``rst_n`` falling 8 to 44 core cycles after the read's setup phase and held low at least 12 cycles.
     - Each read ends with ``apb_pslverr`` 1 and 0, or ``apb_pslverr`` 0 and 0x2c8e. Each delay meets one APB-to-core phase only.
     - DR-31
   * - errors
     - A tag out of order with the result after the discard, and another with the result while the region fills. Region overflow (88 candidates beyond ``REGION_CANDIDATES``). Results with no held region, a duplicate sent back to back while the region fills (20 REs into symbol 0, before the region ends in the slot's last symbol) and the same result once more after the slot's job has ended, a failed CRC, a result after the next slot started, words of an unconfigured user, and then such words for every slice, each from the stream of the next slice.
     - Every counter (the result sent after the job counts in ``PART1_DROPPED``, since the slice holds no region for it), the sticky overflow bit and its clearing, unmapped addresses, reserved bits, counters cleared by a write (three alone, then all 32 of the slices), ``TIME``.
     - DR-3, DR-4, DR-8, DR-16
   * - errors (its end, task first_word_tag_cases)
     - A slot of user 0 whose first word has a wrong tag (symbol 1, subcarrier 5) after a complete slot, twice, the second time with a new ``Qm``, symbols and scrambling identity and with CSI part 1.
     - Every RE of the slot descrambled with its own sequence, ``TAG_ERRORS`` and ``DISCARDED_REGIONS``. HARQ-ACK of such a slot is not checked.
     - 
   * - deadline_wrap
     - Three slices whose readouts are held busy while results arrive, each by a job with a failed CSI part 1 on 20 candidates, more than the read buffer and the output stages take behind the held data output. Slice 0 gets an entry that becomes overdue and one whose deadline value wraps past 65535, slice 1 two equal deadlines, and slice 2 two deadlines in the order opposite to the users. Then an entry urgent by ``URGENT_THRESHOLD`` alone. Last come three bursts on UCI stream 1, each held until both slices have filled their outputs and then let go. In each, user 4's urgent part-2 job on slice 4 meets another slice: the 80 CSI part-1 words of user 5 on slice 5, then a job of user 6 on slice 6 that is not urgent and whose CSI part 1 left before the hold, and last such a job of user 6 with 16 CSI part-1 words of user 14 behind its held words in slice 6's FIFO. Two rounds on UCI stream 0 follow, each like the second burst, with user 3's urgent job on slice 3 and a job of user 18 on slice 2. User 18 has seven CSI part-1 REs, so an odd number of slice 2's direct words pass the merge between the rounds.
     - Issue order on each slice and urgent bits in the tags. On the UCI stream, from the first word of the other slice until either slice runs out, exactly one urgent word between two words of slice 5, exactly three between two held words of slice 6, and in the third burst exactly one between two words of slice 6 up to its last direct word. At least four of slice 6's held words must come before that direct word, so that they take the first class by ``uci_priority`` alone. In both rounds on stream 0, exactly three urgent words between two held words of slice 2. With seed 1 the bursts check 38, 12 and 21 words of the other slice, and 6 held words come first in the third. Each round checks 12 words of slice 2.
     - DR-5, DR-9
   * - model_cases
     - A configuration rewritten while the slot before runs, the next slot started while the job reads the region, a job on a region with no candidate, a result while the region fills, and a discarded slot whose writes are still queued when the next slot starts.
     - The job reads with its own slot's configuration, and ``CSI2_COUNT`` shows the next one.
     - DR-13, DR-17
   * - model_cases (case slot_overlap)
     - User 5's job on a region of 120 candidates, of which entry 0 takes 60 and the first UL-SCH word is candidate 43, with both outputs held. A next slot of 12 candidates starts during the first pass, its result is accepted once it has ended, and a further slot follows. The UCI output is then freed while the data output stays held, and freed last. The further slot's result is sent again once the waiting slot's job has run.
     - The next slot ends without a word leaving, and ``USER_STATUS`` shows it open, then ended, then still held and not complete behind the job after the further slot has started. The further slot's first result counts in ``PART1_DUPLICATE``. Once the UCI output is freed, at most 17 and at least one CSI part-2 word stay behind the held UL-SCH words, and at least 40 UL-SCH words are still held. The waiting slot's job follows the old job, and the further slot's job follows its own result.
     - DR-15, DR-17
   * - model_cases (case sizer_race)
     - Writes of user 6's scrambling, CSI part-1 count, CSI part-2 scale, shape and configured bit, each with the user's slot starting at the pins during the write, and user 14 configured by a write during which its first slot starts.
     - Each slot start falls at least 55 cycles inside its write, so that it meets the sizer at work.
     - DR-13
   * - model_cases (case merge_cases)
     - On every slice local user 1 reads and local user 2 writes, both on the slice's own stream. First a job with a failed CSI part 1 reads a region of 40 candidates to the data output, ready a quarter of the cycles, while the reader's next slot and the writer's slot arrive RE by RE, so that the reader's candidate ``i`` waits at the head of the write queue with the writer's candidate ``i``, on the same bank, behind it. Then a region of 40 candidates is read with both UCI outputs held, and a next slot of two candidates follows. Last come cases 14 and 15 of the protocol models (models document, Testbench cases), for which the writer's candidate 1 takes bank 1 in the cycle in which the first pass would read its candidate 1.
     - Every region read back. ``USER_STATUS`` shows the next slot's two candidates held while the UCI outputs are still held. In case 15 both CSI part-2 words leave while the UL-SCH word still waits at the held data output.
     - DR-15, DR-17
   * - model_cases (task slot_behind_accepted_result, in the first case)
     - User 0's part-1 result moves while its slot fills, its last RE 20 cycles later, and its next slot 0 and then 10 idle cycles after that, the second time with a new configuration (``Qm`` 4, ``Q'CSI2`` 24).
     - The slot's 20 CSI part-2 words leave, ``DISCARDED_REGIONS`` stays 0, ``JOBS_STALE`` does not move, and the next slot's own job follows. Only a free readout is tried.
     - DR-24, DR-28
   * - model_cases (case kept_regions)
     - On slice 1: a kept region of user 1 when user 17's job is issued first; a one-RE slot and a further slot behind a claimed region with a new configuration between them, back to back and held in front of the store; claimed regions of users 1 and 17 while user 9's job holds the readout, user 17's next slot opening with a candidate.
     - The kept region waits while another user's job takes the readout and is then read by its own job. The region behind two slot starts is discarded, is not read, and reports not complete while both starts wait. Both claimed regions are kept behind the busy readout and read once it is free. The next slots are read with their own configurations.
     - DR-25, DR-30
   * - model_cases (case kept_given_up)
     - The first step of kept_regions moved to slice 0, once for each local user. Users 16, 0 and 8 are kept in turn, users 8, 8 and 16 hold the readout with a failed CSI part 1, and users 0, 16 and 0, whose deadline is earlier, take it before the kept region's job. User 16 is kept first after the reset, so its next slot starts at ring word 10. The name comes from the earlier rule, under which the other user's job gave the kept region up.
     - Each kept region stays kept in the model, with no discard and no stale entry, and is read by its own job after the other user's. Each next slot is read by its own job with the words that the model expects. ``USER_STATUS`` of the kept user after both steps.
     - DR-30
   * - model_cases (case result_delays)
     - User 0 has 96 REs over symbols 0 to 3, CSI part 1 on REs 0, 6, 12 and 18 of symbol 0, and no other traffic. Two sets of rounds: 72 candidates of entry 0, on the other REs of symbols 0 to 2 and on REs 0, 6, 12 and 18 of symbol 3, so that the region ends with the slot's last RE, and 20 candidates on the other REs of symbol 0, so that it ends with symbol 3's first RE and is complete when the result comes. In each of 15 rounds the first RE of the next slot follows the slot's last RE by one cycle, and the result for the slot moves d cycles after that last RE, for d from 0 to 14. The model makes its claim as a result moves and takes a slot start as its first RE moves, so it would count every d above 0 as a drop. Each round's result and slot start are therefore kept from the model until the pins show the outcome, and are then given to it in the order that the outcome needs.
     - The result moves exactly d cycles after the last RE, and each round gives one outcome: a CSI part-2 word of the slot within 200 cycles (the region kept and its job run), or ``PART1_DROPPED``, ``JOBS_STALE`` or slice 0's ``JOBS_DROPPED`` up by exactly one. The slot's job sends its 72 or 20 words or none, and the next slot's own job is whole. With 72 candidates the outcomes must be the region kept up to d = 4, the result accepted and its entry removed as stale from 5 to 11, and the result dropped from 12. With 20 they must be the region kept up to d = 4, the job issued and dropped at the slice at 5, the entry removed as stale from 6 to 11, and the result dropped from 12 (the ``RESULT_*`` figures at the head of the testbench).
     - DR-28
   * - model_cases (case held_job_writes)
     - User 0 has 24 REs in symbol 0: CSI part 1 on REs 0 and 12, 18 candidates of entry 0 and four REs of UL-SCH. Slot A's job waits behind the held UCI stream 0. Slots B and C follow back to back 30 cycles after A's result, B's result moves 20 cycles after B's first RE, and the stream is let go 10 cycles later. C starts while A's job still reads and B has ended with its result accepted, so B's region waits behind A's job and is read next. C's result follows C's CSI part-1 words and the first word of B's job, because B's entry leaves the scheduler only when B's job is issued.
     - B's result moves exactly 20 cycles into B, and B's last RE at least 24 cycles after its first, so B's input has waited. A's, B's and C's jobs each send 18 CSI part-2 words with the end bit on the last alone. ``USER_STATUS`` and every counter.
     - DR-17
   * - model_cases (case ring_wait)
     - User 0 sends slot A with 680 candidates of entry 0 (20 PRBs over symbols 0 to 2) and then slot B with 120 (one symbol of 10 PRBs), so candidate ``i`` of B falls on word ``i`` of A's region. User 8 sends UL-SCH on three REs of every four on stream 0, which keeps the stream within the contract. In the first step A's job starts with UCI stream 0 held, B starts 40 cycles after A's result, and the stream is let go 400 cycles after B's first RE. The second step starts at ring word 120, so A wraps the ring itself. A's result moves while A fills and B follows A's last RE after three REs of user 8, so A's region is kept and B's first candidate meets A's word 0 before the job starts.
     - In the first step stream 0 must offer a word and wait in each of the last 200 cycles of the hold. In the second no CSI part-2 word of A may leave before B's first RE, and stream 0 must wait in at least one cycle between A's last RE and B's. Every job sends all its CSI part-2 words with the end bit on the last alone. ``USER_STATUS`` and the counters.
     - DR-17, DR-24
   * - model_cases (case next_slot_merge)
     - User 12 (local user 1 of slice 4) sends slot A with 680 candidates of entry 0 and then slot B with 120, shaped as in ring_wait, with user 4's UL-SCH on three REs of every four on stream 0. A's result moves while A fills, and B's first RE follows A's last RE after three REs of user 4, so B's candidate 0 falls on word 0 of A's region before A's first pass has sent a word.
     - At B's first RE at least ``REGION_CANDIDATES`` - 40 of A's CSI part-2 words must still be due, and stream 0 may wait at most 25 cycles in a row until B's last RE, the figure of ``W`` for a kept region with no other job (7 cycles with seed 1). Both jobs send all their CSI part-2 words with the end bit on the last alone. ``USER_STATUS`` and the counters.
     - DR-15, DR-24
   * - model_cases (case busy_readout_keep)
     - Users 0 and 8 share stream 0 (slice 0), one RE a cycle, with no other traffic. User 8 has 30 PRBs over symbols 0 and 1, four CSI part-1 REs and rank entries 0 and 1 of 680 and 8 REs, so its job of entry 1 reads 8 CSI part-2 words and 672 held UL-SCH words. User 0 has 12 PRBs over symbols 0 and 1, four CSI part-1 REs and 20 candidates of entry 0. User 8's result (entry 1, slack 1000) moves after its slot, and user 0's slot follows once the job's first words have left. User 0's result (slack 1000) moves once its CSI part-1 words have left, its last RE 20 cycles later, and its next slot in the cycle after. Two rounds.
     - At the next slot's first RE at least 100 of user 8's held words must still be due, so user 8's job holds the readout (657 with seed 1). User 0's region is kept, and its job, after user 8's, sends 20 CSI part-2 words with the end bit on the last alone. ``DISCARDED_REGIONS`` of slice 0 and ``JOBS_STALE`` read 0, and the next slot's own job is whole.
     - DR-24, DR-30
   * - model_cases (case sustained_jobs)
     - User 0 alone on stream 0 sends 24 slots back to back, one RE a cycle. Each slot has 30 PRBs over symbols 0 and 1 with no DMRS and no HARQ-ACK: four CSI part-1 REs, 340 candidates of rank entry 0 and 16 UL-SCH REs in symbol 0, and 360 UL-SCH REs in symbol 1. Rank entry 1 takes 8 of the candidates. Each result (entry 1, slack 3000) moves once its slot's CSI part-1 words have left. A job's 332 held UL-SCH words leave only in the data output's free cycles, 344 a slot and all in symbol 0. The region ends with symbol 1's first RE, so each job starts while direct UL-SCH fills the data output.
     - Stream 0 never waits from the first RE to the last. As each slot from the third starts, at least 320 held UL-SCH words must still be due (332 with seed 1), so each job has only the next slot's free cycles for its words. Every one of the 24 jobs sends its 8 CSI part-2 words with one end bit, and every word and counter matches the model.
     - DR-15, DR-44
   * - model_cases (case late_candidates)
     - Users 0, 8 and 16 (the three local users of slice 0) in turn send 96 REs over symbols 0 to 3, CSI part 1 on REs 0, 6, 12 and 18 of symbol 0 and 72 candidates of entry 0 up to REs 0, 6, 12 and 18 of symbol 3, the last and an odd symbol. Each result moves once the slot's CSI part-1 words have left.
     - Each job sends its 72 CSI part-2 words with the end bit on the last alone, so no region ended before its last candidate. ``USER_STATUS`` and the counters.
     - DR-44
   * - model_cases (cases kept_next_result_12 to kept_next_result_18)
     - User 0 has 96 REs over symbols 0 to 3, CSI part 1 on RE 0 and 75 candidates of entry 0 on the other REs of symbols 0 to 2 and on REs 0, 6, 12 and 18 of symbol 3, so that each region ends with its slot's last RE. Slot A's result moves once its CSI part-1 word has left, and A's last RE follows at least 20 cycles later with slot B one cycle behind it, so A's region is kept. B's result moves 12 to 18 cycles after B's first RE, one offset a case.
     - ``SCHED_STATUS`` reads 1 with B's entry, in a read that ends at most 95 cycles after B's first RE, before B's last RE can move. A's and B's jobs each send 75 CSI part-2 words with the end bit on the last alone, and ``PART1_DROPPED`` and ``JOBS_STALE`` stay 0 as in the model.
     - DR-24
   * - model_cases (case held_job_writes_local)
     - The steps of held_job_writes for user 8 and then for user 16, local users 1 and 2 of slice 0, each on stream 0 with UCI stream 0 held. The counters are read once, after user 16's steps.
     - As in held_job_writes, for each user.
     - DR-17
   * - model_cases (case second_pass_writes)
     - User 3 (local user 0 of slice 3) alone on stream 3 sends two slots back to back, one RE a cycle, each shaped as in ring_full_rate with ``REGION_CANDIDATES`` candidates of rank entry 0, of which rank entry 1 takes 8. Each result (entry 1, slack 3000) moves once its slot's CSI part-1 words have left. The data outputs are ready in 85% of cycles. Candidate ``i`` of the second slot lands on word ``i`` of the first slot's region while that slot's job reads it.
     - The model must issue the first slot's job while the second slot is open, with at least ``REGION_CANDIDATES`` - 40 held UL-SCH words due (672 with seed 1). Both jobs send their 8 CSI part-2 words with one end bit, and every held UL-SCH word must match the model. ``USER_STATUS`` and every counter. Stream 3's wait cycles are printed (117 with seed 1, the longest 17) and not judged.
     - DR-17

Results
-------

The figures below come from the sign-off command's bench, coverage and mutant checks in the release runs of release 1.1, S23 (slice), T36 (top), U21 (revision B's slice) and V3 (revision B's top), of a clean build at commit ``f698ccc``, whose testbench is that of commit ``617ebfe``, with seed 1 and ``+period_ns=1.176`` in Verilator 5.046. ``USERS_PER_SLICE`` is 3. Every run passed, at both levels, and the twelve runs took 50 s together in the slice's bench check (46 s at the top). Release 1.0's runs S20 and T32 used the testbench of commit ``893a996`` and gave the same bench figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``bench_llr_re_per_cycle`` (workload)
     - 8.000, the goal is 8.0
   * - ``bench_part2_latency_cycles`` (latency)
     - 14, the goal is at most 15
   * - ``bench_random_re_per_cycle`` (random_users)
     - 4.778
   * - ``bench_uci_dense_re_per_cycle`` (uci_dense)
     - 8.000
   * - ``bench_second_pass_input_wait_cycles`` (backpressure, case second_pass_delay)
     - 0, the bound is 16
   * - ``bench_second_pass_job_wait_cycles`` (the same case)
     - 2,203
   * - coverage, slice (S23)
     - 99.21% of lines and 98.90% of branches
   * - coverage, top (T36)
     - 99.28% of lines and 98.99% of branches
   * - coverage, revision B's slice (U21)
     - 99.21% of lines and 98.74% of branches
   * - mutants, slice (S23, and U21 on revision B)
     - 30 of 30 over all modules, 20 of 20 in control logic and one more proved equivalent (29 of 30 and 19 of 20 in S20)
   * - mutants, top (T36)
     - 29 of 30 over all modules, 19 of 20 in control logic and one more proved equivalent (27 of 30 and 19 of 20 in T32)
   * - mutants, revision B's top (V3)
     - 29 of 30 over all modules, 19 of 20 in control logic and one more proved equivalent (26 of 30 and 19 of 20 in V1)

The random-users rate is 4.778 REs a cycle in Verilator (the sign-off's bench). The 6.002 once quoted for the RTL before the review-row changes is the event simulator's figure for the same commit, and the current RTL gives 6.002 there too: the eight stream generators share one random generator and draw in the order in which each simulator runs their processes, so the two simulators send different users. Both RTL versions accept every RE in the same cycle on the same traffic, and over 99.6% of the held input cycles are crossbar head-of-line conflicts, which the stream contract permits (runs/random_users_trace.rst, ``make trace-random-users``). No goal applies to the rate. The slice mutants that survived S20, the region state's condition ``follower[u] && ended[u]`` and the read buffer's spare-entry condition, are caught by the testbench of commit ``2688ada``: the first leaves a free region's held count behind, and the second shows when a 256QAM and a QPSK job meet in the read buffer. The top's draw left three mutants of all and one of control logic alive with the testbench of either commit, and revision B's top one more (below).

Mutant checks of the testbench of commit ``617ebfe``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``617ebfe`` adds the last slot of the end-symbol group and the case merge_cases. Each row below is one run of ``signoff run CONFIG --only bench,mutants -j 4`` on CPUs 0 to 3 of a machine that other jobs shared. Revision B's rows were run after ``make urgent-read-designs``, on the testbench with the revision's patch. The rows marked as before were run on the testbench of commit ``2688ada``.

.. list-table::
   :header-rows: 1

   * - configuration
     - testbench
     - all modules
     - control logic
   * - ``signoff/uci_top.toml``
     - before
     - 27 of 30
     - 19 of 20, one more proved equivalent
   * - ``signoff/uci_top.toml``
     - ``617ebfe``
     - 29 of 30
     - 19 of 20, one more proved equivalent
   * - ``signoff/uci_slice.toml``
     - ``617ebfe``
     - 30 of 30
     - 20 of 20, one more proved equivalent
   * - ``signoff/uci_top_eco.toml``
     - before
     - 26 of 30
     - 19 of 20, one more proved equivalent
   * - ``signoff/uci_top_eco.toml``
     - ``617ebfe``
     - 29 of 30
     - 19 of 20, one more proved equivalent

Every run of the bench passed in each of these, and ``make urgent-bench`` passed its 13 runs of the patched testbench on revision B's RTL (the twelve of the bench and the arbiter's own testbench). The five survivors of the earlier draws fare as follows. Before the sign-off runs, each was copied by hand into a copy of the RTL, limited to the slice that the draw names (revision B's arbiter mutant to each slice in turn), where it passed every run of the old testbench and gave the result in the table with the new one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - outcome
   * - plan (``uci_symbol_plan.sv``, line 174), slice 5: bit 2 of entry 1's end symbol inverted in the compare for symbol 10
     - caught by wide_symbol. In the end-symbol group's last slot entry 1 alone reaches symbol 10 and ends in symbol 13, so the mutant drops symbol 10 from the walk, and its words leave with the symbol of the next one.
   * - store (``uci_store.sv``, line 173), slice 4: ``region_later[1]`` stuck at 0
     - caught by model_cases, case merge_cases. Without the merge the next slot's first candidate stays at the head of the write queue, and ``USER_STATUS`` of user 12 reads a held count of 40, the old region's, instead of 2.
   * - revision B's arbiter (``uci_bank_arbiter.sv``, line 73), slice 7: bit 4 of ``~first_request`` stuck at 1 in ``second_free``
     - caught by model_cases, case merge_cases. Where a reader's candidate and the writer's candidate of the same index leave the write queue together on bank 4, both retire, the writer's data is written at the reader's address, and the regions read back differ.
   * - region state (``uci_region_state.sv``, line 89), slice 6: ``head_first`` stuck at 1 as the condition of the slot update
     - survives, and changes no output (below)
   * - read select (``uci_read_select.sv``, line 65), slice 6: ``smallest != '0`` stuck at 1 in ``stepped_pass_word``
     - survives, and changes no output (below)

The sign-off's proofs of these two ended at their CPU-time limits with no answer, so they count as survivors. With the mutant, the region state copies the slot number of every entry of user ``u`` that leaves the head of the write queue, not only of a slot start. Every such entry already carries the number that the region state holds. The user tracker numbers a slot at its first word and gives that number to every word of the slot, and the classifier queues the first word as a slot start whether or not it writes. The dispatch queue and the write queue keep the order of the words, and only a slot start that leaves the head changes the held number. When a word of slot ``n`` leaves the head, the last slot start of its user to leave was that of slot ``n``, so the number is already ``n``. One reset clears the tracker, both queues and the region state.

The second mutant treats an empty set of entries at the smallest ordinal as a word to read, in the value that a step leaves in ``pass_word``. Because ``ahead`` orders the active entries by their next ordinals, that set is empty after a step only when no entry is left active, which is the step over the symbol's last candidate. In that step the walk either loads the next symbol, which writes ``pass_word`` from the loaded entries, or goes to WALK_FETCH, or ends or merges its pass and goes to WALK_START or WALK_IDLE. The walk reads only in WALK_RUN, which it enters only by a load, and ``pass_word`` is used nowhere else, so the wrong value is never read. Monitors of both arguments in copies of the RTL, run in the simulator over all twelve runs on every slice, saw 33,580 entries leave the head without a slot start, each with the held number, and 1,344,519 cycles with a different ``pass_word``, none of them in WALK_RUN.

Three copies of the readout, each with a fault of the protocol models switched on only while its case runs, fail model_cases: the split taken one word early (candidate 0 leaves twice in case 14), the word at the split stepped over (candidate 1 never leaves in case 14), and every read sealing the open CSI part-2 word without its end bit, with the merged pass no longer sealing its last CSI part-2 word as it reads it (candidate 1 leaves without its end bit in case 15). The checks that the case adds were each seen to fail once. With the UCI outputs left free, the check that the first pass still holds words fails, with the data outputs left free in case 15 the check that the UL-SCH word still waits fails, and the held-count check fails on the ``region_later`` mutant above.

The CI run of commit ``bf54866`` (the slice's mutant check on the mended RTL, one draw) caught its draws but one: ``entry[k].user == LOCAL_BITS'(u)`` stuck at 1 in the write queue's ``passed`` term, which lets a held write of one user go on another user's second pass. A write is held without a job on its user's region only while that region is complete, and every such write belongs to a next slot whose start leaves the queue first and either discards the region or keeps it. A kept region is discarded in the cycle in which another user's job starts, and a second pass runs only after its job's start-up. A held write of a complete region can therefore meet another user's second pass only while its own slot start is still ahead of it in the queue. Such a write requests no bank before that start leaves the head, and the start then discards the region, because the readout is busy. The mutant gives the write its permission in that cycle, so it writes one cycle earlier than the design, over words that are no longer held. The whole sign-off run of S29 (commit ``1ad7ff2``) drew the same survivor (now line 118) and passed its mutant check with 96.7% of all mutants and 100% of the control mutants caught. No case kills the mutant.

The argument was checked by a monitor in a copy of the write queue that is not kept in the repository. In every cycle it compares the ``passed`` term with the mutant's for every valid write, fails when the write's permission differs and no slot start of its user is ahead of it, and fails when a granted write reaches a word of its user's held region that its own second pass has not passed. It also counts how often the condition's parts occur. All twelve runs passed with it on the RTL of commit ``c49ed1e`` (seed 1, event simulator), and neither check fired. The counts below are summed over the eight slices.

.. list-table::
   :header-rows: 1

   * - run
     - cycles with a second pass
     - write-cycles waiting for the readout
     - write-cycles where only ``passed`` differs
     - writes to held words, all passed
   * - workload
     - 2,574
     - 0
     - 0
     - 0
   * - latency
     - 18
     - 0
     - 0
     - 0
   * - random_users
     - 4,595
     - 0
     - 80
     - 0
   * - wide_symbol
     - 10,376
     - 0
     - 0
     - 0
   * - harq_small
     - 1,909
     - 0
     - 0
     - 0
   * - bank_conflict
     - 9,250
     - 0
     - 0
     - 0
   * - backpressure
     - 3,770
     - 0
     - 0
     - 172
   * - uci_dense
     - 1,896
     - 0
     - 0
     - 0
   * - resets
     - 352
     - 0
     - 0
     - 0
   * - errors
     - 6,218
     - 0
     - 0
     - 0
   * - deadline_wrap
     - 14,551
     - 0
     - 84
     - 0
   * - model_cases
     - 13,677
     - 0
     - 370
     - 0

Where only ``passed`` differs, the write is not held and its permission is the same. No write waited for the readout in any run, so the runs never reach the mutant's condition, and they confirm the argument only in that sense. The same twelve runs pass on a copy with the mutant and the monitor, with the same counts.

A probe case in a copy of the testbench reaches the condition. User 16 fills its region (680 candidates) and gets no result, user 0 fills its own and gets a result with a failed CSI part 1, and user 16's next slot starts 40 cycles after user 0's job. The monitor saw one write-cycle in which the permissions differ, user 16's candidate 0 at word 0 of its complete region behind its own slot start, with user 0's second pass at word 38. The probe passed on the design and on the mutant. With the mutant that write was never held, so its permission came a cycle early as argued, and no write reached a held word.

Both checks were seen to fail on a bad input. The write queue alone was given a write of user 0 with no slot start ahead of it, into user 0's complete region of 10 words, while user 1 was on its second pass at word 5. The difference check fired in each of the 10 cycles in which the write waited, and the write went only once the region was released. With the mutant the write was granted in the next cycle, and the held-word check fired.

The slice's mutant check in the whole sign-off run of S32 (commit ``7ee5c2d``) left two more mutants of the region state alive in slice 0, the instance that the slice's bench replaces. In the first (``uci_region_state.sv``, line 178), bit 2 of the next-slot base that the head entry leaves for local user 2 is stuck at 1. In the second (line 142), the compare ``job_user == LOCAL_BITS'(u)`` of the give-up condition is inverted only where it sets ``base``, so a kept region that another user's job gives up keeps its old base while its slot and count become the next slot's. Both change only the base from which the next slot of a kept region is read, the first only for a next slot whose base has bit 2 clear. kept_regions has another user's job give up a kept region only on slice 1 (user 1).

The case kept_given_up of model_cases kills both. Each mutant was copied by hand into a copy of the RTL, in slice 0 alone and in every slice, and the second also for each local user alone. model_cases with the new testbench failed on every copy, and passed on the unchanged RTL. With the first mutant, user 16's next slot is read from ring word 14, and its first error is ``uci stream 0 CSI part 2 user 16: got data 000000000000d254 tag 1000090, expected data 000000000000ad2e tag 1000090``, where the data is that of the fifth expected word. With the second, user 16's next slot is read from the kept slot's base (ring word 0), and the first error is the same but for ``got data 000000000000e6a9``. With the compare inverted for local user 0 or 1 alone, an error of the same form comes for user 0 or user 8 in its own step. The testbench of commit ``7ee5c2d`` passed all twelve runs on both mutants in slice 0 alone, and model_cases on the second mutant for each local user of slice 0 alone. In every slice it still passes model_cases on the first mutant, and fails kept_regions on the second, on user 1 of slice 1. All runs used seed 1 in the event simulator. The case adds 7,500 cycles to model_cases (117,510 to 125,010).

The top's mutant check in the whole sign-off run of T56 (commit ``7ee5c2d``) left three more mutants alive. Each was copied by hand into a copy of the RTL, limited by its instance path to the merge or slice that the draw names, and run in all twelve runs of the testbench of commit ``ce4504a`` (with kept_given_up and ring_wait), with seed 1 in the event simulator. All three passed every run.

In the first, ``direct_in`` of UCI merge 0's input 2 (``uci_uci_merge.sv``, line 77) is stuck at 0. The count of slice 2's direct words in the merge's stage then falls by one with each direct word granted and never rises, so slice 2 sits in the first class whenever that count is not a multiple of 4, and can miss it while a direct word waits there. The merge's classes were checked only in the bursts of deadline_wrap, all on stream 1. The two rounds on stream 0 in deadline_wrap now kill the mutant. With it, round 0 fails with ``merge share on stream 0, round 0: 1 urgent words between two of slice 2 at word 4, expected 3``, and round 1 fails the same way (seen with the error print limit raised in a copy of the testbench). Because seven direct words of user 18 leave between the rounds, the count cannot be a multiple of 4 in both. A first form of the rounds, with eight CSI part-1 REs for user 18, passed on the mutant.

In the second, ``region_later[1]`` of slice 4's readout (``uci_store.sv``, line 217) is stuck at 0, so local user 1 (user 12) never merges its passes. merge_cases killed it before the ring, through the held count of the next slot's candidates at word 0. On the ring those candidates go to fresh words, and no run let a next slot of user 12 reach its own region during a first pass. The case next_slot_merge now kills it: the first error is ``next slot merge: input waited 685 cycles on user 12's job, more than 25``, because B's candidate 0 waits at word 0 until the first pass has sent all 680 words. The same case gives a wait of 7 cycles on the unchanged RTL. Its check of the first pass left was seen to fail once, in a copy of the testbench that lets A's job end before B starts.

The third (``uci_region_state.sv``, line 180, slice 5) holds ``head_first`` at 1 where the condition of the reading state sets ``follower``, so every entry of user ``u`` that leaves the head of the write queue while ``u``'s region is being read records a next slot. It changes no output. While a job reads ``u``'s region with no next slot recorded, every slot of ``u`` whose start has left the head has ended. The region entered the reading state from complete, and complete with no next slot recorded means that the region's own slot, or the next slot that took its place, has ended. A slot start of ``u`` that leaves while the region is complete either discards it or keeps it with the next slot recorded, and a job on a kept region keeps that record. Under the job the record is cleared only by a bad end of the next slot, which is that slot's last entry. Every slot begins with a slot start, because the classifier queues the first word of every configured slot as one, and the words of a slot that is not configured never enter the queue. The next entry of ``u`` to leave is therefore a slot start, for which the design sets ``follower`` as the mutant does. One reset clears the queues and the region state together.

A monitor in a copy of the region state checks this in every slice. It fails when an entry of user ``u`` that is not a slot start leaves the head in a cycle in which ``u``'s region is reading with no next slot, after the updates of that cycle's job start, job end and kept region. All twelve runs passed with it on the unchanged RTL and the testbench of commit ``4ba43af``, and it never fired. Summed over the eight slices, 42,744 entries left the head, 2,393 of them were entries of a job's own user under the job that were not slot starts, and 62 were slot starts under the job (slice 5 alone: 4,554, 270 and 12). With ``head_first`` cleared in slice 5 for slot starts that leave under their own user's job, the monitor fired 191 times in model_cases, and the run failed (``next slot during readout: words still expected after 6000 cycles``). The mutant copy also passed all twelve runs of the new testbench.

Together the two new parts add 10,825 simulated cycles: 8,750 to model_cases (138,760 to 147,510) and 2,075 to deadline_wrap (28,292 to 30,367). All twelve runs pass on the unchanged RTL, and model_cases and deadline_wrap pass on revision B's RTL and testbench, made with both patches. All these runs used seed 1 in the event simulator.

Kept and waiting regions
~~~~~~~~~~~~~~~~~~~~~~~~

The specification of commit ``50736e3`` keeps a claimed complete region when its user's next slot reaches the store while another user's job holds the readout, and no longer gives it up when another user's job starts. An ended next slot whose result was accepted before a further slot was classified now waits behind its own user's job and is read next, and the read buffer has four entries. The model follows the first two rules. A kept region stays kept whatever job holds the readout, and a further slot start under the user's own job puts a claimed ended next slot behind the job. A held word of the user's own next job now frees the readout as another user's word does, and each held word is counted against the user's oldest job that still owes words of its kind.

Four cases asked for the earlier rules and now ask for the new ones: kept_regions, kept_given_up, slot_overlap and held_job_writes (rows above). In held_job_writes C's result now follows the first word of B's job, because B's entry stays in the scheduler until that job is issued and a result for C before it counts as a duplicate. The holders of deadline_wrap had 8 candidates, which the read buffer of four entries and the output stages take whole behind the held data output. Their second passes then ended, and slice 1 issued its jobs in the order 17 9 1 and slice 2 in the order 18 2 10, with the testbench of ``50736e3`` too. With 20 candidates the holders keep the readouts busy and the order is right on both RTLs.

The new cases, with seed 1 in the event simulator, the testbench of commit ``392f2b6``, and the RTL of commit ``50736e3`` before the change and of commit ``696267c`` after it:

.. list-table::
   :header-rows: 1

   * - case (run)
     - cycles
     - before
     - after
   * - busy_readout_keep (model_cases)
     - 10,000
     - fails, user 0's region discarded in round 0
     - passes, 657 of user 8's held words due at the next slot
   * - job_outlasts_slot (model_cases, four slots; now sustained_jobs)
     - 7,500
     - fails, 3 of 4 jobs
     - passes, no input wait, at least 19 held words due
   * - ring_full_rate (uci_dense)
     - 11,250
     - 0.829 REs a cycle (5,760 REs in 6,950 cycles, 1,190 wait cycles, the longest 18)
     - 0.979 REs a cycle (5,760 REs in 5,886 cycles, 126 wait cycles, the longest 18)

Before the change busy_readout_keep fails with ``kept region behind another user's job, round 0: words still expected after 3000 cycles: user 0: direct data 0, direct uci 0, held data 0, csi2 20;``, and ``DISCARDED_REGIONS`` of slice 0 and ``JOBS_STALE`` read 1. job_outlasts_slot fails first with ``uci stream 0 CSI part 2 user 0: got data 000000000000ac0a tag 2000080, expected data 00000000000058f6 tag 1000080``, a word of slot 2 where slot 1's was due, and ``JOBS_STALE`` and ``DISCARDED_REGIONS`` read 1. Both lines come from runs of the case alone, because model_cases prints only its first 30 errors. Each check that the two cases add was seen to fail once on a bad input in a copy of the testbench: the check of user 8's words due with user 0's slot sent only after user 8's job had ended, the input-wait check of job_outlasts_slot with 680 candidates a slot, and its check of words due with 40.

All twelve runs pass on the RTL of ``696267c`` (637,687 cycles together). model_cases grows from 147,510 to 165,010 cycles, uci_dense from 53,930 to 65,180 and deadline_wrap from 30,367 to 30,461, against the testbench of ``50736e3`` on its own RTL. On the RTL of ``50736e3`` the new testbench fails model_cases (in slot_overlap, kept_regions, kept_given_up, held_job_writes, busy_readout_keep and job_outlasts_slot) and passes the other eleven runs. The sign-off's record check will list ``bench_ring_full_re_per_cycle`` as a figure not yet recorded. On the merged RTL ``make urgent-bench`` passes its 13 runs, and ``make urgent-mutants`` kills all six mutants, urgent_ignored, urgent_dropped and grant_inverted also in bank_conflict.

Region end before the UL-SCH symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit ``4d3a424`` a copy of the testbench that ran job_outlasts_slot (now sustained_jobs) with 32 slots lost the 19th slot's job, although every word and counter matched the model. A trace of slice 0's data output and readout in the event simulator, made with a probe that is not kept, counted 344 free data cycles in each slot, of which about 316 carried a held word. Of the other 28 cycles, about 7 lay between one job's end and the next job's start at the slice (``job_done``, the status, the select and the job bus), about 10 in the next job's start (the plan of its first pass, then the merge into a second pass from word 0), about 7 in which a held CSI part-2 word took the read buffer's one output, and about 4 in read latency and bank conflicts. All of them fell in symbol 0, because a job could start only after its slot's last RE. A probe RTL that started a job in a merged pass at once when its user already had a later slot took back about 4 of them, and still lost a job, in the 25th slot. It was not kept.

The region now ends with the first RE of the slot's last data symbol, when that symbol comes after the last CSI part-2 symbol (specification, Held regions). Each job then starts while its own slot's symbol 1 fills the data output with direct UL-SCH, runs its first pass there, and meets the next slot's symbol 0 with its held words ready. The same trace on the final RTL shows 332 of the 344 free cycles carrying a held word in every slot, and a copy with 32 slots runs all 32 jobs. The model ends a region at the same RE. The first form of the change (commit ``164ddc3``) ended the region with the first RE after the last CSI part-2 symbol. A reading of it (design review, DR-45 to DR-49) showed that a job could then hold the readout through the rest of a long slot, so the end moved to the last symbol, and that the window of result_delays had no case for a region that ends before the slot's last RE.

Four cases were built around a region that ends with the slot's last RE and would no longer meet it: result_delays and kept_next_result now place candidates up to symbol 3 (72 and 75), second_pass_delay uses symbols 0, 1 and 3 in place of 0 to 13, and the errors run sends its back-to-back duplicate 20 REs into symbol 0, while the region still fills. With these, the windows of result_delays with 72 candidates and the figures of second_pass_delay are unchanged (kept up to d = 4, stale from 5 to 11, dropped from 12, an input wait of 0 and a job wait of 2,202 cycles) on the RTL of ``4d3a424`` and on the final RTL. result_delays also runs its rounds with the earlier 20 candidates, whose region ends with symbol 3's first RE, and the errors run sends the duplicate once more after the job. On the RTL of ``4d3a424`` the final testbench passes errors and fails model_cases in sustained_jobs and in the rounds of 20 candidates, where d = 5 gives a stale entry in place of a dropped job. bank_conflict and backpressure draw their users and ready cycles from one random generator, so the earlier jobs change their sequence, and they run 25,035 and 27,637 cycles against 43,955 and 46,906. model_cases grows from 177,450 to 207,450 cycles and errors from 43,020 to 43,063. The other seven runs take the same cycles as before.

.. list-table::
   :header-rows: 1

   * - case (run)
     - input cycles
     - RTL of ``4d3a424``
     - final RTL
   * - sustained_jobs (model_cases)
     - 17,280
     - fails, 23 jobs for 24 slots, at least 19 held words due as a slot starts
     - passes, 24 jobs, at least 332 held words due as a slot starts, no input wait
   * - result_delays with 20 candidates (model_cases)
     - 15 rounds
     - fails, stale from d = 5, no dropped job
     - passes, job dropped at d = 5, stale from 6 to 11

T60's mutant check left one survivor in the new logic: rank 0's end symbol bit 0 stuck at 0 in the user tracker's search for the last CSI part-2 symbol (slice 0, local user 1), which matters only where the candidates reach an odd last symbol. late_candidates was added for it after the whole runs (commit ``8d9fc8f``). It fails on a copy of the RTL with that bit held at 0 in every tracker (70 of 72 CSI part-2 words, the region ended with symbol 3's first RE) and passes on the RTL. model_cases then takes 213,700 cycles.

These are runs of seed 1 in the event simulator. On the new RTL all twelve runs pass, ``make urgent-bench`` passes its 13 runs on revision B's patched RTL and testbench, and ``make urgent-mutants`` kills all six mutants.

Survivors in the region state and the write queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's mutant check (``signoff run signoff/uci_slice.toml --only mutants``) on the testbench of commit ``13aa270`` left four survivors in slice 0, the instance that the slice's bench replaces. The draw names the region state's mutants by the signal they feed, not by the local user. The local user of each was found by tracing the mutated cell in the check's netlist back to the compare of ``job_user`` or ``head_user`` that selects its branch. Each mutant was then copied by hand into a copy of the RTL, switched on in slice 0 alone by a parameter of the copied slice, store and region state, and every copy passed model_cases of the old testbench. All runs in this section used seed 1 in the event simulator.

The first (``uci_region_state.sv``, line 213, local user 2) inverts bit 0 of ``head_slot`` where a slot start that reaches the head under its own user's job, with no region waiting, becomes the next slot. That slot then holds the wrong slot number, and no job can start on it. The case held_job_writes_local kills it. It repeats the steps of held_job_writes for user 8 and then for user 16. In user 16's steps slot B starts under A's job, and the first error is ``two slots behind a job held by its UCI stream, user 16: B's job sent no word within 2000 cycles of B's end``. B's and C's 18 CSI part-2 words never leave, and ``PART1_DROPPED`` reads 2. The old testbench ran held_job_writes for user 0 alone, and its next slot during the readout in the first case of model_cases is on slice 5.

The second (line 206, local user 1) inverts bit 0 of ``state_after`` in the further slot's compare with READING, only where that condition sets ``base``. A reading region then fails the compare, so a further slot start under its own user's job writes its ring position into the base of the region that waits behind the job. held_job_writes_local kills it in user 8's steps, where B waits behind A's job when C starts. B's job reads C's words, and all 18 of its CSI part-2 words are wrong, the first with ``uci stream 0 CSI part 2 user 8: got data 000000000000ff79 tag 1000088, expected data 00000000000005e1 tag 1000088 (the data of candidate 0 of the user's next slot)``.

The third (line 160, local user 1) inverts the compare ``job_user == LOCAL_BITS'(u)`` in the condition that gives up a kept region, in the update for a cycle in which no entry leaves the head of the write queue. No case kills it. It differs from the design only in a cycle in which a job starts while user 8's region is kept and its claim is gone or a slot start of user 8 waits in the queue. The design gives the region up in the first cycle in which that holds, unless user 8's own job starts then, so the job must start in exactly that cycle. With another user's job, the mutant gives the region up one cycle later with the same slot, count, base and discard, and only the status to the scheduler, the write queue's permissions and the discard pulse are a cycle late. That holds because a queued slot start cannot leave in between. Whether a fallen claim can return in the next cycle, which would keep the region, was not checked. With user 8's own job, the mutant discards the next slot as the job starts, where the design keeps it behind the job. ``follower_claimed`` stays 0 while a slot start of the user is queued, so that start later discards the next slot in the design too, with the same count, and until then only the cycle of the ``DISCARDED_REGIONS`` increment differs. The outcomes differ only if user 8's job ends before the start leaves the head. The design then completes the next slot's region, which the start keeps if it is claimed, and the mutant holds no region, so a claimed next slot would lose its job. A case would need a slot start queued in exactly the cycle of a job start, which the pins do not show, and for a lost job a head of the queue blocked for the whole job. A monitor of every slice's region state, in a copy of the testbench that is not kept, counted over the twelve runs of the new testbench on the unchanged RTL the cycles in which a kept region is given up (2, both on local user 0 of slice 1 in model_cases) and those in which the condition meets a job start (none).

The fourth (``uci_write_queue.sv``, line 217) holds bit 1 of ``count`` at 0 in ``count == 3'(k + p)``. The drawn cell is a compare with 4, that of the update for two retired entries (k = 2 with p = 2). It changes no output under any input. ``count`` is the sum of the four ``valid`` bits, so it lies between 0 and 4, and with bit 1 at 0 the compare is true for 4 and 6 alone. This needs no argument about reachable states. The argument above for ``entry[k].user`` in the ``passed`` term (line 118) concerns another term and does not cover this one. A copy with the fault in both compares with 4 (k + p = 4) passed model_cases with the old and the new testbench. A first copy, with bit 1 cleared in the compares with every constant, failed model_cases.

held_job_writes_local adds 6,216 cycles to model_cases (165,010 to 171,226), and the twelve runs take 643,903 cycles together, against 637,687. All twelve pass on the unchanged RTL. The logs of the other eleven runs are unchanged, and so is that of model_cases up to the new case. The copies with the third and the fourth mutant pass all twelve runs of the new testbench. model_cases and bank_conflict pass on revision B's RTL and testbench, made with both patches, and the bench patch still applies, with offsets of 10 and 11 lines.

``signoff run signoff/uci_slice.toml --only bench,mutants -j 3`` on commit ``6af98db``, pinned to three CPUs of a machine with a load average near 9, passed both checks. The bench's twelve runs took 101 s together, and the check noted that this is above its 40 s. The mutant check caught 28 of 30 mutants over all modules (93.3%, one more proved equivalent) and all 20 in control logic (one more proved equivalent), with the survivors on lines 160 and 217 above. model_cases caught the mutants of lines 213 and 206. The run of line 213 gave the hand copy's first error. That of line 206 first gave ``two slots behind a job held by its UCI stream, user 8: B's job sent no word within 2000 cycles of B's end``, and then C's words with C's slot number where B's were due, so in the check's netlist the inverted compare decides the whole further-slot branch for user 8, where the hand copy changes only ``base``.

Survivors of the top's mutant check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's mutant check (``signoff run signoff/uci_top.toml``, check ``mutants``) draws its mutants over the whole top RTL, slices included, and names the slice instance of each. On the testbench of commit ``13aa270`` it left the four survivors below. Each was copied by hand into a copy of the RTL, in which the mutated module compares its own instance path with the named slice and applies the fault there alone. Every copy passed all twelve runs of the testbench of commit ``f2022fc``, which holds held_job_writes_local. All runs in this section used seed 1 in the event simulator.

.. list-table::
   :header-rows: 1
   :widths: 8 44 8 40

   * - draw
     - fault
     - slice
     - outcome
   * - 9
     - ``uci_region_state.sv``, line 161: the condition that gives up a kept region is 0 where it clears ``ended``
     - 1
     - changes no output (argued below)
   * - 100
     - ``uci_read_buffer.sv``, line 115: the compare ``csi2[f] == csi2[e]`` is 0, so only an eligible older word holds a word back
     - 0
     - changes no output (argued below)
   * - 103
     - ``uci_read_select.sv``, line 65: ``smallest != '0`` is 1 in ``stepped_pass_word``
     - 6
     - changes no output (argued below)
   * - 109
     - ``uci_write_queue.sv``, line 165: ``in_read && (read_offset < read_count)`` is 0 in ``may_go``
     - 3
     - killed by second_pass_writes, except in the form for entry 3 alone

With draw 109 a write never waits for a region that its own user's job is reading, only for complete regions and those waiting behind a job. Before, only slice 0 (ring_wait, ring_full_rate) and slice 4 (next_slot_merge) had a next slot reach a reading region's words. The case second_pass_writes, added to model_cases, sends two slots of user 3 that each fill the ring, so the second slot's candidates land on the words that the first slot's job has still to read. On the copy with the fault in every entry's term the case fails with 679 errors, the first ``data stream 3 held user 3: got data 000000000000f139 tag 0400403, expected data 000000000000c396 tag 0400403 (the data of candidate 1 of the user's next slot)``. The first job's held UL-SCH words then carry the second slot's candidates. The draw's report names ``may_go`` but not the entry whose copy of the term holds the mutated cell, so copies with the fault in one entry alone were also run. Entry 0 gives the same first error. Entries 1 and 2 fail with 477 and 51 errors. A first form of the case, with the data outputs always ready, failed on the copies for every entry and for entry 0 and passed on those for entries 1, 2 and 3, so the outputs are now ready in 85% of cycles. The copy for entry 3 passes the final case, and also passes it with the outputs ready in 40%, 60%, 75%, 90%, 95% or 97% of cycles. Entry 3's term decides only the second write request formed in a cycle in which two entries retire. It differs from the design only when the second pass has passed entry 2's word but not entry 3's, and the write then reaches the bank before the pass reads that word. No case was written for it, and that form is left alive. The case's check of the held words due was seen to fail on a copy of the testbench that sends one slot. An earlier check that stream 3 waits at all was dropped, because with the outputs ready in 85% of cycles a single slot also makes the stream wait (2 cycles).

Draw 9 leaves ``ended`` set where a kept region is given up, while ``follower`` is cleared in the same update. Every read of ``ended`` is made while ``follower`` is 1: the test of a kept region, the job end's test of an ended next slot, the compare for a further slot and the discard of an ended next slot behind a complete region. ``follower`` is set only by a slot start under the user's job (line 222) or behind a claimed complete region (line 236), and both clear ``ended`` in the same update. Neither register is an output. The copy therefore differs from the design only in ``ended`` while ``follower`` is 0, where nothing reads it, and the difference is gone once ``follower`` is set again. A monitor in the copy's region state, over the twelve runs of the final testbench, counted 2 give-ups (slice 1, model_cases), neither with ``ended`` set, and never saw ``follower`` rise while ``ended`` was set.

Draw 100 lets a sealed and filled word pass an older word of its own kind that is not yet sealed or filled. That state does not arise. The readout keeps one open word of each kind and seals it in the cycle in which the walk stands on the next word of that kind, which is the cycle of that word's request, or at the end of the pass. The read of a job's first word is made before the walk runs, after the previous pass end has sealed every word. A word is filled in the cycle after its grant. An older word of the same kind is therefore sealed and filled, and so eligible, from the first cycle in which the younger word holds an entry, and the compare never decides ``pick``. A monitor in every slice's read buffer of the copy, over the twelve runs of the final testbench, never saw a used entry behind an older entry of its own kind that was not eligible. It did see an eligible entry behind an older one of the other kind that was not eligible (4,341 cycles, 3,942 of them in slice 0), the case that the compare keeps apart.

Draw 103 sets ``stepped_pass_word`` in the second pass after a step that leaves no candidate. In the first pass it reads ``smallest[rank]``, which is then 0 as in the design. ``stepped_lowest`` is 0 only when every active entry was at its last ordinal of the symbol (``symbol_done``), because the ordering by ``stepped_ahead`` always leaves an active entry lowest. Such a step therefore ends the pass, loads the next symbol, with ``pass_word`` taken from ``loaded_pass_word``, which the fault does not touch, or sends the walk to WALK_FETCH. ``pass_word`` is read only in ``on_word`` while the walk is in WALK_RUN, and the walk enters WALK_RUN only through a load, which writes ``pass_word`` again. Monitors in the copy counted 75 steps in slice 6 over the twelve runs of the final testbench in which the fault stores a different value, and never saw the walk in WALK_RUN with ``pass_word`` set and no candidate, in any slice.

second_pass_writes adds 6,224 cycles to model_cases (171,226 to 177,450), and the twelve runs take 650,127 cycles together, against 643,903. All twelve pass on the unchanged RTL. The logs of the other eleven runs are unchanged, and so is that of model_cases up to the new case. The copies of draws 9, 100 and 103, with their monitors, pass all twelve runs of the final testbench. model_cases and bank_conflict pass on revision B's RTL and testbench, made with both patches, and the bench patch still applies, with offsets of 68 and 70 lines. ``back_to_back_slots`` and ``check_entry1_jobs`` now take the user, and ring_full_rate and job_outlasts_slot still call them for user 0.

``signoff run signoff/uci_slice.toml --only bench -j 3`` on the testbench of commit ``7e01ebe``, pinned to three CPUs of a machine with a load average near 12, passed 15 of 15 items. The twelve runs took 106 s together, and the check noted that this is above its 40 s. In Verilator second_pass_writes printed the same lines as in the event simulator. The top's mutant check was not run again.

Known misses
~~~~~~~~~~~~

The random-users run fails with other seeds, because the reference model fixes orders that the specification leaves free (runs/random_users_seed7.rst). The model now frees a slice's readout when its job's last word leaves, or earlier when a held word of the slice's next job leaves first, as the slice does with ``job_done`` (specification, Second pass and the input), and keeps claimed regions. With it, seed 7 passes in Verilator (checked before the write queue's split of a slot start that also writes, not after), and 12 of seeds 1 to 300 failed in the event simulator on the RTL of commit ``50736e3``, against 17 before: seeds 15, 22, 60, 98, 109, 113, 138, 186, 191, 194, 234 and 292. On the RTL of commit ``696267c``, with the read buffer of four entries, and the testbench of commit ``392f2b6`` 16 fail: those twelve, seven of them one cycle earlier, seed 194 two cycles earlier and seed 234 with another first error, and seeds 51, 167, 180 and 290. Seeds 167, 180 and 290 fail there with the testbench of ``50736e3`` too. Seed 51 fails with the new model on either RTL and passed with the old one. Every first error is a held word that the model does not expect, and none of the four new seeds was traced. The remaining misses come from the model's time base, which starts two cycles before the block's reset path ends, and from the model issuing a job in the cycle its result arrives, without the scheduler's input register, table write and two select stages. ``make random-users-misses-sim`` keeps each as a listed miss that must fail as recorded, and ``make random-users-seed7`` must now pass. With the region that ends in the slot's last symbol (RTL of commit ``fbfa9c7``) seeds 1 to 300 were run again in the event simulator: the same 16 seeds fail with the same first errors, and the other 284 pass.

A write queue whose writes never wait for the readout (``may_go`` without its ``held`` term), made in a copy of the RTL, passed all twelve runs of the testbench of commit ``474ce9e`` with seed 1 in the event simulator, because no run made a write wait for a held word (table above). In second_pass_delay the merged walk is already past each word that the next slot reaches. The case ring_wait of model_cases now fails on that copy and passes on the unchanged RTL. In its first step 101 of B's candidates move during the hold, against 30 with the design, the input never waits, and A's job sends B's data from its word 12 on. The first error is ``uci stream 0 CSI part 2 user 0: got data 000000000000ad22 tag 000c080, expected data 000000000000147f tag 000c080``. A copy of the testbench that prints every error shows the second step failing too: A's job sends B's first six candidates as its words 0 to 5, and the input never waits.

A counter in a copy of the write queue, run over model_cases on the unchanged RTL, saw a write wait at the head of the queue in 341 cycles, all of them in ring_wait. The first step gave 325 cycles in 10 waits, the first at ring word 0 under A's job, and stream 0 waited in all 200 cycles of the window. The second gave one wait of 16 cycles at ring word 120, with the region complete and no job reading it, and stream 0 waited 7 cycles between A's last RE and B's. The other cases of model_cases make no write wait. No case makes a write wait on a kept region that another user's job gives up, on a region followed by a discarded slot, or while other slices' jobs are issued first, and the other runs make none (table above). The case adds 13,750 cycles to model_cases (125,010 to 138,760). model_cases with the case also passes on revision B's RTL and testbench, made with both patches. All these runs used seed 1 in the event simulator.

The testbench's twelve runs took 34.6 s together in S20, but 53 to 59 s in runs made while the machine was busier (S19), above the 40 s that keeps the sign-off's gate-level and mutant checks short. The sign-off notes it then and passes. The cases of commit ``617ebfe`` add 6.7% to the simulated cycles of the twelve runs (424,821 to 453,401, all in wide_symbol and model_cases). Both Verilator builds of the top's bench check, run side by side on two pinned CPUs of a busy machine, took 9% to 10% more CPU time with the new testbench (42.4 s to 46.2 s, and 50.8 s to 55.8 s with the CPUs swapped), which puts the twelve runs near 38 s on the machine of S20. The bench checks of the runs above measured 58 s (top), 51 s (slice) and 44 s (revision B's top, whose bench also holds the case urgent_read) at load averages of 7 to 20.

``make urgent-mutants`` on the new testbench kills all six of the late change's hand mutants, but four of them only by the arbiter's own testbench: the refusal counter stuck, the bound at four, the urgent bit ignored and the second write passing a refused first. The readout never lets the refusal counter pass 1. With the urgent bit ignored every read takes its bank from a write, and the bench's urgent-read case only asks that writes slow a plain job at all, which the oldest write's fourth try still does (351 cycles against 339 alone). That mutant also passes every run of the testbench of commit ``2688ada`` in the simulator, as the other three do, so the earlier count of three was one short. The merge point of cases 14 and 15 follows from two fixed timings of the stimulus, the next slot two cycles behind the result and the writer's two candidates right behind its slot start, which were found by watching the readout in a copy of the testbench. It is not checked at the ports. A change of the block's latency from a result to its job, or from the pins to the store, would move the merge or have the job refused. A refused job fails the run, because its words never leave, but a merge at another word does not. The last slot of the end-symbol group gives one entry of each slice (entry ``s`` mod 4) the late symbols alone, so the end-symbol compares of the other three entries of a slice at symbols 9 to 13 are not tested by it.

Two probes of the UCI merge's first class were run on copies of the RTL. A merge that ignores ``uci_priority`` passed all twelve runs until the third burst of deadline_wrap was added, and now fails it ("2 urgent words in a row at word 4 while slice 6 waited"). A UCI FIFO whose ``uci_priority`` reports its direct words but not a write that waits for the readout at the head of the write queue still passes all twelve runs. No case holds a write behind its own user's job while that job's held words meet another slice's urgent words, so a waiting write as a reason for the first class is untested.

The mutant of ``direct_in`` that the stream 0 rounds kill, moved to UCI merge 1's input 2 (slice 6) in a copy of the RTL, passes all twelve runs of the testbench of commit ``4ba43af`` with seed 1 in the event simulator. In deadline_wrap slice 6's users send 8 and 16 CSI part-1 words a slot, both multiples of 4, so the wrong count is 0 in each of its bursts. The other inputs of either merge were not tried with this mutant.

The three bursts of deadline_wrap add 2,551 cycles to the run (25,741 to 28,292). The twelve runs took 34.5 s together before the change and 21.7 s after it, in the event simulator with four threads on a machine that other jobs shared, so their time follows the machine's load more than these cases.

The protocol models' testbench cases for the ring (protocol models document, Testbench cases) are not all in model_cases. Cases 2, 3, 6, 7, 10 and 11 run in their earlier form, on regions that do not fill the ring, so their next slots no longer wait for the readout, and cases 16 to 20 are not run. The ring's wrap, and a next slot that reaches a held region's words, are met in the second_pass_delay case of backpressure, whose regions fill the ring, and in ring_wait. No run has counted how often other runs wrap.

Not checked
~~~~~~~~~~~

* The time base itself never wraps in a run, because a wrap takes 4.2 million cycles. Only the deadline values wrap.
* The UCI merge's share is checked between two slices of one stream at a time, on stream 0 only against held words that no input waits on. Rotation among three or four slices of one class, rotation among several slices of the second class, the one-cycle lag of ``uci_priority``, and slice 6's words after its last direct word in the third burst of deadline_wrap, where its held words fall back to the second class, are not checked. Neither is the order in which banks are granted, which no port shows.
* A result that meets a change of region status in flight (the status lags the slice by a few cycles) is avoided by timing in the other runs. result_delays and kept_next_result_12 to kept_next_result_18 send such results on purpose, for one user with no other traffic. The bounds that result_delays asserts are those that the interface document states (Requests that meet).
* The bounds of result_delays hold for a next slot one cycle behind the last RE and an idle block. A job issued to another slice first, another gap before the next slot or a busy readout would move them, and no case measures that. The model has no claim in flight and does not predict a round's outcome, which the case takes from the pins and judges only by the three bounds.
* In held_job_writes B's input waits, but not in the write queue: a count of write waits in a copy of the write queue saw none in this case, because on the ring B's 18 candidates never reach A's words. Which stage holds B's input was not traced.
* held_job_writes does not check at the ports that C starts while A's job still reads. If a change of timing let A's job end first, B's job would run without waiting behind it, and the case would pass as three ordinary slots.
* kept_next_result_12 to kept_next_result_18 send B's result only 12 to 18 cycles into B. Where these offsets fall against the issue of A's job is not checked, and neither is the keeping of A's region, which no port shows apart from A's job running after B has started.
* In kept_given_up no port shows whether the kept region's next slot reached the store before or after the other user's job took the readout. The case keeps the offset ``KEPT_START`` that was found on slice 1 for the earlier rule, under which that order decided the outcome. Under the current rule both orders keep the region.
* No case lets a next slot's write reach the words of a region kept behind another user's job, which must then wait for both jobs, or a further slot's write reach the words of a region that waits behind its own user's job.
* The model follows the discard of a region that waits behind its own user's job, when the claim falls or another slot of the user is classified first, and a bad end of the further slot behind it, but no case makes either happen.
* No case measures how long another user's job waits behind a job that its own slot's last symbol stalls (DR-46).
* sustained_jobs runs 24 slots of one shape, whose region ends a whole symbol before the slot's last RE. A user whose candidates reach its slot's last symbol and whose held UL-SCH still takes nearly every free data cycle would start each job only after its slot's last RE, as before, and no case runs such slots back to back. No case now lets an ended slot wait behind its own user's job apart from held_job_writes and held_job_writes_local.
* In kept_region_rate each slot holds 20 candidates, so the next slot's writes never reach a kept region's words. Only stream 0 carries traffic, so no kept job waits behind jobs of other slices.
* The bound ``W`` for a kept region is not checked at the slice's input (DR-24). ring_wait meets it once, with no other job on the block, and prints the input wait (7 cycles with seed 1), but asks only that the input waits at all. next_slot_merge asks that stream 0 waits at most 25 cycles, but the pins see the slice's stop only after its input buffer has filled, so the slice can wait longer than the pins do. No port shows that A's region is kept in that case either.
* In ring_wait no port shows that A's region is kept in the second step rather than read at once. A job that started just before B's slot start reached the store would also send no word before B's first RE. Only the counter in the copy of the write queue above showed the region complete and not read when the write began to wait.
* In urgent_merge_rate slices 1 to 3 offer only direct words, and only on UCI stream 0. Their input is judged, but the urgent job's own progress has no bound.
* No case makes two entries of a write queue retire together while the second pass stands between the words of the third and the fourth, so the fourth entry's permission for the second write request is untested (Survivors of the top's mutant check).
* No case measures a slice's input rate while its urgent job reads beside writes to other banks. The whole sign-off run of revision B's top drew, in slice 6's bank arbiter, bit 6 of ``first_request & read_bank`` inverted in ``first_meets_read``, which makes an urgent read refuse the oldest write of every bank but bank 6, up to three times in a row. Every word is still written and read in order, so only the input's rate can show it, and the mutant survived. It is left alive.
* ``scan_en`` stays 0 in the testbench. Scan shift is simulated on the netlists (Netlist checks).

Netlist checks
--------------

Short simulations of the routed netlists cover what the testbench and the sign-off command leave out. They run in the event simulator from an unknown state, with the kit's cell models and no delays, and each has a negative target that breaks a copy of the netlist and expects the check to fail.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - broken copy
   * - ``make scan-sim-slice``, ``make scan-sim-top``
     - with ``scan_en`` at 1 and both clocks in phase at 10 ns, 16,384 bits of a PRBS-31 sequence (seed 0x1ace5eed) are shifted in at ``scan_in``. The chain's length and polarity are found at ``scan_out``, the length must equal the flops counted in the netlist (8,119 in a slice and 73,971 at the top in runs S19 and T31), and every bit must come out with the polarity of that many inversions
     - one flop takes the scan input of the flop before it
   * - ``make reset-sim-slice``, ``make reset-sim-top``
     - with ``scan_en`` at 0 and every input idle, the resets are applied from an unknown state and released, and no valid, ready or acknowledge output may be unknown at any falling clock edge afterwards; the top then gets a second reset of both domains, a core reset alone and an APB reset alone
     - the flop behind ``cfg_ack`` (slice) or ``part1_ready`` (top) gets an undriven data input
   * - ``make check-latency``
     - the latency run alone, whose worst part-2 latency must be at most 15 cycles
     - a log with a latency of 16, and one with no latency line

CI runs the slice's scan and reset checks on the placed netlist and the latency check on the RTL. The simulations have no delays, so they say nothing about shift timing, and a chain without the lockup latch would pass them too. Capture and the switching of ``scan_en`` are not simulated. The reset check drives no traffic and no APB access, so the resets in mid-run meet an idle design, and data outputs (``dat_data``, ``scan_out``) are not judged.
