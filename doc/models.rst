Protocol models
===============

The ordering and ownership rules of the slice's memory path (held regions, write queue, bank arbiter and readout) are checked in two small Murphi models before their RTL is written. Both are explicit-state models for the checker rumur, and ``make model`` builds and runs them outside CI. Each model has a constant ``ECO``, which selects the later change in which an urgent part-2 read wins a bank conflict, and a constant ``FAULT``, which selects one of the deliberately wrong variants listed below. ``make model`` runs both models with ``FAULT`` 0, once with the base rule and once with ``ECO`` set. ``make faults`` runs the wrong variants and fails if any of them passes.

Each user's region is stored on a ring of ``R`` words, where ``R`` is 680 in the block. The slice keeps a write position for each user, which advances by one, modulo ``R``, with every candidate that enters the write queue and is cleared only by reset. A slot's base ``b`` is the write position when its slot start enters the write queue, and its candidate ``i`` is written to ring word ``(b + i) mod R``, whose bank is the ring word modulo the number of banks. A job reads word ``j`` of its region from ring word ``(b + j) mod R``. A discarded slot's ring words are skipped, because the write position has already moved past them. A write of user ``u`` to ring word ``w`` conflicts with the region of ``u`` being read, of base ``b`` and count ``n``, when its offset ``d = (w - b) mod R`` is less than ``n``. It then waits until the second pass has passed word ``d`` of that region. Every other write waits for no job, also during the first pass, and counts toward the user's open slot.

Both models are cut to the smallest size at which requests collide: two local users, slot numbers of one bit, and in the pipeline model two banks. The message model has two candidates a slot on a ring of two words, and the pipeline model three candidates a slot on a ring of four words. A slot therefore reaches the words of the region before it only when the two slots, with any slot discarded between them, hold more than ``R`` candidates. Four words is the smallest ring that holds a slot of three candidates and is a multiple of the bank count, so that the bank of a ring word is its parity and neighbouring words lie in different banks also across the end of the ring, as with 680 words on 8 banks.

Three exact symmetries keep the state counts down. The users are a scalarset in both models, so two states that differ only by swapping the users are stored once. Slot numbers are only compared, so each user's slot numbers are stored relative to its newest slot, which is always 0. The ring arithmetic of both models is all modulo ``R``, so a turn of a ring changes nothing that they check as long as the banks keep their meaning. The message model, which has no banks, stores each user's ring turned so that its held region, or with none its write position, starts at word 0. The pipeline model turns each ring by two words, which keeps every bank, so that its held region, or with none its write position, starts at word 0 or 1, and then every ring by one word, which swaps the two banks, so that the first user's ring starts at word 0. Variants 11 to 13 of the pipeline model depend on where a ring starts and run without the turns. A counterexample therefore shows slot numbers and ring words as stored, and they can change between two steps of a trace without an event.

Both models hold the merged passes of the readout (specification, Readout, Second pass and the input). While a first pass runs and CSI part-2 words are left, a later slot of the job's user lets the readout record the split, the first word that the first pass has not passed, and start the second pass at word 0. That pass reads every word that is not CSI part 2 for the job's entry and every CSI part-2 word from the split on, and a CSI part-2 word before the split is stepped over. The split is stored as the next CSI part-2 word that the merged pass still has to read, and it is cleared once that pass has read its last one. A merged pass that has nothing left to do differently is then the same state as a plain second pass, which keeps the state count close to that of the models without the merge.

Message model
-------------

``model/region_messages.m`` holds the exchange between the classifier, the store, the write queue, the readout and the scheduler as separate agents. Every step is one agent consuming one message or taking one action, in any interleaving, so the model has no notion of a cycle. A message that the receiving state does not expect fails an assertion.

.. list-table::
   :header-rows: 1

   * - agent
     - state
   * - classifier
     - per user: slot open, slot number, candidates sent (at most 2 a slot)
   * - store input
     - one word (slot start, candidate, good slot end or bad slot end), taken in arrival order for all users
   * - write queue
     - 2 entries of user, slot, index and ring word
   * - region
     - per user: state, slot, base, candidate count, write position, and the slot being filled (open, slot, base, taken, written, ended)
   * - banks
     - per user and ring word (2 words): the slot number and index of the word written there, undefined when no region holds it
   * - readout
     - user, slot, urgency, the job's CSI part-2 set, pass, position, split and the words read
   * - scheduler
     - per user: entry valid and slot, the busy bit, one job and one ``job_done`` in flight
   * - decoders
     - any part-1 result for any user and slot at any time, until they stop

The merge is a step of the readout that can be taken at any point of a first pass, once the classifier has presented a slot start of the job's user, for as long as a CSI part-2 word is left. A slot start on its way to the store therefore counts as a later slot, as it does for the status.

The message model has no banks. With the later change, while an urgent job runs, the second write may reach its bank ahead of the oldest write if the two belong to different users, which stands for a refusal of the oldest write by the read. This is allowed only while the oldest write is not held for the readout, because a held write makes no request that the read could refuse.

Pipeline model
--------------

``model/bank_pipeline.m`` holds the same tables at full width of the write queue and steps them one clock cycle per rule. Between cycles the classifier can present one word at the store's input and the scheduler can present one job, and each cycle chooses whether the UCI output and the data output are free. The arbiter, the readout's walk and the region updates follow the specification sections Held regions, Write queue and bank arbiter, and Readout, with the decisions below where those sections are silent.

.. list-table::
   :header-rows: 1

   * - table
     - content
   * - write queue
     - 4 entries of user, slot, index and ring word, in arrival order
   * - region
     - per user, as in the message model, with 3 candidates a slot on a ring of 4 words (banks 0, 1, 0, 1)
   * - banks
     - per user and ring word, the slot number and index of the written word
   * - readout
     - job register (user, slot, urgency, CSI part-2 set), pass, position, split, words read, output order
   * - read buffer
     - 3 entries in age order, each with its candidate, its output, a seal and an end bit
   * - arbiter
     - the 2-bit loss counter of the later change

Every request names the bank of its ring word. The second write is held while an oldest write of its own user is held for the readout or refused, so a later candidate that falls outside the region being read never passes an earlier one that falls inside it. Behind an oldest write that is held for the readout the model still grants a second write of another user, which the block does not do (specification, Second pass and the input).

A read takes a buffer entry in its grant cycle, and the readout requests a bank only while an entry is free at the start of the cycle. Each output kind has at most one open word, the newest of its kind. It is sealed without its end bit in the cycle in which the walk finds the next word of the same kind, and with its end bit in the cycle in which the pass ends. Each cycle the oldest sealed word is offered to its output, unless an older word of its own kind is still in the buffer, and it leaves if that output is free. The word's data arrives in the cycle after its grant and can never be later than its seal, so the model keeps no separate data bit.

Each cycle the environment chooses whether to merge, in any cycle of the first pass in which the user's later slot is held and a CSI part-2 word is left. This covers the cycles that the RTL's walk spends on a symbol change or a restart before it merges. A cycle in which the first pass is granted its last CSI part-2 word ends that pass, as the RTL's last step does, and does not merge.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - checked as
   * - ownership
     - a write lands only in the open slot of its user, and a ring word of the region being read is overwritten only after the second pass has passed that word of the region and it has been read
   * - data
     - each read returns the word written for the job's slot and candidate, every held word is read exactly once across the split, and a complete region holds exactly its candidates, each at its ring word
   * - order
     - each user's written candidates form a prefix, and in the pipeline model each output receives exactly the words of its own kind in candidate order, so no CSI part-2 word is lost or sent twice, with the end bit on the last word of each kind and on no other
   * - arbitration
     - with the base rule the oldest write is never refused, and with the later change it waits at most three cycles. In the pipeline model no bank takes two accesses in a cycle, counted by the banks of the ring words
   * - progress
     - from every state the slice can return to idle (no job running, queue empty, input free), and no state is a deadlock

The message model checks the exactly-once read at the end of each second pass and at every read. It has no read buffer, so order and end bits are checked in the pipeline model only.

Progress is checked as a rumur liveness property, which asks that idle is reachable from every reachable state. It is therefore a check for deadlock and livelock under a cooperative environment, not a bound on waiting. The decoders can stop for good, so progress never depends on a part-1 result.

Results
-------

Measured by ``make model`` and ``make faults`` with two verifier threads, on a machine that other jobs shared. The two makes ran at the same time, pinned to two CPUs each (``taskset -c 0-1`` and ``2-3``). The times vary by up to a factor of two between runs of the same model on such a machine, so they show the margin to the five-minute limit and not the speed of the checker.

.. list-table::
   :header-rows: 1

   * - model
     - rule
     - states
     - rules fired
     - time
     - result
   * - message
     - base
     - 2,868,986
     - 18,304,627
     - 75 s
     - no error
   * - message
     - later change, every job urgent
     - 2,868,986
     - 18,658,579
     - 75 s
     - no error
   * - pipeline
     - base
     - 835,100
     - 4,093,541
     - 60 s
     - no error
   * - pipeline
     - later change
     - 1,456,957
     - 7,136,653
     - 100 s
     - no error

The later-change run of the message model issues only urgent jobs. A job that is not urgent follows the base rule, which the base run checks, and mixed sequences of urgent and plain jobs are run in the pipeline model. Both message runs reach exactly the same states, because a write of another user that goes ahead of an oldest write that requests its bank reaches no state that another order of arrival does not also reach.

The symmetries above are what keep the runs within the time limit. The forms below were run with the same flags and two threads on two CPUs of the same machine, the first by ``make model`` on the models without the ring and the others by hand:

.. list-table::
   :header-rows: 1

   * - form
     - message, base
     - message, later change
     - pipeline, base
     - pipeline, later change
   * - without the ring
     - 4,819,116 states, 128 s
     - 45,154,824 states, 1,301 s
     - 1,231,283 states, 55 s
     - 2,230,979 states, 126 s
   * - ring, scalarset users only (pipeline ring of 3 words)
     - 45,150,000 states explored in 581 s, progress not proven when stopped at 900 s
     - not run
     - 12,911,529 states, 662 s
     - not run
   * - ring, with ring turns (message) or slot renumbering (pipeline, ring of 3 words)
     - 11,288,748 states, 278 s
     - 11,288,748 states, 335 s
     - 3,274,669 states, 163 s
     - 5,965,880 states, 293 s

The later-change run of the message model without the ring let the second write pass an oldest write held for the readout, which the block never does, and it ran past the time limit in ``make model`` (26,180,000 states explored after 300 s), so the 4,819,116 states recorded for it before were not reproduced. The figure above is from a run of its binary without the limit.

No run of either model with ``FAULT`` 0 found an error in the forms above, except the first base run of the pipeline model with the ring (three words, no turns). It failed in 38 steps on "written candidates are not a prefix". A region of three candidates was read, and a slot discarded behind it had moved the write position so that the next slot's candidate 0 fell on word 2 of the region and its candidate 1 on word 0. With the second pass between the two words, candidate 0 waited at the head of the write queue and candidate 1 was granted as the second write. The arbiter now holds the second write behind a held oldest write of its own user (Decisions). On a ring of four words the pipeline model cannot reach this case, because the second pass passes the oldest write's word before a later candidate can arrive behind it. A variant that lets the pass through reached exactly the 835,100 states of the base run with no error, so the hazard is checked as variant 12 of the message model, which has no cycles.

The first base run of the revised message model failed in 14 steps on "result for the open slot dropped": a result for an ended next slot arrived while a further slot start of its user was on its way to the store. The further slot discards that slot, so the result is dropped by design, and the property now exempts an open slot with a newer slot start behind it. The trace is testbench case 13 below.

A first message model with four slot numbers, a two-word status pipeline to the scheduler and a separate part-1 result channel was still growing past 75 million states after ten minutes, so it was cut to the form above.

What the models leave out
-------------------------

* The scheduler in both models reads the region status without delay. A status that lags the slice is not modelled, and a job in flight stands in for a stale view.
* Slot numbers are one bit wide. A job or result that outlives two slots of its user would be taken for the current slot, which the timing of the block (two cycles of job bus against a slot of at least one RE and the 2-bit slot number) rules out. That timing argument is not checked.
* A failed part 1 is a job with an empty CSI part-2 set in both models, so such a job is never merged, as in the RTL.
* The message model's later-change run issues only urgent jobs (Results).
* The message model has no read buffer and no end bits. It checks the merge for reads and writes, and the pipeline model checks the outputs.
* The pipeline model's walk moves to the next word of its pass in one cycle. The RTL steps one candidate a cycle over words of the other kind, fetches the plan of each symbol and restarts at a merge, so its split can lie anywhere between the last word read and the next CSI part-2 word. Those words are UL-SCH, and the stored split is the same for all of them. The early read of the region's first word and its fix are not modelled.
* The RTL seals the last word of a pass as the read is allocated. The model seals it in the next cycle, when it finds that the pass has no word left. The buffer keeps its age order as a list rather than the RTL's matrix of older entries and lowest free entry.
* The message model has two candidates a slot on a ring of two words and a two-entry write queue. The pipeline model has three candidates a slot on a ring of four words and the full four-entry queue. A slot reaches the words of a held region after a few candidates in the models, and in the block only when the region, the slots discarded behind it and the slot together hold more than 680 candidates (Testbench cases).
* The pipeline model issues the next job only once the read buffer is empty, so a job that starts while the previous job's words wait in the buffer is not modelled. The testbench's held-buffer cases start such jobs (verification document).
* With the later change the pipeline model grants a second write of another user in a cycle in which the urgent read refuses the oldest write, and the message model lets such a write reach its bank ahead of the oldest. The arbiter holds the second write in that cycle, which the pipeline model checks only for writes of one user.
* The kept region is not modelled: a complete region that the scheduler's entry claims stays behind the user's next slot until its job starts. The next slot's writes that fall on its ring words wait for it as behind a running job, and the others go at once and count toward the next slot. In the models a complete region is discarded when the next slot starts, so no write ever meets a complete region, and these rules are covered by the testbench's directed cases and the random runs, not by a model check. The same holds for an ended next slot that waits behind its own user's job when a further slot starts, and for a kept region behind another user's job.
* Deadlines, the time base, configuration writes, the region overflow and the UCI and data output stages beyond their ready signals are not modelled. The scheduler issues any eligible job.
* The message model stands for the configuration by the slot number: every slot start at the front end is taken to make a new configuration active, the worst case for a held region. A slot that starts while the sizer works keeps the previous configuration and so changes less. That the sizer replaces its results in one cycle, and that a slot of an unconfigured user leaves the placement active, are properties of the RTL and are not modelled.
* The status of a filling or complete region with a slot start of its user still on the way to the store shows the old slot in the block, for the few cycles the slot start needs to reach the head of the write queue. The message model shows it only for a region being read, where a first candidate that falls on the region's words can hold the slot start at the head for a whole first pass.
* With three candidates on a ring of four words and two banks, at most two reads in a row fall on one bank, so a write never loses more than twice in a row and the counter of the later change never reaches three. A copy of the pipeline model's later-change run with the invariant that the counter stays below 3 passed (1,456,957 states), and one with the counter below 2 failed. The path in which the write wins on the fourth cycle is therefore not exercised. In the block a strided CSI part-2 set with a stride of 8 puts every read of the first pass on one bank, so the counter is what bounds the wait there (not run).

Decisions
---------

The specification left these points open. The models assume the rule given, and the RTL and the specification must follow it.

* A discarded slot takes its queued writes with it. When a region is discarded (bad slot end, or the next slot starts before a job), every write of that user still in the queue is dropped without a bank access.
* While a region is being read and the user's next slot has been classified, ``job_held`` and ``job_slot_held`` report the next slot, and ``job_complete`` is 0. A part-1 result for the next slot is then accepted while the job runs. In the message model a slot start counts as classified once the front end has put it on the store's input.
* While a region is being read, the next slot's end is taken at once. A good end makes the next slot complete when the second pass ends, and a bad end discards it while the job goes on.
* While a region is being read and the next slot has ended, a further slot start of that user discards the ended slot and opens the new one behind the readout. The input does not wait for the job. An earlier form of the models held this slot start at the store's input until the second pass ended, which stopped the input for every user.
* A job is refused while a slot start of its user is between the front end and the store, because the active configuration has already changed, unless the scheduler holds an entry for the user. The status reports such a region as not complete. The RTL keeps the region for the claimed case (specification, Held regions), which the models do not contain.
* The write position advances when a candidate enters the write queue, not when it reaches its bank, and a slot's base is the write position when its slot start enters the queue. Every queue entry therefore carries its ring word from arrival, and a discard never moves the position back.
* The bank of ring word ``w`` is ``w mod 8``, and its address follows the rule of Held regions with ``w`` in place of ``i``. A job reads its word ``j`` at ring word ``(b + j) mod 680``, so the job register holds the region's base.
* The offset of a write is taken against the full count of the region being read, CSI part-2 words included. A write onto word ``d`` of that region may request its bank only in a cycle after the one in which the second pass was granted word ``d`` or a later word.
* A write that conflicts with no held region waits for no job, but it keeps its place in the write queue. The second write is held behind a held oldest write of its own user, so a user's written candidates stay a prefix of its slot. The block's queue already holds every write behind a held head.
* Writes of the next slot that go during a job count toward the next slot. When the second pass ends, the next slot becomes the user's region with its own base and the words it has written, and it completes once every candidate it has taken is written.
* With the later change, the second write is never granted in a cycle in which the oldest write is refused. The loss counter counts the cycles in which the urgent read refuses the oldest write and clears in every other cycle.
* A job and a slot start of the same user in one cycle: the job claims the complete region, and the slot start opens the next slot.
* The readout requests a bank only while the read buffer has a free entry at the start of the cycle, as the RTL's ``space`` does. The models keep the three entries that the RTL had when they were run. The RTL now has four, and the models were not run with four. With one open word of each kind, three entries always hold a sealed word that can leave, so the buffer never stops the walk for good, and the progress property holds with it.
* The region is released and ``job_done`` is sent in the cycle after the second pass steps past the region's last candidate. The slice's next job can then start while up to three of the job's words still wait in the read buffer, and these leave ahead of the next job's words of their kind.

Counterexamples
---------------

Each wrong variant was run by ``make faults`` and failed as listed. A length counts the rules fired in the trace (inputs, jobs and cycles in the pipeline model). It can differ between runs, because two threads share the search and the first error found is not always on a shortest path. Each trace is also a case that the testbench must cover, written as a sequence of events below.

.. list-table::
   :header-rows: 1

   * - variant
     - property that failed
     - length
   * - message, fault 1 (later change): the second write passes a refused oldest write of its own user
     - written candidates are not a prefix
     - 14 steps
   * - message, fault 2: a write onto the region being read does not wait for the readout
     - write over a word the readout has not passed
     - 18 steps
   * - message, fault 3: queued writes survive a discard
     - write for a slot the region does not hold
     - 9 steps
   * - message, fault 4: status reports the slot being read
     - result for the next slot dropped during a readout
     - 9 steps
   * - message, fault 5: a job is issued on a held region before it is complete
     - read before the write reached the bank
     - 8 steps
   * - message, fault 6: the readout waits for the write queue to drain
     - deadlock
     - 23 steps
   * - pipeline, fault 1 (later change): as message fault 1
     - written candidates are not a prefix
     - 23 steps, 11 cycles
   * - pipeline, fault 2: a write onto the region being read checks the pass position one word early
     - write over a word the readout has not passed
     - 18 steps, 9 cycles
   * - pipeline, fault 3: queued writes survive a discard
     - write for a slot the region does not hold
     - 20 steps, 10 cycles
   * - pipeline, fault 4: the readout requests only with an empty write queue
     - deadlock
     - 26 steps, 12 cycles
   * - pipeline, fault 5: a region is complete at its slot end without waiting for its writes
     - a complete region holds every candidate
     - 20 steps, 10 cycles
   * - pipeline, fault 6: the read buffer offers its newest sealed word and ignores older words of the same kind
     - CSI part 2 out of order
     - 17 steps, 10 cycles
   * - pipeline, fault 7: the second pass starts where the first ended
     - a held word was not read
     - 21 steps, 13 cycles
   * - message, fault 7: a further slot start behind a readout keeps the ended slot's counts
     - write for a slot the region does not hold
     - 20 steps
   * - message, fault 8: the status under a readout ignores a slot start on its way to the store
     - result for the next slot dropped during a readout
     - 15 steps
   * - message, fault 9: a job is accepted while a slot start of its user is on its way to the store
     - job copies another slot's configuration
     - 8 steps
   * - pipeline, fault 8: a further slot start behind a readout does not discard the ended slot
     - write for a slot the region does not hold
     - 22 steps, 11 cycles
   * - message, fault 10: the merge takes its split one word early
     - word read twice
     - 17 steps
   * - pipeline, fault 9: the merged pass steps over the CSI part-2 word at the split
     - a held word was not read
     - 17 steps, 10 cycles
   * - pipeline, fault 10: a read seals the open word of either kind, as with the single open word before the merge
     - end bit on the wrong word
     - 30 steps, 18 cycles
   * - message, fault 11: a write waits on its candidate index against the region's count, as before the ring, and not on its offset in the region
     - write over a word the readout has not passed
     - 32 steps
   * - message, fault 12: a write that conflicts with no held region passes an older write of its user that waits for the readout
     - written candidates are not a prefix
     - 24 steps
   * - pipeline, fault 11: the offset is taken without the modulo, so a write to a ring word below the region's base never conflicts
     - write over a word the readout has not passed
     - 30 steps, 15 cycles
   * - pipeline, fault 12: a write requests the bank of its candidate index, not of its ring word
     - two accesses on one bank
     - 14 steps, 7 cycles
   * - pipeline, fault 13: the readout reads word j at ring word j and ignores the region's base
     - read before the write reached the bank
     - 24 steps, 13 cycles

Every variant from before the ring still fails on the property that it failed on before, so none had to be replaced. The traces of variants 2 to 5 and 8 of the pipeline model and 2 and 6 of the message model hold a write behind the readout, which on the ring takes a slot that runs round the ring onto the words of the region being read. Testbench cases 2, 3, 6, 7, 10 and 11 are set up for that.

Three checks never fail first in the variants above, so each was seen to fail once in a probe run by hand outside ``make faults``. With the merged pass marking its words by pass, as the readout did before the merge, the pipeline model failed on "word sent to the wrong output" (10 of the first 50 errors with ``--max-errors 50``, the other 40 on the end bit). With the message model's merged pass stepping over the CSI part-2 word at the split and its end-of-pass check removed, the message model failed on "write over a word not yet read" after 17 steps. A read at the wrong ring word usually finds the word undefined, so "read returned another candidate" was seen to fail with pipeline variant 13 and the check for undefined words removed (20 of the first 20 errors with ``--max-errors 20``).

A probe assertion against any write onto the ring of a non-empty region during its first pass failed in both models (15 steps in the message model, 12 steps in the pipeline model), so the writes that go at once during a job are reached.

Testbench cases
~~~~~~~~~~~~~~~

Each case starts from reset, so every write position is 0 and candidate ``i`` of a user's first slot is in bank ``i mod 8``. A next slot falls on the words of its user's held region only when the region, the slots discarded behind it and the next slot together hold more than 680 candidates. Where a case holds a write behind the readout, the region therefore fills the ring with 680 candidates, as user 0 of the worst case in Second pass and the input does, and candidate ``i`` of the next slot then falls on word ``i`` of the region.

The testbench does not run every case in the form given here. Its model_cases run holds cases 2, 3, 6, 7, 10 and 11 in their earlier form, on regions that do not fill the ring, so their next slots' writes no longer reach the held words and no longer wait for the readout. Cases 16 to 20 are not in the testbench. These cases were worked out by hand from the model traces and have not been simulated.

1. Urgent read against two writes of one user (fault 1). User A's slot ends complete with three candidates, and an urgent job for A starts with CSI part 2 on candidates 0 and 2. User B starts a slot and sends candidates 0 and 1 (banks 0 and 1) in the next two cycles, so both are the two oldest writes while the first pass reads A's word 0 on bank 0. With the later change, B's candidate 1 must not reach bank 1 before B's candidate 0 reaches bank 0.
2. Next slot onto its own held region (faults 2 in both models). User A's slot 0 ends complete with 680 candidates, its part-1 result arrives, slot 1 starts in the cycle the job starts, and slot 1's candidate 0 is presented at once. Candidate ``i`` of slot 1 must not reach its bank until the second pass has read word ``i`` of slot 0, and every held word of the job must carry slot 0's data.
3. Bad slot with a write still queued (faults 3). User A's slot 0 completes with 680 candidates and its job starts. Slot 1 starts, its candidate 0 waits in the write queue behind the readout, and slot 1 ends with a tag out of order before the job ends. The region must be discarded (``DISCARDED_REGIONS`` counts 1) and the queued word must never reach the bank.
4. Part-1 result for the next slot during a readout (message fault 4). User A's slot 0 completes with one candidate, its job starts, and slot 1 starts while the job runs with the output stalled. A part-1 result for slot 1 sent while the job still runs must be accepted (``PART1_DROPPED`` stays 0), and slot 1's job must follow.
5. Early job (message fault 5). A part-1 result for a slot whose candidates are still queued must not start the readout. The job is issued only after ``job_complete``, and no held word may come out before every candidate of the slot has reached its bank.
6. Readout and writes that wait on each other (fault 4 in the pipeline model, fault 6 in the message model). User A's slot 0 with 680 candidates completes and its job starts in the cycle that slot 1 starts. Slot 1's candidate 0 is queued and its slot ends. The job must end, slot 1's candidate must be written, and slot 1 must complete.
7. Slot end racing its last write (pipeline fault 5). User A's slot 0 completes with 680 candidates, each of them CSI part 2 for the job's entry, so that its second pass reads nothing, and its job starts. Slot 1 starts once the first pass has ended, its only candidate falls on word 0 of slot 0 and waits for the second pass, and slot 1 ends good in the cycle in which the second pass ends. ``job_complete`` for slot 1 must stay 0 until that candidate has reached its bank.
8. Output order under back-pressure (pipeline fault 6). A job with CSI part 2 on two candidates runs with ``uci_ready`` 0 until both words are in the read buffer and sealed, and then 1. The CSI part-2 words must leave in index order with their ordinals increasing.
9. Second pass coverage (pipeline fault 7). A job whose CSI part-2 set is the last candidate of a three-candidate region must send candidates 0 and 1 as held UL-SCH, each exactly once, and the end bit on candidate 1.
10. Next slot ended behind the readout (message fault 7, pipeline fault 8). User A's slot 0 completes with 680 candidates and its job starts with ``uci_ready`` 0, so the job stays in its first pass. Slot 1 starts, sends candidate 0 (held behind the readout on word 0 of slot 0) and ends good. Slot 2 starts and sends candidates 0 and 1, which fall on words 1 and 2 of slot 0, and ``uci_ready`` then goes to 1. Slot 1 must be discarded (``DISCARDED_REGIONS`` counts 1), slot 2's candidates must reach the banks only behind the second pass, and slot 2 must complete after the job with exactly two candidates.
11. Result for the next slot while its first candidate waits (message fault 8). User A's slot 0 completes with 680 candidates, several of them CSI part 2, and its job starts with ``uci_ready`` 0. Slot 1 starts with a reserved RE of a one-bit HARQ-ACK as its first RE, so its first word is candidate 0 and waits at the head of the write queue. A part-1 result for slot 1 sent while that candidate waits must be accepted (``PART1_DROPPED`` stays 0), and slot 1's job must follow the first job.
12. Job racing a slot start (message fault 9). User A's slot 0 completes, and slot 1's first word enters the slice in the cycle that slot 0's job reaches the scheduler's output. Slot 1 has another configuration (a different ``Q'CSI1``). Either the job starts first and reads slot 0 with slot 0's configuration, or it is refused (``JOBS_DROPPED`` or ``JOBS_STALE`` counts it) and slot 0's region is discarded. No held word of slot 0 may be classified with slot 1's configuration.
13. Result for a slot that a further slot discards (the first base run of the revised message model, Results). User A's slot 0 completes with no candidate, its result arrives and its job starts. Slot 1 starts and ends good behind the job, and slot 2 starts. A part-1 result for slot 1 sent after slot 2's first word has entered the slice is dropped (``PART1_DROPPED`` counts 1), slot 1's region is discarded when slot 2 reaches the store, and slot 2 fills behind the job.
14. Split between two CSI part-2 words (message fault 10, pipeline fault 9). User A's slot 0 completes with two candidates, both CSI part 2 for the job's entry, and its job starts with ``uci_ready`` 0. Slot 1's start reaches the store in the cycle in which the job starts, so the passes merge as soon as the first pass has read candidate 0. Candidate 0 must leave the UCI output exactly once, candidate 1 must follow it exactly once with the end bit, and slot 1's candidates, which fall after slot 0's words on the ring, must reach their banks without waiting for the job. The testbench runs this case on every slice in the case merge_cases of its run model_cases (verification document, Runs), with local user 1 of the slice as user A. In the block a first pass reads candidate 1 in the cycle after candidate 0, so a candidate of local user 2 whose ring word is in the bank of A's candidate 1 is timed to take that bank in that cycle, and the passes merge there with the split at candidate 1. The slot start is classified in the cycle after the job starts, the earliest at which the job is not refused. Slot 1 holds three candidates after nine REs of CSI part 1 and is the region of case 15.
15. End bits of a merged job (pipeline fault 10). User A's slot 0 completes with three candidates, CSI part 2 for the job's entry on candidates 0 and 1, and its job starts with ``uci_ready`` 1 and ``dat_ready`` 0. Slot 1's start reaches the store in the cycle in which the job starts, and the passes merge after candidate 0. The merged pass reads candidate 1 for the UCI output and then candidate 2 for the data output. Candidate 1 must leave with the end bit while candidate 2 still waits for a free data cycle, and candidate 2 must carry the end bit at the data output. The testbench runs this case on every slice in the same case merge_cases, on the slot that case 14 leaves, with a candidate of local user 2 again holding the bank of A's candidate 1. Once both CSI part-2 words have left, the UL-SCH word must still be waiting while the data output is held.
16. Offset in the region, not candidate index (message fault 11). User A's slot 0 completes with four candidates and its job starts with a failed CSI part 1 and ``dat_ready`` 0, so that the second pass stops after words 0 to 2 with the read buffer full. Slot 1 starts behind the readout, sends 679 candidates, which fall on ring words 4 to 679 and on the words 0 to 2 that the second pass has passed, and ends with a tag out of order, so that A's write position is 3. Slot 2 starts, and its candidate 0 falls on word 3 of slot 0. That candidate must not reach its bank until the second pass has read word 3, although the pass is past index 0.
17. Free write behind a held write of its user (message fault 12). As case 16, and slot 2's candidate 1 falls on ring word 4, which no region holds. Candidate 1 must not reach its bank before candidate 0.
18. Region across the end of the ring (pipeline fault 11). User A's slot 0 sends 678 candidates and ends with a tag out of order, so that A's write position is 678. Slot 1 completes with 680 candidates on ring words 678, 679, 0, ..., 677, and its job starts with CSI part 2 for the job's entry on candidate 3 alone and both outputs held, so that the second pass stops after word 1 with the read buffer full. Slot 2 starts once the first pass has ended. Its candidates 0 and 1 fall on words 0 and 1 of slot 1 and go, and its candidate 2 falls on ring word 0, word 2 of slot 1, and must not reach its bank until the second pass has read word 2.
19. Bank of the ring word (pipeline fault 12). User A's slot 0 completes with 41 candidates and its job starts with a failed CSI part 1 in the cycle that slot 1 starts, so that slot 1's candidate ``i`` falls on ring word ``41 + i`` and bank ``(i + 1) mod 8`` while the second pass reads the region. Slot 1's candidates must reach their banks during the job without waiting for it, no bank may take two accesses in a cycle, and every candidate of both slots must be read back with its own data.
20. Read from the region's base (pipeline fault 13). User A's slot 0 completes with two candidates and is discarded when slot 1 starts. Slot 1 completes with one candidate, on ring word 2, and its job must read that word, not slot 0's word on ring word 0.

Copies of the readout with the faults of cases 14 and 15, each switched on only while its case runs, fail the testbench (verification document, Results).
