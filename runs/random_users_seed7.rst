Random-users run with seed 7
============================

The random_users run fails with seed 7 in Verilator because the reference model issues a slice's next part-2 job later than the block may. Slice 6 ends the job of user 14 once all 26 of its CSI part-2 words are in the slice's UCI FIFO, and starts the job of user 6 while the last of those words still wait for the merge of UCI stream 1. The held UL-SCH words of user 6 then leave on data stream 6 before the model has issued that job, because the model frees a slice only when the previous job's last word has left the block. The specification allows this order, so the fault lies in the reference model and not in the design, and it does not depend on the simulator. A change of the model that ends such a job at the first held word of the next one makes seed 7 pass.

Runs
----

The bench was built in Verilator 5.046 with the sign-off's options, as in ``trace-random-users-verilator``, and run with ``+period_ns=1.176``. The event simulator (see ``tools/``) ran with two threads. Every run was pinned to CPUs 4 and 5.

.. list-table::
   :header-rows: 1

   * - part
     - version
   * - RTL
     - last changed in ``60363a8``, and ``4b29a80`` for the check of the earlier RTL
   * - testbench
     - ``617ebfe`` for the make targets, the Verilator runs of the proposed change and the second event-simulator sweep, ``2688ada`` for the first Verilator runs and the first event-simulator sweep, and ``d271875`` with the RTL of ``4b29a80``
   * - reference model
     - the same in all three testbench versions

The task ``test_random_users`` is the same in ``2688ada`` and ``617ebfe``. Both versions gave the same result and figure for every seed run on both (Verilator seeds 1 to 30, event simulator seeds 1 to 300), and the same first error for every miss. The make include ``tests/seed7.mk`` holds the reproduction:

.. code-block:: text

   make random-users-seed7          # Verilator, seed 7, must fail with the recorded first error and late issue
   make random-users-seed7-trace    # the same with the job probe on slice 6, chain in build/seed7/trace/chain.log
   make random-users-misses-sim     # the 17 event-simulator misses, each with its recorded first error

Each target passes only while its runs fail exactly as recorded, so the misses stay listed until the model is changed. A Verilator bench takes 10 to 15 minutes to build on two CPUs and runs random_users in about 7 s. ``random-users-misses-sim`` takes about 2 minutes.

The probe ``tests/cases/uci_job_trace.sv`` is bound into the bench's top and prints nothing unless ``+job_trace`` is given. With ``+job_slice=S`` and a window of edges (``+job_from``, ``+job_to``) it prints the scheduler's results, issues and table entries of slice ``S``, the slice's job port, job register, pass ends and ``job_done`` with the read buffer's occupancy, each held word at the read buffer, at the slice's outputs and at the pins, and every change of the slice's region status. It samples at the falling edge and numbers each line with the bench's next edge, so a transfer that it shows moves at the edge with that number.

The sweeps ran outside make, with Verilator benches built as in ``random-users-seed7`` and with the event-simulator command of ``random-users-misses-sim``, the seed changed. Verilator's own seed (``+verilator+seed``) changes nothing here, and seed 7 gave the same log with 1 and with 7. The proposed changes were run on copies of the model and the testbench.

First disagreement
------------------

The first error of the run is a held word of user 6 on data stream 6 while the model expects none from that user:

.. code-block:: text

   ERROR at cycle 30146: data stream 6: unexpected held word, tag 400006 data 000000000000c299
   [30158] model issues user 6 rank 0 slot 1 fail 1 urgent 0, 16 words

The tag gives user 6, symbol 0, position 0 and the held bit. Eight more held words of user 6 follow before the model issues the job at edge 30158, and from then on the model expects those nine words again. The run ends with 19 errors and nine held words of user 6 never seen.

The first internal difference lies ten edges before the first error. The scheduler issues user 6's job at edge 30136, while the model still counts slice 6 as busy with the job of user 14.

Chain of events
---------------

Seed 7 in Verilator, from the probe and the bench's trace (``make random-users-seed7-trace``):

.. list-table::
   :header-rows: 1

   * - edge
     - block
     - reference model
   * - 30047
     - the last RE of user 14's slot 0 is accepted
     - user 14's slot ends, region complete
   * - 30059
     - slice 6 reports user 14's region complete, slot 0, 26 candidates
     -
   * - 30064
     - part-1 result ``005dc00e`` moves (user 14, entry 0, slot 0, no CRC failure, slack 3000)
     - issues user 14's job, 26 words, every one CSI part 2 for entry 0
   * - 30067
     - the scheduler issues user 14
     -
   * - 30072 to 30105
     - the job starts, and the first pass puts all 26 words into the slice's UCI FIFO
     -
   * - 30104
     - the last RE of user 6's slot 1 is accepted
     - user 6's slot ends, region complete
   * - 30114
     - slice 6 reports user 6's region complete, slot 1, 16 candidates
     -
   * - 30121
     - part-1 result ``005dc306`` moves (user 6, entry 0, slot 1, CRC failure, slack 3000)
     - takes the entry, but does not issue it, because slice 6 still runs user 14's job
   * - 30122
     - the scheduler writes the entry (region held with slot 1)
     -
   * - 30131
     - the second pass ends, having stepped over 26 words that are all CSI part 2
     -
   * - 30132
     - ``job_done``, with the read buffer empty and 9 of user 14's words in the UCI FIFO and the merge
     -
   * - 30136
     - the scheduler issues user 6, the only entry of slice 6 (user 22 has none)
     -
   * - 30141
     - the job starts on the complete region of slot 1, with the second pass only
     -
   * - 30146
     - user 6's first held word leaves data stream 6
     - error, no held word of user 6 expected
   * - 30158
     - user 14's last CSI part-2 word, with its end bit, leaves UCI stream 1
     - ends user 14's job and issues user 6

Some lines of the probe:

.. code-block:: text

   [30131] probe slice 6 pass end, first pass 0
   [30132] probe slice 6 job_done, read buffer used 000
   [30134] probe sched slice 6 start 0 done 1 busy 1 | user 6 present 1 eligible 0 key 10bb8 slot 1 held 1 complete 1 rslot 1 | user 14 present 0 ...
   [30136] probe sched issue user 6 key 10bb8 field 00011 time 470
   [30141] probe slice 6 job register owner 0 accept 1 (complete 1 held slot 1 count 16)
   [30146] probe pins data stream 6 held word, tag 400006
   [30158] probe pins uci stream 1 CSI part-2 word, tag 801418e

UCI stream 1 carries the words of slices 4 to 7, and its merge rotates among them. Slice 6 got about one word through in three edges, so the last 19 words of user 14 took from edge 30104 to edge 30158 to reach the pins.

Diagnosis
---------

The specification (Readout, Second pass and the input) ends a job once its ``P`` CSI part-2 words have entered the UCI FIFO, its ``C - P`` other words have left the data output and the read path has emptied. The slice is busy until its ``job_done`` comes back (Top level, Scheduler), and an entry is eligible once its region is complete with the entry's slot and the slice's readout is free (interface document, Part-2 jobs). The UCI FIFO holds 16 words (specification, Output stages), and four slices share the merge of each UCI stream (Top level, UCI merges). A job can therefore end, and the slice's next job can start and send held UL-SCH words on the slice's own data stream, while the last CSI part-2 words of the job before still wait in the UCI FIFO or the merge on their way to the UCI pins. The interface document promises the order of words only within each user's direct data, held data, direct UCI and held CSI part-2 words (Held words, and Revision B), and the verification document calls the interleaving of users free (Reference model).

The block did exactly this. User 14's job had no UL-SCH word, all 26 of its words had entered the UCI FIFO by edge 30105, and ``job_done`` came at edge 30132 with the read buffer empty, so the job ended as the specification defines it. User 6's entry was then the only entry of slice 6, with its region complete and of the entry's slot, and it was issued four edges later.

The reference model ends a job only when its last word has left the block (``check_job_end``, called from ``data_out`` and ``uci_out``), and issues the slice's next job at that moment. Here that was edge 30158, 26 edges after ``job_done``. The model therefore assumes an order of jobs at the pins that the specification leaves free, and the fault is the model's.

Nothing that the block did here is forbidden by the specification or the interface document, so the design is not at fault. Nor is the failure a difference between simulators. The event simulator shows the same disagreement with seed 57 on the same slice: user 6's job ends at edge 28931 with the read buffer empty, the scheduler issues user 22 at 28935, user 22's first held word leaves data stream 6 at 28945, and the model issues that job at 28946, when user 6's last CSI part-2 word leaves UCI stream 1. Seed 7 gives other traffic in the event simulator because the eight stream generators draw from one shared random generator in the order in which the simulator runs them (record of the random-users rate trace, Diagnosis), and no step of the disagreement depends on that order.

The RTL of ``4b29a80`` was not traced with the probe. In Verilator it gives the same first errors with seed 7 (record of the random-users rate trace, Not checked), and in the event simulator it gives the same first errors as the current RTL with seeds 15, 22, 57 and 60.

Change to the reference model
-----------------------------

A held word of a user whose job the model has not issued should end the slice's running job of another user, provided that job has started (a word of it has been seen) and has no UL-SCH word left. Only CSI part-2 words of that job can then still be outside the block, and they can wait in the UCI FIFO and the merge after the job has ended. The model then issues the slice's next job as it does at any job end, and compares the word against it. The change to the model of ``617ebfe``:

.. code-block:: diff

   --- a/tb/uci_model.sv
   +++ b/tb/uci_model.sv
   @@ -412,6 +412,7 @@
        bit urgent;
        int words;
        longint issued;
   +    bit started;
      endclass
    
      class user_state;
   @@ -863,6 +864,24 @@
          try_issue();
        endfunction
    
   +    // a word of the running job's own user shows that the slice has started that job
   +    function void job_word(int user);
   +      job_record job;
   +      job = jobs[user % SLICES];
   +      if (job != null && job.user == user) job.started = 1;
   +    endfunction
   +
   +    // A held word of a user whose job is not issued yet ends the slice's running job of another
   +    // user, once that job has started and has no UL-SCH word left, because its last CSI part-2
   +    // words can still wait in the UCI FIFO and the merge after the job has ended.
   +    function void job_seen(int user);
   +      job_record job;
   +      job = jobs[user % SLICES];
   +      if (job == null || job.user == user || !job.started) return;
   +      if (users[job.user].held_data.size() != 0) return;
   +      finish_job(user % SLICES);
   +    endfunction
   +
        function void check_job_end(int user);
          int slice;
          slice = user % SLICES;
   @@ -896,9 +915,11 @@
            expected = us.direct_data.pop_front();
            return compare($sformatf("data stream %0d direct user %0d", stream, user), expected, data, {4'b0, tag});
          end
   +      if (us.held_data.size() == 0) job_seen(user);
          if (us.held_data.size() == 0)
            return $sformatf("data stream %0d: unexpected held word, tag %06h data %016h", stream, tag, data);
          expected = us.held_data.pop_front();
   +      job_word(user);
          result = compare($sformatf("data stream %0d held user %0d", stream, user), expected, data, {4'b0, tag});
          if (result != "") result = {result, later_candidate(user, data)};
          check_job_end(user);
   @@ -921,9 +942,11 @@
            expected = us.direct_uci.pop_front();
            return compare($sformatf("uci stream %0d direct user %0d", stream, user), expected, data, tag);
          end
   +      if (us.held_csi2.size() == 0) job_seen(user);
          if (us.held_csi2.size() == 0)
            return $sformatf("uci stream %0d: unexpected CSI part-2 word, tag %07h data %016h", stream, tag, data);
          expected = us.held_csi2.pop_front();
   +      job_word(user);
          result = compare($sformatf("uci stream %0d CSI part 2 user %0d", stream, user), expected, data, tag);
          if (result != "") result = {result, later_candidate(user, data)};
          check_job_end(user);

A first form without the ``started`` condition also passed seed 194 of the event simulator, by ending a job whose words had not begun and so hiding a different choice of entry (below). The condition keeps that seed a miss.

With the change, seed 7 passes in Verilator and the model issues user 6's job at edge 30146, with the first held word. The stimulus does not change, and every run that passes with both models prints the same ``random_re_per_cycle``.

.. list-table::
   :header-rows: 1

   * - random_users, runs that fail
     - model of ``617ebfe``
     - with the change
     - with the change and the time origin of 6 cycles (below)
   * - Verilator, seeds 1 to 30
     - 7
     - none
     - not run
   * - event simulator, seeds 1 to 300
     - 17 (listed below)
     - 13 (57, 164, 170 and 255 pass)
     - 8 (15, 18, 22, 109, 113, 138, 191 and 284)

How often
---------

In Verilator, seeds 1 to 30 give one failure, seed 7. In the event simulator, seeds 1 to 300 give 17 failures, and the first error of each is a held word of a user whose job the model has not issued. The probe was run on all of them. Four share the cause of seed 7 (57, 164, 170 and 255), and the change above makes them pass. In the other thirteen the scheduler chose a different entry of the slice from the model, and in each it issued the entry with the smallest key in its table, equal keys to the lower user:

.. list-table::
   :header-rows: 1

   * - seeds
     - scheduler
     - reference model
   * - 60, 98, 186, 194, 234, 292
     - two entries whose results moved 9 to 45 cycles apart, issued by their keys
     - deadlines that differ from the scheduler's by one unit for one of the two entries, whose result moved 1 or 2 cycles after the start of a model time unit
   * - 22, 284
     - two entries whose results moved one cycle apart, with equal keys, issued the lower user
     - had issued the higher user at the edge where its result moved, a cycle before the other (in 284 right after a job without words, which the model ends at once and the block 7 edges after its issue)
   * - 15, 109, 113, 138, 191
     - issued the only entry in its table, 4 edges after ``job_done``
     - freed the slice 3 or 4 edges after ``job_done``, when the previous job's last word left the block, by which time a lower user's result of the same time unit had moved, and issued that user

The first group comes from the model's time origin. The bench starts the model's time base 4 cycles after it releases ``rst_n`` (``model.core_reset(cycle + 4)`` in ``power_on``), while the specification passes the core reset through two synchronizer stages and four pipeline registers (Top level, Resets), 6 cycles. On a copy of the testbench with the origin set 2 cycles later and with the change above, all six seeds of the first group pass. A move of 1 cycle left seeds 60, 186 and 194 failing, and moves of 2 to 5 cycles passed all six, so these seeds do not fix the origin to the cycle. The move makes seed 18 fail in the way of the third group. The scheduler issues user 16, the only entry in its table, at edge 28965, four edges after ``job_done``, while the model frees slice 0 at 28964 and issues user 0, whose result moved at that edge and now falls in the same model time unit as user 16's. The resets run starts the model in the same way after its core reset (``model.core_reset(released + 4)``) and was not run with the move.

The other two groups come from the model issuing at the edge where a result moves or a job's last word leaves the block, without the scheduler's input register, table write, two select stages and one issue a cycle (Top level, Scheduler), and without the block's own job end. A model that allows for this must keep its choice among the eligible entries of a slice open until the first word of the job shows which entry the block took, and check that this entry could have been the best one at some edge of that window. That model has not been written, and these seeds stay listed as misses.

Not checked
-----------

* The proposed changes were not made to ``tb/uci_model.sv`` or ``tb/uci_tb.sv``. Apart from random_users, no run of the testbench was made with them.
* The change gives up a check. The model can no longer tell a slice that starts a job before the previous job's read path has emptied from one that starts it afterwards, because the ports do not show which of that job's CSI part-2 words have entered the UCI FIFO. A bound on the words still to come, from the 16 words of the UCI FIFO and the stages of the merge, would restore part of that check and was not tried.
* At the job end before the disagreement the probe saw ``job_done`` with one or two words still in the read buffer in 12 of the 17 event-simulator misses, because the readout registers ``job_done`` from the end of the second pass, in the cycle after its last grant (``job_done <= (job_new && !accept) || finish``). The specification's end of a job (Readout, Second pass and the input) and a decision of the protocol models document (Decisions, ``job_done`` follows once the read path has emptied) ask for it later, while the verification document's held-buffer group expects a job to start while the last job's words wait in the read buffer. The documents disagree on this point, and which is meant was not settled here. Seed 7 does not depend on it, because its read buffer was empty at ``job_done``.
* Verilator seeds above 30 and event-simulator seeds above 300 were not run, and the Verilator runs of the time-origin move were not made.
