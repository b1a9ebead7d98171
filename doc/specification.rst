Leszno-UCI specification
========================

Leszno-UCI extracts the uplink control information (UCI) that up to 24 co-scheduled users (three a slice) carry on PUSCH over two 100 MHz carriers. Eight equalized LLR streams enter from the MIMO equalizer on the north side. Every resource element (RE) is steered to the slice that serves its user, classified and descrambled. HARQ-ACK, CSI part 1 and UL-SCH REs leave at once. CSI part-2 candidates wait in SRAM until the UCI decoders return the user's CSI part-1 result. A scheduler then issues a part-2 job in deadline order, and the slice reads the held REs back and splits them into CSI part 2 and UL-SCH. The decoder cluster on the south side takes eight data streams and two UCI streams. The chip contains two instances of the block.

The block is built in ASAP7 at 850 MHz. The top level ``uci_top`` contains eight identical hardened slices ``uci_slice``, each with eight single-port 256 x 64 SRAM banks (``fakeram_256x64``), 64 macros in all. Ports, tags, registers and the outcome of every contention are given in the interface document. This document gives the function behind them, the sizes and the margins.

Sizing
------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - rule
   * - ``USERS_PER_SLICE`` (U)
     - 3
     - 3 to 6, set at the first synthesis to bring the slice nearest 22,000 cells (31,260 cells at 3, 35,094 at 4)
   * - ``NUM_USERS``
     - 24
     - 8 x U; the scheduler has one entry a user
   * - region per user
     - 85 words a bank, 680 candidates
     - ``floor(256 / U)`` words in each of the 8 banks
   * - throughput
     - 8 REs a cycle, 6.8 G RE/s
     - one RE per stream per cycle under the stream contract
   * - input buffer
     - 8 words a slice
     - the credit loop's round trip, see Crossbar

RE placement
------------

The slice classifies each RE as TS 38.212, clause 6.2.7 places UCI on PUSCH, for one layer-independent RE grid, without frequency hopping and without PT-RS. For every data symbol of the slot the user has ``M = 12 * PRB`` REs. Data symbols are the symbols from ``first symbol`` to ``last symbol`` that are not DMRS symbols. HARQ-ACK starts at ``l1``, the first data symbol after the first DMRS symbol of the allocation (the first data symbol when there is none). CSI part 1 and CSI part 2 start at the first data symbol.

Classes are placed in this order, each on the REs that the earlier ones left:

1. HARQ-ACK of more than two bits (``Q'ACK`` REs), or for one or two bits the reserved REs (``Q'rvd``).
2. CSI part 1 (``Q'CSI1``), on the REs that are not in step 1.
3. CSI part 2 (``Q'CSI2`` of each valid rank entry), on the REs that are not CSI part 1 and, with more than two HARQ-ACK bits, not HARQ-ACK. Reserved REs are available to CSI part 2.
4. For one or two HARQ-ACK bits, HARQ-ACK (``Q'ACK``) on the reserved REs, puncturing what step 3 or UL-SCH put there.

Each class fills symbols in order. In a symbol where the class still needs ``R`` REs and ``A`` are available to it, it takes all ``A`` if ``R >= A``. Otherwise it takes the ``R`` available REs with ordinals ``0, d, 2d, ...`` where ``d = floor(A / R)``. The ordinal counts only the REs available to the class, in subcarrier order. A class therefore takes every available RE in each symbol before its end symbol and a strided subset in its end symbol, and the sizer describes it by that end symbol, the count and the stride there (the span). A class that needs more REs than the slot has fills every available RE and leaves the rest unplaced, so software must keep its sizes within the slot.

A part-2 candidate is an RE that step 3 gives to CSI part 2 for at least one valid rank entry. In the end symbol of a short entry the candidates are the union of the entries' strided positions, not a prefix.

The slice tracks each user's REs with one ordinal counter for each level above (all REs, REs left after step 1, REs available to CSI part 2, and reserved REs) and, for each span, the next ordinal that it takes. The per-RE work is therefore a few compares and increments, and no division is made at run time.

Part-2 sizes and the configuration
----------------------------------

``Q'CSI2`` of rank entry ``r`` is ``min(ceil(payload_r * scale / 4096), cap)`` with the payload size (CSI part-2 bits and CRC bits), the scale (``beta_offset * sum(M_UCI) / sum(K_r)`` of TS 38.212, clause 6.3.2.4.1, in 12 fraction bits) and the cap (``ceil(alpha * sum(M_UCI)) - Q'ACK - Q'CSI1``) that software writes. The UL-SCH ratio and the cap are precomputed by software because they need the UL-SCH code block sizes, which the slice does not see.

Each user has a next configuration, written over the configuration bus, and an active one. Every write starts the sizer, which computes ``Q'CSI2`` for the four entries, the spans of every class and the scrambler's second sequence advanced by 1600 steps, and acknowledges the write when done (at most 256 cycles, one division at a time). The slice classifies, descrambles and reads only with sized results. The next configuration's results are replaced in one cycle, the cycle in which the sizer finishes, and ``cfg_ack`` follows. A register read returns the written value at once.

At the user's slot start the next configuration's results become active. The swap never waits for the sizer. A slot that starts while the sizer works on a write for its user, or in the cycle in which the sizer finishes, takes the previous results whole, and the write takes effect at the slot after. Waiting would stop the slice's input for up to 256 cycles, because the first word of a slot is classified with the next configuration in the cycle it is taken. A write therefore applies to a slot only if its ``cfg_ack`` came before the slot's first word reached the slice. Software that changes several registers for one slot must see the last ``cfg_ack`` before that slot starts, because a slot that starts between two writes takes the results sized after the earlier one.

A held region is read with the configuration that was active for its slot. Beside the active configuration each user keeps the one that was active before its last configured slot start, so a complete region whose next slot has been classified is read with that one. A second later slot would replace it, so a region kept behind its next slot is discarded when a further slot is classified (Held regions). A slot that starts while the next configuration is not configured is not a slot of the region (its words are dropped and it has no number). It makes only the configured bit active, and the placement and ``Qm`` of the last configured slot stay active, so a region held from that slot is still read with its own configuration.

Descrambler
-----------

The Gold sequence of TS 38.211, clause 5.2.1 is kept for each user as two 31-bit registers, advanced by ``Qm`` steps each RE. The classifier runs one stage ahead of the descrambler because the placeholder bits of one- and two-bit HARQ-ACK and CSI part 1 depend on the class (interface document, LLRs).

A part-2 candidate is descrambled as ordinary bits, because the size of its CSI part 2 is not known yet. At ``Qm`` of 2, 4 and 6 the word written to the banks also carries, in LLR 7, which the RE does not use, LLR 1 descrambled with the bit of LLR 0 (``c(i-1)``) instead of its own. This is the ``y`` LLR that a one-bit CSI part 2 needs. At ``Qm`` of 1 and 8, LLR 7 of the held word is as in the direct word (0 at ``Qm`` = 1). An erasure is written as all zero.

Held regions
------------

Each local user ``u`` has ``8 * floor(256 / U)`` bank words (680 at ``U`` = 3), used as a ring. Ring word ``w`` of user ``u`` is in bank ``w mod 8`` at address ``u * floor(256 / U) + floor(w / 8)``. The write queue keeps a write position for each user, which moves on by one ring word, modulo 680, with every candidate written and is cleared only by reset. A slot's base is the position at its start, so its candidate ``i`` is held in ring word ``(base + i) mod 680``, and each slot goes on from the word after the last candidate written before it. A region is its slot's base and candidate count, and a job reads its words from the base.

A slot ends for the store with the RE that ends its region: the slot's first RE in its last data symbol when that symbol comes after the last CSI part-2 symbol of every valid rank entry (the largest end symbol among the ranks' spans), and otherwise its last RE (interface, Part-2 jobs). The user's tracker marks that RE, once a slot, and it carries the slot's end into the write queue in place of ``llr_last``. The REs behind it hold no candidate, so none of them enters the write queue. They are classified and sent as usual, and a tag out of order among them no longer makes the slot bad. The region is then complete while its slot's last symbol still arrives, so the job can start while that symbol's direct UL-SCH fills the data output, run its first pass there, and have its held words ready for the next free cycles. The last symbol is waited for, and not the first RE after the last candidate symbol, because a job whose held UL-SCH finds no free data cycle holds the slice's readout, and a slot's own direct UL-SCH would then hold it for the rest of a long slot. In the tables below a slot ends with the RE that ends its region. A region passes through these states:

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - left when
   * - empty
     - reset, or the region is discarded or read
     - the user's slot starts (filling)
   * - filling
     - the slot starts
     - the slot ends good and every candidate is written (complete), or it ends bad (discarded, empty)
   * - complete
     - as above, or the second pass ends after the next slot ended good
     - a job with its slot number starts (reading), or the next slot reaches the head of the write queue: kept when the scheduler holds an entry for the user (``job_claimed``), otherwise discarded (filling)
   * - kept
     - the next slot reaches the head while the region is complete and claimed, or the second pass ends while the region waits behind the job
     - its job starts (reading, with the next slot behind it), or the claim falls without a job, or a further slot of the user is classified (discarded; the next slot's region is filling, or complete if that slot has ended)
   * - reading
     - a job starts
     - the second pass ends: empty with no next slot, filling with the next slot open, complete with the next slot ended good, kept with a region waiting behind the job

While a region is being read, the user's next slot fills behind the readout. The kept and reading states therefore also record the next slot, and a reading region can also hold one ended slot waiting behind the job, with these transitions:

.. list-table::
   :header-rows: 1

   * - next slot
     - event
     - becomes
   * - none
     - the next slot starts
     - open
   * - open
     - the next slot ends good
     - ended
   * - open
     - the next slot ends bad
     - none, and the next slot is discarded
   * - ended, claimed before a further slot was classified (reading only)
     - a further slot starts
     - the ended slot waits behind the job, and the further slot is open
   * - ended, otherwise
     - a further slot starts
     - open, and the ended slot is discarded
   * - waiting behind the job, further slot open or ended
     - the claim falls, or another slot of the user is classified
     - the waiting slot is discarded, and the further slot is the next slot, open or ended
   * - waiting behind the job, further slot open
     - the further slot ends bad
     - the further slot is discarded

Each of these takes effect when the entry that carries it reaches the head of the write queue, and the entry leaves the queue in that cycle. Only a candidate waits for the readout. The job goes on through every transition of the table, and a discard here is counted in ``DISCARDED_REGIONS`` like any other. Because the queue keeps arrival order, every candidate of an ended slot has been written when its end leaves the queue, so that region is complete in the cycle after the second pass ends and can take its job at once.

A slot is bad when one of its words up to the end of its region had a tag out of order. A slot with no candidate is complete at its last RE, and its job only ends. The readout reads candidate ``i`` only after its write has reached the bank. A write of a later slot waits only when its ring word ``w`` holds a word of the user's held region, that is when ``d = (w - base) mod 680`` is less than the region's count. Under a job it waits at the head of the write queue until the second pass has passed word ``d``. Behind a complete or kept region it waits until a job reads the region or the region is discarded. Behind a job with a region waiting behind it, a write of the further slot waits on both. A later slot therefore reaches the held words only when the candidates written since the region's base, those of the region, of any discarded slot and of the later slot, pass 680, and then its first such write meets word 0. The writes that a next slot makes while its region is kept count for the next slot.

A region is kept so that a part-1 result accepted while its slot filled is not lost when the user's next slot follows at once. The job needs about 9 cycles from the region's completion to the slice (two status stages, the two select stages, the issue register, three job-bus stages and the job register), and more when other slices' jobs are issued first, one a cycle. ``job_claimed`` runs in the job bus's three stages and is registered at the slice, so a claim reaches the region state four cycles after the entry is written and falls only after its job has started. A result whose entry is written less than four cycles before the next slot reaches the head of the write queue can therefore still find its region discarded, and its entry is then removed as stale. A kept region waits for its job while another user's job holds the readout, and its next slot fills beside it meanwhile. Only a write that reaches the kept words waits, and then for the other job and the kept region's own.

A region waits behind a job for the same reason, when the user's further slot starts before the job ends. A job's held UL-SCH leaves only in free data cycles, so under the stream contract a job can outlast the region behind it (Second pass and the input). The waiting region is read with the previous configuration, so another slot of the user that is classified before its job starts discards it. One region can wait behind a job. The write queue keeps arrival order, so a user's written candidates always form a prefix.

The slice reports each region on ``job_held``, ``job_complete`` and ``job_slot_held``:

.. list-table::
   :header-rows: 1

   * - region
     - ``job_held``
     - ``job_complete``
     - ``job_slot_held``
   * - empty
     - 0
     - 0
     - not defined
   * - filling
     - 1
     - 0
     - its slot
   * - complete
     - 1
     - 1; from the cycle after the user's next slot is classified, 1 only while ``job_claimed`` is 1
     - its slot
   * - kept
     - 1
     - 1, or 0 from the cycle after a further slot is classified
     - its slot
   * - reading, no next slot
     - 0
     - 0
     - not defined
   * - reading, a later slot classified, open or ended
     - 1
     - 0
     - the user's latest classified slot, one more than the job's slot (modulo 4) for the next slot
   * - reading, the next slot ended and claimed before a further slot was classified, or waiting behind the job
     - 1
     - 0
     - the ended or waiting slot

While a region is read, a later slot is reported from the cycle after its first word is classified, before that word reaches the store. Its part-1 result, which can only follow that word's CSI part 1 out of the slice, is therefore accepted while the old job still runs, and its job is issued once the region is complete after the second pass. An ended next slot whose result was accepted before a further slot was classified goes on being reported, and waits behind the job when the further slot starts. Otherwise a further slot replaces the ended next slot in the status as soon as it is classified, and a part-1 result for the ended slot that arrives after that is dropped, because the further slot discards that region.

The protocol models (see Protocol models) fixed these further rules:

* A discard takes effect at the head of the write queue, in order with the writes, so no write of a discarded region reaches a bank after the discard.
* While a job reads a region and the user's next slot has started, the status reports the next slot's number, because a part-1 result for that slot must not be dropped.
* A further slot start of that user, with the next slot already ended, discards the ended slot and opens the new one. The input does not wait for the job. (The RTL now keeps an ended slot whose result was accepted before the further slot was classified, behind the job. The models do not hold this rule, see Protocol models.)
* A write that reaches word ``d`` of the region being read requests its bank only in a cycle after the second pass has passed word ``d``, by a granted read or, after a merge, by stepping over a word that the first pass read.
* A job and a slot start of one user in the same cycle: the job claims the region, and the slot start opens the next slot.
* The readout requests a bank only when its output buffer has room for every word already requested.

Write queue and bank arbiter
----------------------------

The write queue has four entries in arrival order. Each cycle the two oldest entries and the readout request their banks. The oldest write gets its bank. The second write gets its bank unless the first holds it or the oldest entry is a slot start of the same user, because the second write's permission is formed a cycle ahead and cannot yet include whether that start keeps the region. The read gets its bank if no write took it, so writes always win in this revision. The arbiter drives the bank's enable, address and write data in the request cycle. When the queue is full the slice takes no word from its input buffer and returns no credit.

Readout
-------

A job carries the local user, the rank entry, the slot number, the urgency bit and the CRC failure bit. The readout replays the placement of CSI part 2 without visiting other REs: in each symbol it keeps, for every valid entry, the next ordinal that the entry takes among the REs available to CSI part 2. The smallest of these is the next held word. The word is CSI part 2 when the job's entry takes that ordinal, and every entry whose next ordinal equals it moves on. The count available to CSI part 2 in a full symbol follows from the spans of steps 1 and 2. The first pass reads the CSI part-2 words and sends them to the UCI output. The second pass walks again and reads the rest, which go to the data output in the cycles that direct UL-SCH leaves free. A failed CSI part 1 has the second pass only, over every held word. When the user's next slot starts during the first pass, the two passes are merged (Second pass and the input). The first word's bank request is made in the cycle after the job register, which holds the copied configuration.

Read words wait in a buffer of four entries until their data has arrived and it is known whether each is the last word of its kind, which is the end bit of its tag. The oldest such word leaves first, and no word passes an older word of its own kind. A word of one kind can therefore leave while an older word of the other kind still waits for the walk to find the next word of that kind. A word holds its entry from its grant until it leaves, three cycles at the least, so the walk reads one word a cycle while one open word of the other kind waits in the fourth entry.

Second pass and the input
~~~~~~~~~~~~~~~~~~~~~~~~~

A job on a region of ``C`` candidates, ``P`` of them CSI part 2 for the job's entry, ends when its second pass steps past the last candidate. In the cycle after, the slice releases the region and sends ``job_done``. Its next job can then start while up to four of the job's words still wait in the read buffer and more in the output stages, and these leave ahead of the next job's words of their kind. Under the stream contract a slice can take a direct UL-SCH word in every cycle, for example from a user with no UCI, and then the data output has no free cycle. The delay that a second pass puts on the slice's next job therefore has no bound in cycles. The pass reads only into a free entry of the read buffer, so it ends only once ``C - P - 4`` of its words have left in free data cycles, and a busy data output can postpone them for as long as its direct UL-SCH lasts. This costs no input rate, and a complete region of another user of the slice that is claimed is kept until its job starts (Held regions).

The input waits on a held region only through a later slot of the region's own user, because the slot starts and slot ends of that slot leave the write queue at once, and only when that slot's candidates reach the ring words of the region, which needs more than 680 candidates written since the region's base (Held regions). The first candidate that does so meets word 0 and waits at the head of the write queue, under a job until the second pass has passed that word, and behind a kept region or one waiting behind a job until that region's job reads it. Four entries later the queue is full and the slice stops taking words. Every other later slot fills beside the region at the input's rate.

A first pass still running at that point would hold the input until it ended, because the second pass only starts after it. That is up to ``REGION_CANDIDATES`` words (680 at ``USERS_PER_SLICE`` = 3) when every candidate of the region is CSI part 2 for the job's entry. The UCI clause of the stream contract counts REs as they enter the slice, so it spreads those 680 REs over at least 2,720 input cycles of their own slot but does not limit how fast the first pass sends them back, and no clause keeps the user's next slot from starting meanwhile.

The readout therefore merges the passes as soon as the job's user has a later slot, which is the case from the cycle in which that slot's start enters the write queue. The merge is made while the first pass runs within a symbol, after the fix of the first word. The first pass stops after word ``s - 1``, the last word that it passed, and the second pass starts at word 0. This second pass reads every word that is not CSI part 2 for the job's entry, as usual, and also every CSI part-2 word from word ``s`` on. Each word goes to the output of its kind, and the CSI part-2 words before ``s``, which the first pass has read, are stepped over. Every word is therefore read once, and each output receives its words in candidate order. The end bit of each kind goes on the last word of that kind that the job reads. Because a write that reaches the region waits on the second pass as before, Held regions and the protocol models' rule on the next slot's writes apply unchanged.

Once running, the second pass steps at most one candidate a cycle and waits for a bank grant, room in the read buffer or the plan of the next symbol. Its held UL-SCH words leave only in free cycles of the data output, so the read buffer fills whenever direct UL-SCH takes that output. While a candidate waits at the head of the write queue no write takes a bank, the UCI FIFO takes held words up to its full 16 words (Output stages), and once the queue is full no direct word reaches either output, so with ``dat_ready`` and ``uci_ready`` at 1 and no other slice using the merge the walk then moves one candidate a cycle. Once the input runs again, the next slot's candidates arrive at up to one a cycle. Most of them are held UL-SCH, which the UCI clause of the stream contract does not count, and the walk loses a cycle whenever a write takes its bank or a held UL-SCH word finds the data output taken. The walk therefore need not gain on the candidates, and a later candidate can meet it and wait again. The first wait of the input is at most

``W = L + R - F``

where ``L`` is the time from the slot start entering the write queue to the second pass reaching word 0, taken as if the slot's first candidate already reached the region (a later first conflict finds the job further on), ``R`` is the read of that word (about 2 cycles, the grant and the registered release of the write), and ``F`` is the number of cycles in which the input still runs while the four queue entries fill. ``L`` is the merge's wait for the first pass to run, plus about 5 cycles for the second pass to restart at word 0. When the slot start arrives with the job, that wait is the job's start-up of about 14 cycles. When the slot start reaches a kept region (Held regions), the job arrives about 9 cycles later, a cycle or two later still for each job that the scheduler issues to another slice first, and then starts up. ``W`` is therefore about 20 cycles when the slot start comes with the job, about 25 when it reaches a kept region and no other job is issued first, and up to about 40 when jobs are issued to all seven other slices first. These figures follow from the stage counts and were not measured. A kept region or one waiting behind a job whose job waits for another user's job to end adds that job's remaining time, which has no bound in cycles. ``W`` bounds the first wait only. Once the walk depends on the UCI merge, because its held words fill the FIFO, it moves at the slice's share of the merge, one word in four or better while the slice is in the merge's first class (UCI merges), and the next slot's later candidates can wait on it again. Such slots are within the stream contract, and the input does not reach one RE a cycle on them. The ring_full_rate case of the uci_dense run measures one such user, alone on its stream with back-to-back slots of 720 REs that each hold 680 candidates, 8 of them CSI part 2: with seed 1, stream 0 moved 5,760 REs in 5,886 cycles (0.979 REs a cycle), and waited 126 cycles, at most 18 at a time.

The merge has a cost in part-2 latency. A CSI part-2 word read after the split can wait behind up to three held UL-SCH words of the same job, which leave only in free cycles of the data output. While the next slot is open, direct UL-SCH can therefore delay the job's remaining CSI part-2 words as it delays a second pass, without a bound in cycles, at no cost in input rate. A job whose user has no later slot keeps its first pass, so the part-1 latency and the rule that held UL-SCH never delays CSI part 2 are unchanged in that case. A job with a failed CSI part 1 or no valid entry has no first pass and is never merged.

The worst case is reached with one slice and two of its users on one stream:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice and stream
     - slice 0, stream 0
   * - user 0
     - ``Qm`` 2, 20 PRBs, symbols 0 to 13, DMRS in symbol 2, no HARQ-ACK, ``Q'CSI1`` = 12, one valid rank entry (entry 0) with payload 680, scale 4096 and cap 680, so ``Q'CSI2`` = 680
   * - user 0 placement
     - 13 data symbols of 240 REs (3,120 REs a slot). CSI part 1 at ordinals 0, 20, ..., 220 of symbol 0. CSI part 2 on the other 228 REs of symbol 0, all 240 of symbol 1 and ordinals 0 to 211 of symbol 3, which is 680 candidates, exactly the region
   * - user 8
     - ``Qm`` 2, 100 PRBs, symbols 0 to 13, no DMRS, no HARQ-ACK, no CSI part 1 and no valid rank entry, so every RE is UL-SCH
   * - stream order
     - one RE of user 0 and then three of user 8, repeated over user 0's slot, so UCI is a quarter of the slice's REs
   * - part-1 result
     - user 0's slot, rank entry 0, no CRC failure, a slack far from urgent, sent once user 0's twelve CSI part-1 words have left ``uci_*``
   * - slot timing
     - after the last RE of user 0's slot, only user 8 for 32 cycles, and user 0's next slot (same configuration, same order) starts in the cycle after the first CSI part-2 word of the job is valid at ``uci_*``
   * - ready
     - ``dat_ready`` and ``uci_ready`` 1 throughout, no other slice sending

The next slot's candidate 0 is user 0's second RE of that slot, and the first pass still has about 670 words to send when the slot starts. Its slot start merges the passes, and the second pass is at word 0 before candidate 0 reaches the head of the write queue. The input of stream 0 did not wait in the second_pass_delay run (seed 1). The same scenario with ``crc_fail`` set in the part-1 result and only user 8 on the stream after user 0's slot shows the delay on the next job: the second pass of 680 words waits for the first free data cycle, which comes only when user 8's traffic stops.

The job register also copies ``Qm`` and whether the job's rank entry has a payload of one or two bits. Each held word is rewritten after its buffer entry, on its way to the output stages, as follows:

* A CSI part-2 word of a one-bit entry takes LLR 7 as its LLR 1 at ``Qm`` of 2, 4 and 6, and 0 as its LLR 1 at ``Qm`` = 8.
* A CSI part-2 word of a one-bit or two-bit entry has LLRs 2 to 7 set to 0.
* Every other word has LLR 7 set to 0 when ``Qm`` is less than 8.

This costs nothing at ``Qm`` of 1, 2, 4 and 6, where the result equals the placeholder rule exactly. At ``Qm`` = 8 every LLR of the word is used by UL-SCH, so the bank cannot keep the corrected ``y`` LLR and it is sent as 0. The decoder then has LLR 0 only, one of the two LLRs that carry the one-bit CSI part 2 in each RE. Both are sign bits of a 256QAM symbol and equally reliable, so the bit's combined LLR loses about 3 dB at ``Qm`` = 8, an estimate that no run has measured. The ``x`` LLRs carry no information at any ``Qm``, and a two-bit CSI part 2 has no ``y`` bit, so setting them to 0 loses nothing.

Output stages
-------------

The data output merges direct UL-SCH (first) and held UL-SCH words into one registered valid and ready stage. The UCI output is a 16-word FIFO, written by the direct HARQ-ACK and CSI part-1 words (first) and the held CSI part-2 words. A held word waits in a cycle where a direct word arrives, because the slice has no spare input rate to win back a cycle in which the classifier stops. A held word also enters only while the FIFO holds fewer than 4 words, so that held words never take the room that direct words need, except while a write of the readout's user waits at the head of the write queue. The input then stops within four entries in any case, and the held words may fill the FIFO so that the walk can pass the waiting write (Second pass and the input). A word that cannot move stops the classifier pipeline, so the slice never drops a word it has taken.

The slice reports on ``uci_priority``, a cycle later, that its FIFO holds a direct word or that a write waits for the walk. The UCI merge then ranks every word of the slice with urgent words (UCI merges), so a slice whose input depends on its UCI words gets at least one grant in four, whatever the other slices offer. The stream contract allows a slice 16 UCI REs in any 64 cycles, all of them direct in the worst case and arriving one a cycle. Such a burst therefore leaves at most 12 direct words waiting, behind at most 4 held words, which the 16 words hold. After a write has waited, held words can hold more of the FIFO when the next burst comes, and that burst can then stop the input until the merge has drained them.

The contract counts held words as their REs enter the slice, but the words leave later, and the two UCI streams have no capacity beyond the contract's rate. While a slice's direct words take its whole quarter of a merge, its held words enter only as far as the limit of 4 allows and then wait, so a job can stay unfinished for as long as that traffic lasts. Its readout stays busy meanwhile. A complete region of another user of the slice is kept if the scheduler holds an entry for it when that user's next slot reaches the store, and discarded otherwise. The held words of a job make up the difference in the cycles that direct words leave free.

Top level
---------

Crossbar
~~~~~~~~

Each LLR stream enters a two-entry stage at the pins. The stage's head requests slice ``user mod 8``. Each slice has a round-robin arbiter over the eight heads and a credit counter, which resets to 0 and counts the slice's ``in_credit`` pulses. A grant spends one credit and moves the word into the slice's bus, which has two register stages for every slice. The credit loop is 8 cycles: grant and bus register, two bus stages, the slice's buffer write and read, the credit register, and two stages back. The input buffer is therefore 8 words deep, so one stream can send to any slice every cycle.

Scheduler
~~~~~~~~~

The scheduler keeps one entry a user: valid, slot number, rank entry, CRC failure, deadline and overdue bit. A result is registered at the south pins (cycle 1), checked and written into the table (cycle 2), and selected in two pipelined stages (cycles 3 and 4). The selection compares deadlines modulo 2^16 relative to the current time, ranking overdue entries first. A slice is busy from the cycle a job is issued to it until its ``job_done`` returns through the two register stages of its status return. The slice reports the user's next slot only once the job has started there (Held regions), so from the issue until the returned status no longer shows the job's slot for that user, about eight cycles, a result for the next slot number is taken as matching the region, and an entry for it is not removed as stale. If the slice then holds no region for that slot, the entry is removed as stale. The slice sends ``job_done`` as it releases the job's region, before the job's last words have left the read buffer (Second pass and the input). The job bus runs to every slice in three register stages (cycles 5 to 7), one beside the scheduler, one halfway and one beside the slice, so that no link is longer than about 300 um. Beside the jobs it carries ``job_claimed``, one bit for each local user of the slice, set while the scheduler holds an entry for that user, on three stages of its own. An entry counts until the cycle after its issue, so at the slice a claim falls only after its job has arrived (Held regions).

UCI merges
~~~~~~~~~~

Slices 0 to 3 share UCI stream 0, and slices 4 to 7 stream 1. Each slice's UCI output passes one register stage of two words to its merge. The merge ranks each slice in two classes by the word at the head of its stage. The first class holds urgent held words and every word of a slice whose input waits on its UCI words, which is the case when a direct word (HARQ-ACK or CSI part 1) is at the head or behind it in the stage, or the slice reports one in its FIFO or a waiting write on ``uci_priority`` (Output stages). The second class holds the other non-urgent held words. The merge grants the first class first and rotates among slices within a class. After three first-class grants in a row with a second-class word waiting, the next grant goes to the second class. Urgent words therefore take grants only from held words that no input waits on, and every slice in the first class gets at least one grant in four, as the stream contract needs. The merge's output register sits at the south pins.

APB and configuration
~~~~~~~~~~~~~~~~~~~~~

The APB3 slave runs on ``apb_pclk``. An access to a core register is passed to the core domain by a four-phase request and acknowledge, each side synchronized in two stages, with the address and data held stable meanwhile. The core side decodes the address, serves its own registers, or sends the access on the configuration bus to one slice and waits for ``cfg_ack``. The bus has three register stages out (one shared, one for each half of the row, one for each pair of slices) and two back (one for each pair, one for each half).

Resets
~~~~~~

Each reset is synchronized in two stages at the west edge and is forced inactive while ``scan_en`` is 1. The core reset then passes four pipeline registers on its way to each slice, to the top's stages beside each slice, and to each of the top's central units (the configuration master with the core registers and the input stages, the scheduler, and each UCI merge). Every chain ends beside the logic that it resets, so no reset net spans the row, and everything leaves reset in the same cycle. Every register has a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.

Latency
-------

From the part-1 transfer at ``part1_*`` to the first CSI part-2 word at ``uci_*``, with no other traffic, the region complete and the readout free:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - part-1 input register at the south pins
     - 1
   * - table insert
     - 1
   * - earliest-deadline select
     - 2
   * - job bus to the slice
     - 3
   * - slice job register, configuration copy
     - 1
   * - bank request
     - 1
   * - SRAM read
     - 1
   * - read capture and split
     - 1
   * - slice UCI output register
     - 1
   * - bus to the merge
     - 1
   * - merge and UCI output register at the south pins
     - 1
   * - total
     - 14 of the 15 allowed

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - clocks
   * - core
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - every slice register, and the top's crossbar, scheduler, merges and core-side registers
   * - APB
     - ``apb_pclk``
     - 10 ns
     - 10 ns
     - the APB slave and its side of the handshake, at the top only

The two clocks are asynchronous in ``func``. Uncertainty is 35 ps for setup and 8 ps for hold on both. Setup is timed at SS (0.63 V, 100 C), and hold at SS and FF. Cells and nets carry 5% on-chip variation (derates of 0.95 early and 1.05 late). The ``fakeram_256x64`` banks carry 10%, because their Liberty view is typical only, and every figure that rests on that view (bank paths, the slice's timing model, bank power) is an estimate.

A core path has 1,176 - 35 = 1,141 ps, which is about 1,087 ps of SS delay before the late derate, for clock-to-output, logic and setup. That is roughly 18 to 20 gate levels. The bank read takes 218 ps in the macro's view (240 ps with derate), so the read data pass only the 8:1 read multiplexer before a register. The arbiter drives a bank's enable, address and write data in the request cycle, so that path contains the wire into the macro and its setup of 50 ps (55 ps with derate). Hold into the banks is met by clocking them ahead of the registers that drive them, not by delay cells.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
     - ports
   * - ``func``
     - 0
     - as above, asynchronous
     - the budgets in the integration notes, with ``scan_in`` and ``scan_out`` untimed
   * - ``shift``
     - 1
     - both at 10 ns, in phase
     - every port 5 ns in and 5 ns out

Every flip-flop is a scan flip-flop on a chain. Each slice has one chain between its ``scan_in`` and ``scan_out``, and the top links its own flip-flops and the eight slice chains into the one chain between its scan ports. The chains are stitched by location after a first global placement. The banks are not on a chain and have no built-in test. Clock gates are ICG cells of the kit behind ``uci_clock_gate``, with the test enable on ``scan_en``, so every gate is open while the chain shifts. In ``shift`` the tester drives both clocks in phase and the chain passes from one domain to the other, so the paths between them are timed as ordinary paths.

The constraints of both levels use these exceptions and no other.

.. list-table::
   :header-rows: 1

   * - paths
     - mode
     - exception
     - reason
   * - between ``apb_pclk`` and ``clk``
     - ``func``
     - maximum delay of 1.176 ns without clock latency, no hold check
     - The handshake holds address and data stable until the synchronized request has arrived, so the data need only reach the far side within one core period. The clocks have no phase relation for a hold check.
   * - from ``rst_n`` and ``apb_presetn``
     - both
     - maximum delay of 1.176 ns, no hold check
     - Both pins are asynchronous and enter two-stage synchronizers at the west edge.
   * - from ``scan_in`` and to ``scan_out``
     - ``func``
     - false path
     - ``scan_en`` is held at 0 by case analysis, so the chain moves no data. The ``shift`` mode times it.

Floorplan
---------

Slice
~~~~~

The slice outline follows from its contents. Eight banks of 16.72 x 42.00 um take 5,618 um2. The 22,000 cells, taken at about 0.14 um2 each until the first synthesis gives their area, add about 3,080 um2. At a starting utilization of 52% (cell and macro area over core area) the core is about 16,730 um2, which at 1.1:1 is about 135.6 x 123.3 um. These sizes are estimates, and the flow derives the outline again from the synthesized netlist.

The banks stand in two rows of four, which take 84 um of the height and leave north and south bands of about 20 um. The bank pins lie on one edge of the macro. In each row an MY bank and an R0 bank form a pair whose pin edges face a vertical channel between them, so each of the two channels serves four banks. The four bank columns take 67 um of the width and leave about 69 um for the two channels and the area between them. The bank arbiter, the write queue and the read multiplexer are placed in and between the channels, at a placement density of at most 60%, because their wires to all eight banks crowd that area. The input buffer, classifier and descrambler sit in the north band, and the readout and output stages in the south band. Inputs (``in_*``, ``job_*``, ``cfg_*``) are on the north edge and outputs (``dat_*``, ``uci_*``) on the south edge. The slice routes and places its grid on M1 to M6.

Top
~~~

The top is a strip with the eight slices in one row, all in R0, between the equalizer to the north and the decoder cluster to the south. The channels between slices are at most 10 um and hold wires only. The north band holds the crossbar at its centre, under the grouped LLR pins, with the slice buses, the job bus and the configuration bus. The south band holds the scheduler at its centre beside the part-1 pins, each slice's data-port stage above that slice's data pins, and the two UCI merges with their pins under the channels between slices 1 and 2 and between slices 5 and 6. The job bus reaches the north band through the centre channel. The APB block and the reset synchronizers sit in a column of about 10 um at the west edge, behind the APB, clock, reset and scan pins.

The band heights follow from the horizontal tracks. The top routes horizontal wires on M4 and M6, whose pitches in the kit's technology LEF are 48 nm and 64 nm. That gives 20.8 + 15.6 = 36.5 tracks per um, or 25.5 wires per um at 70% use. Beside the crossbar the north band carries four slice buses of 86 wires (valid, 64 data bits, 20 tag bits and the credit return), 344 in all, and the job and configuration buses, about 450 wires. These need 450 / 25.5 = 17.6 um. The band is about 19 um, so the buses take 65% of its 693 tracks, and about 35 tracks remain at 70% for the crossbar's own wiring. The widest cut of the south band carries the UCI buses of two slices toward a merge, 2 x 94 = 188 wires, which need 7.4 um, so that band is about 7.5 um. M6 is free in the bands because the top's grid has no straps below M7. The top's own 17,000 cells need about 2,400 um2, a small part of the two bands, so wires and not cells set their heights.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - estimate
   * - slice pitch
     - 135.6 um slice and a 10 um channel
     - 146 um
   * - strip width
     - 8 x 135.6 + 7 x 10 um, and the 10 um west column
     - 1,165 um
   * - strip height
     - 123.3 um slice, 19 um north band, 7.5 um south band
     - 150 um
   * - aspect ratio
     - 1,165 / 150
     - 7.8:1
   * - strip area
     - 1,165 x 150 um
     - 0.175 mm2

Each slice bus has two register stages, which for the farthest slices fall about every two slice pitches. A hop of two pitches (about 291 um), driven as two segments by ``BUFx4_ASAP7_75t_L``, takes about 193 ps on M4 and 159 ps on M6 at SS, or about 175 ps. This is an estimate from the platform's layer resistance and capacitance (20.3 ohm and 0.189 fF per um on M4, 11.9 ohm and 0.176 fF per um on M6), a wire delay of 0.38 rcL^2 per segment and the buffer's SS delay table at 20 ps input slew, without derate. A hop takes about a sixth of the 1,087 ps, which leaves room for detours in the crowded band. Every slice's bus has two stages, however near the slice is, so the credit loop and the input buffer are the same for every slice.

The top routes signals on M2 to M7, and over a slice only on M7, because the slice uses M1 to M6. The slice floorplan and top floorplan documents, still being written, give the placement in detail.

Power
-----

The slice grid has M1 rails along the cell rows and M5 and M6 straps, and its supply pins are the M6 straps. The top's grid is a two-way mesh of M7, M8 and M9 over the slices and both bands. It is fed at bump-sized groups of source points at the chip's bump positions, which sign-off takes as the supplies. The top's M7 straps cross each slice's M6 supply pins at a close pitch, because the drop along a slice pin between two crossings is counted at neither level.

The static IR-drop limit is 3% of the 0.7 V supply (21 mV), from the bumps to any cell. The drops of the two levels add, because a cell in a slice sees the top's drop at its slice pin and the slice's own drop on top of it. The limit is therefore shared: 0.5% (3.5 mV) inside a slice and 2.5% (17.5 mV) from the bumps to the slice pins. The top takes the larger share because the whole block's current passes through its mesh, while a slice carries an eighth of it over short straps.

.. list-table::
   :header-rows: 1

   * - part
     - estimate
   * - 64 banks at 5 mW each
     - 320 mW
   * - logic, about 193,000 cells
     - about 95 mW
   * - total
     - about 415 mW, 0.59 A at 0.7 V
   * - density over the strip of about 0.175 mm2
     - about 2.4 W/mm2

These figures are estimates. The banks are taken at 5 mW each, the value at which the IR limit is checked, and the logic is estimated before any activity has been measured. The power check replaces them with the power of the routed netlist under the activity of the workload run. Because the top's drop grows with the power density, it is checked on the top's floorplan, with its grid and the estimated currents, before the slice pins are frozen.

Verification
------------

A reference model and a self-checking top-level testbench are written from this document and the interface document, not from the RTL, and not by the RTL's author. The testbench drives only the top's ports and registers, and tests each slice where it stands. Its twelve runs together stay under 40 seconds, because gate-level and mutant checks repeat them many times. A run can hold further cases, and each of them starts from a reset of both domains.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - sustained traffic on all eight streams under the stream contract, which prints ``FIGURE llr_re_per_cycle`` (at least 8.0) and gives the activity for power
   * - latency
     - one part-1 result with no other traffic, which prints ``FIGURE part2_latency_cycles`` (at most 15)
   * - random_users
     - random users on every stream, each stream sending to every slice in turn, whose measured rate is printed and has no bound
   * - wide_symbol
     - wide last part-2 symbols, with rank entries that end in one symbol at different strides, then part-2 end symbols on every slice
   * - harq_small
     - one- and two-bit HARQ-ACK at every ``Qm``, with reserved REs and punctured candidates, HARQ-ACK shapes on every slice, then one- and two-bit CSI part 1 and CSI part 2
   * - bank_conflict
     - two queued writes and a read on one bank, and three requests on three banks, then random regions of one slice, some overflowing, whose jobs meet the user's next slots with both outputs ready 70% of cycles
   * - backpressure
     - ``dat_ready`` and ``uci_ready`` low in bursts, a full write queue and long second passes, then the worst case described under Second pass and the input, which prints ``FIGURE second_pass_input_wait_cycles`` (at most 16) and ``FIGURE second_pass_job_wait_cycles``
   * - uci_dense
     - UCI at the contract's limit, with urgent jobs on slices of one merge, then kept regions whose next slots follow at once under the contract, and urgent held words of one slice against direct words of three others, both with no stream cycle lost
   * - resets
     - each reset alone in mid-traffic, and an access in the first cycle after each reset ends
   * - errors
     - tags out of order, region overflow, unconfigured users, and missing, duplicate, failed and late part-1 results, then tag errors and full regions on every slice
   * - deadline_wrap
     - deadline order across a wrap of the time base, with overdue entries, the merge's classes (urgent words against direct words, against held words that no input waits on, on both UCI streams, and against held words ahead of direct ones), then jobs that start on every slice while the last job's words wait in the read buffer
   * - model_cases
     - the counterexamples of the protocol models, back-to-back slots of one user with different configurations, next slots that merge the passes of a job whose outputs are held, slot starts while the sizer works, next slots behind kept regions (results for them, writes behind their starts, kept regions behind another user's job for each local user, an ended slot waiting behind its own user's job), next slots whose writes wrap the ring onto held words and wait, or meet their own job's first pass, which must merge, and the outcome of a result by its delay after the slot's last RE

The ordering and ownership rules of the write queue, the bank arbiter and the readout are model-checked in Murphi before their RTL is written. The protocol models document gives what each model checks and what it leaves out, and each counterexample becomes a case of model_cases.

Short scripts of the project cover what the sign-off command does not measure: a scan shift simulation through every chain, a four-state reset simulation in which no control output is unknown after reset, flat timing across the hierarchy from each level's final netlist and parasitics, the utilization, the share of SLVT cells (at most 32% of the cells at each level) and the latency. Every synthesized and routed netlist is proved equivalent to the RTL, with ``scan_en`` held at 0 and the scan outputs left out of the comparison.

Sign-off runs at each level, the slice first and then the top. It checks the testbench on the RTL and the netlists, coverage and mutants, equivalence, structure and clock-domain crossings, setup and hold in both modes at the slow and fast corners with extracted parasitics, port budgets, clocks, slew, capacitance and fanout, the constraints and their exceptions, placement, macros, routing, antennas, the grid, power and static IR drop, DRC and LVS, and the goals above. The design is signed off when one run gives a pass at every level and the scripts above pass.

Revision B: urgent part-2 reads
-------------------------------

Revision B changes the bank arbiter of each slice and nothing else. The sections above describe revision A, and all of them hold in revision B except the outcome of a conflict between a part-2 read and a write, which is given here. The interface document, section Revision B, gives what the change shows at the ports.

Rule
~~~~

The arbiter keeps its own copy of the job's urgency bit, loaded when ``job_valid`` is 1 together with the readout's job register, and a 2-bit counter of consecutive cycles in which the oldest write was refused. While the running job is not urgent the arbiter follows revision A. While it is urgent:

* The read gets its bank against either write, and the write that loses stays in the write queue and requests again in the next cycle.
* The second write also waits in every cycle in which the oldest write is refused, even when its own bank is free, because it retires only with the oldest.
* When the counter reads 3, the oldest write gets its bank against the read, and the read waits a cycle.
* The counter counts a cycle in which the oldest write is refused and clears in every other cycle.

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - revision A, and revision B with a job that is not urgent
     - revision B with an urgent job
   * - oldest write and read on one bank
     - the write
     - the read, unless the write was refused in each of the three cycles before
   * - second write and read on one bank, oldest write on another
     - both writes, and the read waits
     - the oldest write and the read, and the second write waits
   * - oldest write refused, second write on a free bank
     - does not occur
     - the second write waits

The change adds three flops to each slice (the urgency copy and the counter). Its logic lies in front of the bank enables, whose path into the macros is timed in the request cycle (Clocks and modes).

Bound on a write's wait
~~~~~~~~~~~~~~~~~~~~~~~

The counter bounds the wait whatever the reads do. The oldest write can be refused in at most three cycles in a row, because in the fourth the counter reads 3 and the write wins. The counter needs the values 0 to 3, which fit in two bits, and it never wraps, because a count of 3 always ends in a grant that clears it. A write behind the oldest waits for it as in revision A, and then at most three more cycles once it is the oldest.

In the slice the readout's order gives a tighter bound. Candidate ``i`` of a region is held in bank ``(base + i) mod 8``, and a pass reads its words in candidate order and steps at most one candidate a cycle. Once the read has taken bank ``b`` for word ``i``, its next request for bank ``b`` in the same pass is for word ``i + 8`` or later, at least 8 cycles on. A new pass starts again at word 0 only after its restart, which takes at least two cycles without a bank request. An urgent read that wins therefore asks for another bank in the next cycle, and the oldest write loses at most once each time the read passes its bank. It gets the bank in the cycle after, so the counter never passes 1 in the slice. The counter is kept so that the bound does not rest on the readout's order, which a later change of the readout could alter.

Each cycle in which the oldest write is refused retires no write. A slice whose input brings a candidate in every cycle can therefore lose one input cycle for each such refusal, and no run has measured how many that costs under the stream contract. A next-slot write held behind its own user's job (Held regions) is not refused by the arbiter, because it makes no request, so the bound ``W`` of Second pass and the input grows by at most the one cycle that such a write can lose once it is released.

Verification of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of revision B and the testbench's additions are kept as patches, which are applied to a copy of the RTL and the testbench. ``make urgent-bench`` runs every run of the base testbench, a directed run and a testbench of the arbiter alone on that copy. ``make urgent-mutants`` runs the same on hand mutants of the revised arbiter and fails if one of them passes every run.

In every run a checker beside each slice's arbiter recomputes the grants, the bank enables, the write bits, addresses and write data from the requests with the rule above, using its own urgency copy and counter, and compares them in every cycle. It also fails a run in which the oldest write is refused in more than three cycles in a row, counted from the grants the design gives. The reference model is unchanged, because it compares each user's four sequences of words, whose order revision B keeps.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - urgent_read
     - User 0 of slice 0 holds 200 candidates, and users 8 and 16 of the same slice write all 288 REs of a slot while a job of rank entry 1 reads user 0 (100 CSI part-2 words, then 100 words of the second pass). The job is urgent against both writers, urgent against user 8 alone with gaps of one or two cycles before 30% of its REs, and then not urgent against both. A fourth job, urgent and with a failed CSI part 1, reads all 200 words with data ready in 30% of cycles while user 0's next slot and user 8 write. Every writer's region is read back. The urgent rounds must show the read meeting a write, the first two also the oldest write, the second write and writes in consecutive cycles, and the round that is not urgent must show meetings in which the writes win.
   * - arbiter
     - The arbiter and the checker alone, driven by a four-entry write queue and a read that walks the banks, keeps one bank or jumps at random. A read that keeps one bank against writes to that bank, which the readout never does, must bring the oldest write to exactly three refusals in a row. Then 300 rounds of random traffic, urgency and a reset in mid-run, with at least 100 meetings of each kind counted below.

The figures below are from RTL snapshot 581e031d0453 (computed as in the verification document) with the patch of revision B, seed 1 and the team's event simulator (see ``tools/``), where every run passed. urgent_read also passed with seeds 2 to 8, and in Verilator 5.046 with seed 1, together with bank_conflict and latency. On the next snapshot, 2853e0b7cf1e, whose readout merges the two passes, urgent_read and arbiter gave the same counts, and backpressure and model_cases failed in revision A and revision B alike, with the same error in the same cycle, so those two runs were not judged there.

.. list-table::
   :header-rows: 1

   * - count, seed 1
     - urgent_read
     - arbiter
   * - urgent read against the oldest write
     - 12, 4 and 0 in the first three rounds
     - 2,818
   * - urgent read against the second write
     - 12, 10 and 0
     - 1,888
   * - urgent meetings in consecutive cycles
     - 12, 10 and 0
     - 2,431
   * - second write held behind a refused oldest write on a free bank
     - 0
     - 956
   * - read that is not urgent against a write
     - 0, 0 and 167
     - 3,637
   * - meetings in the fourth round
     - 19
     -
   * - longest run of refusals of the oldest write
     - 1 cycle
     - 3 cycles

In the other runs of the base testbench the oldest write was never refused.

.. list-table::
   :header-rows: 1

   * - mutant of the revised arbiter
     - runs that failed
   * - the counter never counts
     - arbiter
   * - the oldest write wins on the fifth cycle, not the fourth
     - arbiter
   * - every read wins, urgent or not
     - workload, random_users, bank_conflict, backpressure, urgent_read, arbiter
   * - no read wins (the urgency bit is not used)
     - urgent_read, arbiter
   * - the urgency bit inverted
     - workload, random_users, bank_conflict, backpressure, urgent_read, arbiter
   * - the second write granted while the oldest is refused
     - arbiter

The first two mutants pass every run of the whole testbench, because they differ from the design only after three refusals in a row, which the readout's order never causes. The last passes it because a second write held behind a refused oldest write never arose in the slice in any run. The write queue retires the second write only with the oldest, so that mutant writes the same word twice and nothing differs at the ports. It is the case of the protocol models' first counterexample under the later change (protocol models document, Testbench cases). The arbiter's own testbench kills all three.
