Random-users input rate traced
==============================

The verification document (section Results) gives the random_users rate as 6.002 REs a cycle on the RTL before the review-row changes and 4.778 now, with the cause untraced. The trace below shows that the RTL plays no part in that difference. The two figures are the same commit's run in two simulators, which give the run different traffic. In both, almost every held input cycle is a crossbar conflict between stream heads that address one slice.

Runs
----

The probe ``tests/cases/uci_input_trace.sv`` is bound into the bench's top and reads the crossbar, the slices' input buffers, dispatch queues, write queues and output stages by hierarchical names. It books each cycle of the bench's own measurement window (every stream offering a word) and classifies each stream cycle without ``llr_ready`` by the state of that stream's head in the cycle before. Either another stream was granted the slice, or the slice had no credit, in which case the slice's input hold is named. At the end of the window it prints its tables and compares its window, its REs and each stream's held cycles with the bench's own counts.

Two versions were traced, each with seed 1 and then seeds 2 to 10:

.. list-table::
   :header-rows: 1

   * - version
     - RTL
     - testbench
   * - current
     - last changed in ``60363a8`` (review rows DR-13, DR-15, DR-17 and DR-18)
     - ``2688ada``, run at ``829e2cc``
   * - earlier
     - ``4b29a80``, the last commit before the review-row RTL (``4c328c9``, ``60363a8``)
     - ``d271875``, as checked out at ``4b29a80``

The earlier version ran in a worktree (``git worktree add --detach build/trace/old 4b29a80``, removed afterwards), and the testbench before ``d271875`` in a worktree of ``604dbdf``. Seeds 2 to 10 (N below) ran with these commands, and the Verilator seeds with the two benches that the Verilator target built:

.. code-block:: text

   make trace-random-users
   make trace-random-users TRACE_ROOT=build/trace/old TRACE_NAME=random_users_4b29a80
   make trace-random-users-verilator
   make trace-random-users-verilator TRACE_ROOT=build/trace/old TRACE_NAME=random_users_4b29a80
   make trace-random-users TRACE_SEED=N TRACE_NAME=sweep_new_N
   make trace-random-users TRACE_SEED=N TRACE_ROOT=build/trace/old TRACE_NAME=sweep_old_N
   build/trace/verilator_*/obj/bench +verilator+seed+1 +test=random_users +seed=N +period_ns=1.176
   make trace-random-users-negative

``trace-random-users`` runs in the team's event simulator (see ``tools/``) on CPUs 4 and 5 with two threads, in about 3 s. ``trace-random-users-verilator`` builds the bench in Verilator 5.046 with the options and ``+period_ns`` of the sign-off's bench, in about 10 minutes on two CPUs.

Held cycles by cause
--------------------

Seed 1, summed over the eight streams in the bench's window:

.. list-table::
   :header-rows: 1

   * - count
     - event simulator, earlier
     - event simulator, current
     - Verilator, earlier
     - Verilator, current
   * - window cycles
     - 1,905
     - 1,905
     - 2,437
     - 2,437
   * - REs accepted
     - 11,434
     - 11,434
     - 11,644
     - 11,644
   * - ``random_re_per_cycle``
     - 6.002
     - 6.002
     - 4.778
     - 4.778
   * - held, crossbar granted the slice to another stream
     - 3,789
     - 3,789
     - 7,840
     - 7,840
   * - held, no credit, UCI FIFO full
     - 6
     - 6
     - 3
     - 3
   * - held, no credit, dispatch queue refilling after that
     - 11
     - 11
     - 9
     - 9
   * - held, no credit, write-queue head waiting for the job (either pass, or a slot end)
     - 0
     - 0
     - 0
     - 0
   * - held, no credit, write queue full otherwise, data output full, no slice hold
     - 0
     - 0
     - 0
     - 0
   * - mean number of slices addressed by the eight heads
     - 6.010
     - 6.010
     - 4.781
     - 4.781

Both versions print the same tables, line for line, and the same signature of the cycle and stream of every accepted RE. Per stream, the current version in the event simulator:

.. code-block:: text

   input trace: stream                                                   0      1      2      3      4      5      6      7   total
   input trace: accepted                                              1265   1622   1283   1323   1570   1427   1540   1404   11434
   input trace: crossbar, slice granted another stream                 640    283    622    582    320    477    364    501    3789
   input trace: no credit, UCI FIFO full                                 0      0      0      0      6      0      0      0       6
   input trace: no credit, dispatch queue refill                         0      0      0      0      9      1      1      0      11
   input trace: cycles by slices addressed, 0 to 8: 0 0 0 0 183 446 690 341 245, mean 6.010
   input trace: check PASS: the window, its REs and every stream's held cycles equal the bench's counts

and in Verilator:

.. code-block:: text

   input trace: accepted                                              1507   1462   1264   1246   1810   1376   1459   1520   11644
   input trace: crossbar, slice granted another stream                 930    975   1173   1179    627   1061    978    917    7840
   input trace: cycles by slices addressed, 0 to 8: 0 0 0 356 961 520 215 230 155, mean 4.781

Over seeds 1 to 10 the two versions again gave identical signatures and tables in each simulator:

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - mean
   * - event simulator, both versions
     - 6.002
     - 5.680
     - 5.058
     - 4.854
     - 5.102
     - 5.235
     - 5.521
     - 5.422
     - 5.129
     - 5.675
     - 5.368
   * - Verilator, both versions
     - 4.778
     - 5.317
     - 5.091
     - 5.547
     - 5.303
     - 4.447
     - 5.040
     - 4.934
     - 5.684
     - 5.774
     - 5.191

Of the 50,148 held stream cycles of the event simulator's ten runs, 50,114 were crossbar conflicts, 6 a full UCI FIFO and 28 its refill. Of Verilator's 51,615, seed 7 included (see below), 51,558 were conflicts, 21 a full UCI FIFO and 36 its refill. No run had a held cycle from the write queue. In every run the rate equals the mean number of slices addressed by the stream heads to within 0.012, and every addressed slice took a word in each cycle except those few without a credit.

The testbench before ``d271875`` (worktree of ``604dbdf``) gives 5.111 in the event simulator and 5.765 in Verilator, with every held cycle a crossbar conflict.

Diagnosis
---------

The drop is not in the design. The RTL before and after the review rows accepts every RE of random_users in the same cycle, with seeds 1 to 10 in both simulators, and the review-row states never hold the input in this run (no write-queue head waits on a job). 6.002 is the event simulator's figure and 4.778 is Verilator's, and either simulator gives its figure on both versions. The sign-off's bench, and so the recorded figure, runs in Verilator (verification document, Results). The sign-off table's figure went from 5.765 to 4.778 with the record of run S16, which followed the testbench change of ``d271875`` and came before the review-row RTL, and Verilator gives exactly these two figures on the testbenches before and after that change.

The simulators give the run different traffic. The bench forks its eight stream generators in one time step, and each draws its users from the one random generator that the bench shares, in the order in which the simulator runs the processes. The first draw already differs (stream 1 starts with user 1 in the event simulator and user 9 in Verilator), and after that the picks follow each user's progress. The verification document's statement that a seed gives the same stimulus in every simulator therefore does not hold for random_users, and 6.002 and 4.778 were not measured on the same traffic. For the same reason one seed's figure cannot compare two designs, since seeds 1 to 10 range from 4.447 to 6.002.

What holds the input is head-of-line blocking in the crossbar. A stream whose head addresses a slice that is granted to another stream waits, as the interface document specifies (Requests that meet, several stream heads want one slice), and the rate is the number of different slices that the eight heads address. That is the outcome expected under design review row DR-1 for traffic outside the stream contract. The few credit shortages come from one slice's UCI FIFO being full while the UCI merge serves four slices at one word a cycle, which the contract's UCI clause would prevent. No held cycle stops the input without need under the specification, so no review row is proposed.

Not checked
-----------

* random_users with seed 7 fails in Verilator on both versions, with the same first errors. Held data words of user 6 leave slice 6 about 12 cycles before the reference model issues that job (``ERROR at cycle 30146: data stream 6: unexpected held word, tag 400006``, then ``model issues user 6 rank 0 slot 1 fail 1`` at cycle 30158). The event simulator passes seed 7, whose traffic differs. This was not traced, and it is not known whether the bench or the design is at fault.
* Only random_users was traced, and workload once as a check of the probe (8.000 REs a cycle, no held cycle). Revision B, the netlists and the cycles outside the bench's window were not traced.
* A stream cycle without a credit is laid to the slice's latest input hold if that hold ended within 16 cycles. No traced run had more than 24 held cycles without a credit, so the rule moves at most that many between causes.
* The probe's agreement with the bench covers the window, the REs and the held cycles of each stream, not the split by cause. ``make trace-random-users-negative`` shows that the agreement fails for a probe that drops stream 0's words and that the table check fails on a log without its last row.
* The probe reads the RTL's internal names, which both traced versions share. A renamed signal stops the build rather than giving a wrong table.
