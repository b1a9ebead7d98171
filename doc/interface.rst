Leszno-UCI interface
====================

This document gives what is seen at the ports and registers of ``uci_top`` and of its hardened slice ``uci_slice``. A testbench that drives only these ports and registers can check every rule below. Widths that depend on ``USERS_PER_SLICE`` (U below) are given for the built value of 3.

Top-level ports
---------------

Every stream uses valid and ready. A word moves at a rising edge of ``clk`` where both are 1. A valid word and its tag stay unchanged until they move. Stream ``s`` of a bundled port occupies the slice ``[W*s+W-1:W*s]`` of a bus of W-bit fields.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns in ``func``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``llr_valid``, ``llr_ready``
     - in, out
     - 8, 8
     - LLR streams from the equalizer, one bit a stream
   * - ``llr_data``
     - in
     - 8 x 64
     - one RE: eight signed 8-bit LLRs, LLR ``j`` in bits ``[8j+7:8j]``
   * - ``llr_user``
     - in
     - 8 x 6
     - user number, 0 to ``NUM_USERS - 1``
   * - ``llr_symbol``
     - in
     - 8 x 4
     - OFDM symbol of the slot, 0 to 13
   * - ``llr_subcarrier``
     - in
     - 8 x 12
     - subcarrier within the user's allocation, 0 to 12 x PRB - 1
   * - ``llr_last``
     - in
     - 8
     - last RE of the user's slot
   * - ``part1_valid``, ``part1_ready``
     - in, out
     - 1, 1
     - CSI part-1 results from the decoders
   * - ``part1_data``
     - in
     - 32
     - one result, see Part-1 result
   * - ``dat_valid``, ``dat_ready``
     - out, in
     - 8, 8
     - UL-SCH data streams, stream ``s`` from slice ``s``
   * - ``dat_data``
     - out
     - 8 x 64
     - descrambled LLRs, same layout as ``llr_data``
   * - ``dat_tag``
     - out
     - 8 x 24
     - see Data tag
   * - ``uci_valid``, ``uci_ready``
     - out, in
     - 2, 2
     - UCI streams, stream 0 from slices 0 to 3, stream 1 from slices 4 to 7
   * - ``uci_data``
     - out
     - 2 x 64
     - descrambled LLRs
   * - ``uci_tag``
     - out
     - 2 x 28
     - see UCI tag
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1, 1
     - APB clock (10 ns) and reset, active low, asynchronous at the pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - APB3 wait and error
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1 each
     - scan shift enable and chain ends; ``scan_en`` is 0 in functional use

Data formats
------------

LLRs
~~~~

An RE carries ``Qm`` coded bits (``Qm`` is 1, 2, 4, 6 or 8). LLR ``j`` for ``j < Qm`` belongs to coded bit ``Qm * n + j``, where ``n`` is the RE's index in the slot's mapping order. A positive LLR favours bit 0. LLRs ``j >= Qm`` are ignored at the input and are 0 at the outputs.

Descrambling negates LLR ``j`` where the scrambling bit ``c(Qm * n + j)`` of TS 38.211, clause 6.3.1.1 is 1 (the negation of -128 is +127). The sequence restarts at every slot with ``c_init = n_RNTI * 2^15 + n_ID`` and runs over every RE of the slot in mapping order, whatever its class. Below, ``i = Qm * n + j`` is the coded bit of the LLR in question.

For an RE of a one-bit or two-bit HARQ-ACK or CSI part 1 the placeholder bits of TS 38.212, clauses 5.3.3.1 and 5.3.3.2 are treated as TS 38.211, clause 6.3.1.1 defines them. The HARQ-ACK size is set in ``CFG_SHAPE`` and the CSI part-1 size in ``CFG_CSI1``, both in the configuration of the RE's slot.

.. list-table::
   :header-rows: 1

   * - HARQ-ACK or CSI part 1
     - LLR 0
     - LLR 1
     - LLRs 2 and up
   * - one bit
     - descrambled with ``c(i)``
     - a ``y`` bit: descrambled with ``c(i-1)``, the bit of LLR 0
     - ``x`` bits: set to 0
   * - two bits
     - descrambled with ``c(i)``
     - descrambled with ``c(i)``
     - ``x`` bits: set to 0

The size of CSI part 2 is known only from the part-1 result, so its REs are descrambled as ordinary bits on arrival and the part-2 job applies the placeholder rule to the words that it sends as CSI part 2 (kind 2). The rule applies when the payload size of the job's rank entry (``CFG_PAYLOAD01`` or ``CFG_PAYLOAD23`` in the configuration of the region's slot) is 1 or 2. The banks keep the ``y`` bit's correct sign only where the RE leaves an LLR unused, so at ``Qm`` = 8 the ``y`` LLR is set to 0 instead of corrected:

.. list-table::
   :header-rows: 1

   * - CSI part 2
     - ``Qm``
     - LLR 0
     - LLR 1
     - LLRs 2 and up
   * - one bit
     - 1
     - descrambled with ``c(i)``
     - 0 (not carried)
     - 0 (not carried)
   * - one bit
     - 2, 4, 6
     - descrambled with ``c(i)``
     - a ``y`` bit: descrambled with ``c(i-1)``, the bit of LLR 0
     - ``x`` bits: set to 0
   * - one bit
     - 8
     - descrambled with ``c(i)``
     - a ``y`` bit: set to 0
     - ``x`` bits: set to 0
   * - two bits
     - every ``Qm``
     - descrambled with ``c(i)``
     - descrambled with ``c(i)`` (0 at ``Qm`` = 1)
     - ``x`` bits: set to 0

Every other held word is descrambled as ordinary bits: the words of a job whose entry has a payload size other than 1 or 2, every held UL-SCH word (including a word that is CSI part 2 for another entry), and every word of a job with ``crc_fail``. An erasure stays all zero. LLRs ``j >= Qm`` are 0 in every case.

Data tag
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - user
     - user number
   * - 9:6
     - symbol
     - OFDM symbol
   * - 21:10
     - position
     - subcarrier of a direct word, or ordinal of a held word (see Held words)
   * - 22
     - held
     - 1 for a word read back from the banks
   * - 23
     - end
     - direct word: its RE carried ``llr_last``; held word: the region's last UL-SCH word

UCI tag
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - user
     - user number
   * - 7:6
     - kind
     - 0 HARQ-ACK, 1 CSI part 1, 2 CSI part 2
   * - 11:8
     - symbol
     - OFDM symbol
   * - 23:12
     - position
     - subcarrier of a direct word, or ordinal of a held word
   * - 25:24
     - slot
     - the user's slot number, which the part-1 result must return
   * - 26
     - urgent
     - the word belongs to an urgent part-2 job
   * - 27
     - end
     - direct word: its RE carried ``llr_last``; CSI part 2: the job's last CSI part-2 word

Part-1 result
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - user
     - user number
   * - 7:6
     - rank
     - entry of the user's payload table that the reported rank indicator selects
   * - 8
     - crc_fail
     - CSI part 1 failed its CRC
   * - 10:9
     - slot
     - slot number from the UCI tag of the user's CSI part 1
   * - 26:11
     - slack
     - time to the deadline, in units of 64 core cycles
   * - 31:27
     - reserved
     - ignored

Slots and the stream contract
-----------------------------

A user's slot is the REs of that user from the first after a word with ``llr_last`` (or after reset) to the next word with ``llr_last``. The slice numbers each user's slots modulo 4, starting at 0 after reset, and counts every slot that starts while the user is configured. The slot number appears in the UCI tag of every direct word.

The contract under which the block owes 8 REs per cycle:

* A user's REs of one slot arrive on one stream, in mapping order: subcarrier 0 to ``12 * PRB - 1`` of each data symbol, data symbols in increasing order, the last RE with ``llr_last``. Data symbols are the allocated symbols that are not DMRS symbols. DMRS symbols carry no RE on the stream, and no PT-RS is configured.
* In every cycle the eight stream heads address eight different slices, for example when stream ``s`` carries only users whose number is ``s`` modulo 8.
* Over any 64 cycles, UCI REs (HARQ-ACK, CSI part 1 and held CSI part 2) are at most 16 of each slice's REs.

Under other traffic the block loses and reorders no word within a stream, and is slower. The block does not reach this rate on all traffic under the contract. A user's later slot whose candidates reach the bank words of the user's held region waits for that region's job (Requests that meet), which happens when the held region's slot and the slots after it hold more than 680 candidates together, a discarded slot's included. A user alone on its stream whose back-to-back slots of 720 REs each hold 680 candidates moved 0.979 REs a cycle on that stream (specification, Second pass and the input).

A user's next slot may come on another stream only after two more words have moved on the stream that carried its previous slot's last RE, because the block keeps no order between streams. Otherwise the crossbar can pass the next slot's first RE to the slice ahead of that last RE. The previous slot then ends bad, and every RE of the next slot is dropped as a tag error.

Routing of REs
--------------

User ``u`` is served by slice ``u mod 8`` as its local user ``u / 8``. Each RE is classified as TS 38.212, clause 6.2.7 places HARQ-ACK, CSI part 1, CSI part 2 and UL-SCH without frequency hopping (see the specification). The class decides where the RE goes.

.. list-table::
   :header-rows: 1

   * - class
     - goes to
   * - HARQ-ACK, CSI part 1
     - the UCI stream at once, kind 0 or 1, position = subcarrier
   * - part-2 candidate (CSI part 2 for at least one valid rank entry)
     - the user's region in the banks, as candidate ``i`` (the i-th candidate of the slot)
   * - part-2 candidate punctured by a one-bit or two-bit HARQ-ACK
     - the UCI stream as HARQ-ACK, and an all-zero word (an erasure) into the region as candidate ``i``
   * - UL-SCH
     - the data stream at once, position = subcarrier
   * - candidate beyond the region's ``REGION_CANDIDATES`` (680 at U = 3)
     - the data stream as UL-SCH, and the user's sticky overflow bit is set. A candidate there that a one-bit or two-bit HARQ-ACK punctures leaves as HARQ-ACK only and sets the overflow bit too

Held words
~~~~~~~~~~

When a part-2 job runs, the slice reads the user's region in two passes, in candidate order. The first pass sends every candidate that is CSI part 2 for the job's rank entry to the UCI stream (kind 2). The second sends every other candidate to the data stream. A job with ``crc_fail`` has only the second pass. If the user's next slot starts while the first pass runs, the first pass stops and the second pass also sends, each to the UCI stream, the CSI part-2 candidates that the first pass has not sent. A held word's position is its ordinal among the REs of its symbol that are available to CSI part 2 (the REs that are neither CSI part 1 nor, for HARQ-ACK of more than two bits, HARQ-ACK), counted from 0. The region is free once the second pass ends.

A job's held CSI part-2 words leave in candidate order, and so do its held UL-SCH words. The end bit of each kind is on the last word of that kind. In a second pass that sends both kinds, a CSI part-2 word can wait for a held UL-SCH word that was read before it.

Direct UL-SCH words have priority at the slice's data output, and held UL-SCH words use the free cycles. The slice's UCI output holds its words in a FIFO, so a blocked UCI stream does not stop UL-SCH until that FIFO is full.

Part-2 jobs
-----------

A part-1 result for user ``u`` is accepted when the scheduler has no entry for ``u``, slice ``u mod 8`` holds a region for ``u``, and the region's slot number equals the result's. A region is held while it fills or is complete. While a job reads the region of ``u``, the slice holds instead the region of the user's next slot, from the cycle after that slot's first word is classified, so a result for the next slot is accepted while the job runs. An ended next slot whose result was accepted before a further slot was classified stays the held region while it waits behind the job. From the issue of a job until the slice's status has shown the job started, about eight cycles, a result for the slot after the job's is also accepted, and its entry is removed as stale if the slice then holds no region for that slot. The issue is not seen at the ports. It comes at the earliest three cycles after the result of the job's own slot moved, when that region is complete and the slice's readout free. The entry's deadline is the arrival time plus ``slack``. Time counts units of 64 core cycles in 16 bits from the cycle in which the core leaves reset, six cycles after ``rst_n`` is first sampled high (two synchronizer stages and four pipeline registers), and is compared modulo 2^16. An entry's overdue bit is set, and stays set, once the time reaches its deadline. An entry is urgent when it is overdue or its deadline is less than ``URGENT_THRESHOLD`` units ahead.

A slot's region ends with the slot's first RE in its last data symbol, if that symbol comes after the last symbol that holds CSI part 2 for any valid rank entry, and otherwise with the slot's last RE. No candidate can follow that RE, so the region is complete once its candidates have reached the banks, while the rest of the slot still arrives. Those REs are classified and sent as usual (HARQ-ACK can be among them), and the job can run beside them. A job that starts there holds the slice's readout while its held UL-SCH words wait for free data cycles, which the slot's own direct UL-SCH can take for the rest of that symbol.

An entry is eligible when its slice reports the region complete (its region has ended and every candidate has reached the banks) with the entry's slot number, and the slice's readout is free. Among eligible entries the scheduler issues the one with the earliest deadline. Overdue entries come first, equal deadlines go to the lower user number. At most one job a cycle is issued. A slice's readout is free again once the slice has released the last job's region and sent ``job_done``, while up to four of that job's words can still wait in the read buffer and more in the output stages. Those words leave ahead of the next job's words of their kind.

Latency: with no other traffic, the slot's last RE included, the region complete and the slice's readout free, the first CSI part-2 word is valid at the UCI pins at most 15 cycles after the edge at which the part-1 result moved.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two queued writes and a part-2 read on one bank
     - the older write gets the bank, then the younger; the read waits
   * - two writes on different banks and a read on a third
     - all three in the same cycle
   * - the write queue is full (4 entries)
     - the slice stops taking words from its input buffer; credits stop and the streams wait; nothing is lost
   * - several stream heads want one slice
     - one is granted a cycle, round robin, and only while the slice has a credit; the others wait in order
   * - UCI merge, several slices offer a word
     - urgent held words, and every word of a slice whose HARQ-ACK or CSI part-1 words wait behind its head, first; round robin among slices within each class; after three such grants in a row, a waiting non-urgent held word gets the next one
   * - equal deadlines
     - the lower user number first
   * - a result for a user that already has an entry, whatever its slot number
     - dropped, ``PART1_DUPLICATE`` counts it
   * - a result for a user with no held region, or with another slot number
     - dropped, ``PART1_DROPPED`` counts it
   * - an entry whose region was discarded or restarted before issue
     - removed, ``JOBS_STALE`` counts it
   * - ``crc_fail`` set
     - a job that sends the whole region to the data stream as UL-SCH
   * - more candidates than the region holds
     - the rest go to the data stream as UL-SCH, the overflow bit is set
   * - a tag that is not the user's next expected position
     - the word is dropped and ``TAG_ERRORS`` counts it; the expected position does not move. Up to the RE that ends the slot's region (Part-2 jobs) this marks the slot bad, and the region is then discarded at that RE and counted in ``DISCARDED_REGIONS``; after it the region stays good. ``llr_last`` on such a word still ends the slot
   * - ``llr_last`` before the last RE of the slot's mapping
     - the slot ends there, and its region too if it has not ended before, good unless a tag was out of order up to the region's end, and its job reads the candidates held. A word after the mapping's last RE is a tag out of order
   * - a word of a user that is not configured
     - dropped and counted in ``UNCONFIGURED_DROPS``; with ``llr_last`` it ends the user's slot
   * - the user's next slot starts while its region is held and no job has started
     - the region is discarded, ``DISCARDED_REGIONS`` counts it, unless it is complete and the scheduler holds an entry for the user. Such a region is kept: its job reads it with its own slot's configuration, and the new slot's candidates are written beside it, waiting only where they reach its words, as behind a running job. It waits for its job while another user's job holds the slice's readout. It is still discarded if the entry leaves without a job or a further slot of the user starts first (specification, Held regions). When the next slot's first RE moves in the cycle after the slot's last RE, a result for the slot keeps the region only if it moves on ``part1_*`` at most 4 cycles after the last RE moved on ``llr_*``. If the region ended with the last RE, one that moves 5 to 11 cycles after is accepted and then removed as stale. If it ended before, the result finds the region complete and its job is issued at once: at 5 cycles the job arrives after the next slot has discarded the region and counts in ``JOBS_DROPPED``, and from 6 to 11 cycles the entry is removed as stale. A later one is dropped
   * - the user's next slot starts while its job reads the region
     - a running first pass stops and the second pass starts (Held words); the new slot's candidates are written at once, except where the held region's slot and the slots after it hold more than 680 candidates together, a discarded slot's included: a candidate that reaches word ``d`` of the region being read is written only after the job's second pass has passed word ``d``, and the input waits while it is at the head of the write queue; the slice reports the new slot (held, not complete) at once
   * - that next slot's region ends while the job still reads
     - the end is taken at once and the input does not wait; a good end makes the new region complete when the second pass ends, a bad end discards it at once and counts it in ``DISCARDED_REGIONS``, and the job goes on
   * - a further slot of the user starts while the job still reads and the next slot's region has ended
     - if the scheduler held an entry for the ended slot before the further slot's first RE moved, the ended slot's region waits behind the job and is read next with its own slot's configuration, and the new slot fills beside it. Otherwise the ended slot's region is discarded and counted in ``DISCARDED_REGIONS``, and the new slot fills behind the job in its place
   * - another slot of the user starts while a region waits behind the job
     - the waiting region is discarded and counted in ``DISCARDED_REGIONS``, and the slot before the new one is the job's next slot
   * - a configuration write while the user's slot runs
     - it goes to the user's next configuration, which takes effect at the user's next slot start
   * - the user's slot starts while the sizer works on a write for that user
     - the slot takes the next configuration as it was before the write, whole; the write takes effect at the slot after
   * - a slot of a user whose next configuration is not configured starts while a region of that user is held
     - the slot's words are dropped; the region keeps its state and is read with the configuration of its own slot

Resets
------

``rst_n`` and ``apb_presetn`` are synchronized inside the block. Each must be held low for at least 8 cycles of its own clock. Both are ignored while ``scan_en`` is 1.

A core reset alone clears every core register, configuration, counter, scheduler entry and region and sets ``CTRL.enable`` to 0. While it lasts and until software sets ``CTRL.enable``, ``llr_ready`` and ``part1_ready`` are 0. ``dat_valid`` and ``uci_valid`` are 0 while it lasts and stay 0 until the block has taken a word. An APB access to a core register during a core reset completes with ``apb_pslverr`` 1 and ``apb_prdata`` 0, and a write has no effect. An access that the core acknowledged just before the reset can instead complete without an error, a read then returning the register's value. An access is never repeated after the reset. The APB-domain registers work throughout.

An APB reset alone returns the APB slave to idle and abandons an access in progress. The core keeps its configuration and its traffic continues. The first access after the APB reset ends completes normally.

No port accepts a transfer while the logic behind it is in reset.

Registers
---------

APB3 with wait states. Every register is 32 bits at a word address. Reserved bits read 0. A write to a read-only register or bit is ignored and completes without an error. An address that maps no register completes with ``apb_pslverr`` 1. A counter is 16 bits, stops at 65535, and is cleared by any write. Core registers take a few APB cycles longer than APB-domain registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - APB
     - RO
     - 0x55434931
     - identification
   * - 0x0004
     - ``CORE_STATUS``
     - APB
     - RO
     - 1
     - bit 0: the core is in reset
   * - 0x0100
     - ``CTRL``
     - core
     - RW
     - 0
     - bit 0: enable; ``llr_ready`` and ``part1_ready`` stay 0 while it is 0. Clearing it stops only these two inputs, and the words, results and jobs already taken go on
   * - 0x0104
     - ``URGENT_THRESHOLD``
     - core
     - RW
     - 0
     - bits 15:0, in time units
   * - 0x0108
     - ``TIME``
     - core
     - RO
     - 0
     - bits 15:0, the time base
   * - 0x010C
     - ``PART1_DROPPED``
     - core
     - counter
     - 0
     - results with no matching held region
   * - 0x0110
     - ``PART1_DUPLICATE``
     - core
     - counter
     - 0
     - results for a user with an entry
   * - 0x0114
     - ``JOBS_STALE``
     - core
     - counter
     - 0
     - entries removed before issue
   * - 0x0118
     - ``SCHED_STATUS``
     - core
     - RO
     - 0
     - bits 5:0: entries in the table
   * - 0x0200 + 0x20 s
     - ``TAG_ERRORS``
     - core
     - counter
     - 0
     - slice ``s``, words dropped for a tag out of order
   * - 0x0204 + 0x20 s
     - ``UNCONFIGURED_DROPS``
     - core
     - counter
     - 0
     - slice ``s``, words of unconfigured users
   * - 0x0208 + 0x20 s
     - ``DISCARDED_REGIONS``
     - core
     - counter
     - 0
     - slice ``s``, regions discarded
   * - 0x020C + 0x20 s
     - ``JOBS_DROPPED``
     - core
     - counter
     - 0
     - slice ``s``, jobs that found no matching region
   * - 0x1000 + 0x40 u
     - user ``u`` registers
     - core
     - see below
     -
     -

Per-user registers
~~~~~~~~~~~~~~~~~~

Writes to the configuration registers (offsets 0x00 to 0x20) go to the user's next configuration, which becomes active at the user's next slot start. Reads return the written values. A write completes once the part-2 sizes for the new values are computed, within 256 core cycles. A write applies to a slot only if it has completed before the slot's first RE reaches the slice, and a slot that starts earlier takes the configuration sized before the write.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x00
     - ``CFG_SHAPE``
     - RW
     - 0: configured; 4:1: Qm; 13:5: PRBs (1 to 273); 17:14: first symbol; 21:18: last symbol; 23:22: HARQ-ACK size (0 none, 1 one bit, 2 two bits, 3 more)
   * - 0x04
     - ``CFG_DMRS``
     - RW
     - 13:0: DMRS symbols
   * - 0x08
     - ``CFG_SCRAMBLE``
     - RW
     - 15:0: ``n_RNTI``; 25:16: ``n_ID``
   * - 0x0C
     - ``CFG_ACK``
     - RW
     - 12:0: HARQ-ACK REs ``Q'ACK``; 28:16: reserved REs ``Q'rvd`` (one or two bits only)
   * - 0x10
     - ``CFG_CSI1``
     - RW
     - 12:0: CSI part-1 REs ``Q'CSI1``; 17:16: CSI part-1 size (1 one bit, 2 two bits, 0 or 3 more than two)
   * - 0x14
     - ``CFG_CSI2_SCALE``
     - RW
     - 23:0: ``beta * sum(M) / sum(K)``, unsigned, 12 fraction bits
   * - 0x18
     - ``CFG_CSI2_CAP``
     - RW
     - 12:0: cap on CSI part-2 REs; 19:16: valid rank entries, bit ``r`` for entry ``r``
   * - 0x1C
     - ``CFG_PAYLOAD01``
     - RW
     - 10:0: CSI part-2 bits with CRC, entry 0; 26:16: entry 1
   * - 0x20
     - ``CFG_PAYLOAD23``
     - RW
     - 10:0: entry 2; 26:16: entry 3
   * - 0x24
     - ``USER_STATUS``
     - RO, bit 4 W1C
     - 0: region held; 1: region complete; 3:2: held slot number; 4: overflow (sticky); 25:16: candidates held, and while a job reads the region its count, until the user's next slot shows its own a few cycles after that slot starts, or once the second pass has passed word 0 if the slot's first RE is a candidate (0 once the region is free)
   * - 0x28
     - ``CSI2_COUNT01``
     - RO
     - 12:0: ``Q'CSI2`` of entry 0 (next configuration); 28:16: entry 1
   * - 0x2C
     - ``CSI2_COUNT23``
     - RO
     - 12:0: entry 2; 28:16: entry 3

``Q'CSI2`` of entry ``r`` is ``min(ceil(payload_r * scale / 4096), cap)``, or 0 for an entry that is not valid.

Slice ports
-----------

``uci_slice`` has the same clock, reset and scan ports as the top. Its ``rst_n`` is synchronous to ``clk``. North-edge ports:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``in_valid``
     - in
     - 1
     - a word from the crossbar; the crossbar sends only against a credit
   * - ``in_data``
     - in
     - 64
     - LLRs
   * - ``in_user``
     - in
     - 3
     - local user
   * - ``in_symbol``, ``in_subcarrier``, ``in_last``
     - in
     - 4, 12, 1
     - the word's tag
   * - ``in_credit``
     - out
     - 1
     - one input buffer entry freed; ``IN_DEPTH`` pulses after reset
   * - ``job_valid``
     - in
     - 1
     - a part-2 job; sent only while the slice's readout is free
   * - ``job_user``, ``job_rank``, ``job_slot``
     - in
     - 3, 2, 2
     - local user, rank entry, slot number
   * - ``job_urgent``, ``job_fail``
     - in
     - 1, 1
     - urgency, part-1 CRC failure
   * - ``job_claimed``
     - in
     - U
     - per local user: the scheduler holds an entry for it, through the job bus's stages
   * - ``job_done``
     - out
     - 1
     - one cycle when a job is dropped, or when the slice releases its region in the cycle after the second pass steps past the last candidate
   * - ``job_held``, ``job_complete``
     - out
     - U, U
     - per local user: a region is held; it is complete
   * - ``job_slot_held``
     - out
     - 2 U
     - per local user: the held region's slot number
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1, 1
     - a configuration access for this slice, held until ``cfg_ack``
   * - ``cfg_addr``
     - in
     - 8
     - 7:4: local user, or 15 for the slice's counters; 3:0: word (the per-user offset / 4, or the counter's index)
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one cycle, the access is done
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``, 0 otherwise

South-edge ports: ``dat_valid``, ``dat_ready``, ``dat_data`` (64), ``dat_tag`` (24), ``uci_valid``, ``uci_ready``, ``uci_data`` (64), ``uci_tag`` (28) and ``uci_priority``, in the formats above, except that the user field of each tag carries the local user in bits 5:3 and 0 in bits 2:0. The top fills bits 2:0 with the slice number, because the identical slices have no port that tells them their place. ``uci_priority`` is 1, from the cycle after, while the slice's UCI FIFO holds a HARQ-ACK or CSI part-1 word or a write waits for the readout at the head of the write queue, and the top's UCI merge then ranks the slice's words with urgent ones.

Revision B: urgent part-2 reads
-------------------------------

In revision B a bank read of an urgent part-2 job (``job_urgent`` 1 at the slice) takes the bank from a write of the slice's write queue, and the write waits at most three cycles as the oldest entry (specification, Revision B). No port, register, format or tag changes, and the block behaves as in revision A while no urgent job runs.

These stay exactly as in revision A:

* the words that leave the block and their data, and no word is lost or added,
* every tag field, except that the urgent bit can follow a job whose issue moves (below),
* the order of the words within each user's direct data, held data, direct UCI and held CSI part-2 words,
* the counters and status registers once the traffic has drained,
* the part-1 latency with no other traffic, since a lone job meets no write,
* the scheduler's choice among eligible entries, and every row of Requests that meet except the first.

These can change while an urgent job reads on a slice that is also writing:

* the cycle in which each word leaves, so the interleaving of different users on a slice's data stream and of different slices on a UCI stream,
* the cycle in which the other users' candidates reach the banks, so ``job_complete`` of those users rises later, and the order in which a slice's jobs are issued can change where two entries become eligible within a few cycles of each other,
* the slice's ``in_credit`` pulses and the streams' ``llr_ready``, because a refused write holds its queue entry longer,
* the urgent bit of a job whose issue moves past the cycle in which its entry becomes urgent, because the bit is taken when the job is issued.

.. list-table::
   :header-rows: 1

   * - case
     - revision A, and revision B with a job that is not urgent
     - revision B with an urgent job
   * - two queued writes and a part-2 read on one bank
     - the older write gets the bank, then the younger; the read waits
     - the read gets the bank, then the older write, then the younger; the older write waits at most three cycles
   * - the oldest write and a part-2 read on one bank in four cycles in a row, which the readout's order does not cause
     - the write gets the bank in the first
     - the read gets the bank in the first three and the write in the fourth

While an urgent job reads on a slice whose input brings a candidate in every cycle, each refused cycle of the oldest write can cost that slice one input cycle, so the stream contract's rate of 8 REs a cycle is not promised then. No run has measured this loss.
