Four faults at the ports mended, and both levels laid out again (S24 to S27, T37 to T45)
=======================================================================================

Four faults were seen at the ports of release 1.1: a first word with a wrong tag left the slot descrambled with the previous slot's sequence, a part-1 result accepted while its slot filled lost its region when the user's next slot followed within about ten cycles, held CSI part-2 words filled the slice's UCI FIFO and stopped the input under the stream contract (7.984 to 7.9985 REs a cycle), and a core register read acknowledged just before a core reset returned 0 without an error. Each has a directed case in the testbench that fails on release 1.1's RTL and passes on the mended one (verification document).

The mends are in the RTL, so both levels were laid out again from synthesis. The second fault needed the one change to the architecture: the scheduler tells each slice which of its users it holds an entry for (``job_claimed``), a complete region so claimed is kept when the user's next slot reaches the store while the readout is free, and each user keeps the configuration that was active before its last slot start (specification, Held regions). A review of that change found nine faults (design review, DR-24 to DR-32), and two of them changed the RTL again before layout: a region with two slot starts of its user in flight takes no job, and held words may fill the UCI FIFO while a write waits at the head of the write queue for the readout. A later testbench case (kept_regions) found a third: a next slot whose first RE is a candidate queues one entry that starts the slot and writes, whose write waited on a decision that only its start could bring, so the input stopped for good behind an unclaimed complete region. Such an entry now retires its start a cycle ahead of its write (S27).

Slice
-----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - setup / hold at SS, hold at FF (ps)
     - result
   * - S23 (release 1.1)
     - ``60363a8``
     - 31,406
     - +156.2 / +19.3, +7.3 (sign-off)
     - SIGNOFF PASS
   * - S24
     - ``fcaf3bf``
     - 33,280
     - +132.6 / +16.9, +0.2 (flow)
     - routed; the RTL changed again before sign-off
   * - S25
     - ``3845ba9``
     - 33,092
     - +184.0 / hold +4.7 (sign-off's slack check); flow +170.9 / +18.8, +5.4
     - ``--only slack,electrical``: slack passes, slew fails on one pin
   * - S26
     - ``8634454``
     - 33,092
     - +184.0 / hold +4.7 (sign-off's slack check); flow as S25
     - ``--only slack,electrical``: both pass, 36 of 36 and 13 of 13 items
   * - S27
     - ``bf54866``
     - 34,279
     - +137.9 / hold +6.0 (sign-off's slack check); flow +128.6 / +20.8, +5.8
     - ``--only slack,electrical``: both pass

The claimed regions cost 1,686 synthesized cells (the previous configuration of three users, its multiplexers, the claim inputs and the counts of slot starts in flight). S25's slew failure was ``load_slew1637/A`` at 341.4 ps against 320 ps, a BUFx12f that a BUFx2 on ``scan_en`` drives with four more. The functional constraints hold ``scan_en`` by case analysis, which hid its tree from the repair after placement, so S26's route stage lifts the case around its repair, as placement does.

S25 also moved the clock pin to the middle of the north edge with 0.6 um free on either side, after T37 below.

S27 went through the sign-off command whole, with the release bars (``signoff run signoff/uci_slice.toml -j 6 --release``, 102 minutes while the CI ran beside it). Every check passed but the record check, which compares the figures with those recorded for S23 in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       15 of 20 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_held_csi2_re_per_cycle
           fail cell_area_um2: 6517.3, recorded as 5960.5 (within 119)
           fail synth_cells: 34271, recorded as 31406 (within 628)
           fail timed_endpoints: 36716, recorded as 34192 (within 684)
           fail wire_length_um: 4.0187e+05, recorded as 3.6087e+05 (within 7.22e+03)
   PASS  mutants      2 of 2 items passed, 6116 s
           note: survivor 5 (all): rtl/uci_write_queue.sv:114: 'entry[k].user == LOCAL_BITS'(u)' stuck at 1, in the logic of u_store.u_write_queue.may_go
   SIGNOFF FAIL uci_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures moved with the RTL, and the run was not made with ``--record``, so the record check cannot pass until a run records them. Its other figures: setup +137.9 ps and hold +6.0 ps, power 68.6 mW, DRC on 42 of 210 windows and LVS clean, IR drop and coverage within their limits, gate-level bench 24 of 24. The mutant survivor is argued in the verification document.

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - on
     - stage reached
     - setup / hold (ps, flow)
     - cause and fix
   * - T37
     - S24
     - global route gate
     - -50.4 / -79.6
     - one routing cell over capacity at (408.7, 147.1) um, slice 2's clock leaf beside two data pins two tracks away, where the top reaches each pin on M5 in the gcell at the slice's edge. The new pins had moved the pin order. Fix: the slice's clock pin stands in the middle of the north edge with free tracks on either side.
   * - T38
     - S25
     - global route gate
     - -717.6 / -35.9
     - the claim's middle stage of slice 7, which had a reset from the slice's reset chain, was placed far from halfway, and the wire to the anchored far stage took 1.7 ns of buffers. Fix: the outer claim stages carry no reset, as the job bus's data stages do, and the middle stage is held halfway to its slice.
   * - T39
     - S25
     - routed, repair left out
     - -196.1 / -45.8
     - the status return's middle stage of slice 7 was placed at x = 4.6 um, its slice standing at 1,126 um (the placer had spread slice 7's middle registers from 4.6 to 955 um), and the configuration read return's first span was 388 um (-98.6 ps at global route). Routed 196.1 ps short, beyond the route gate of 110 ps, so the repair round was left out. Fix: both middle stages are held halfway.
   * - T40
     - S25
     - GDS
     - +3.0 / +7.7
     - global route -29.5 ps, routed -24.6 ps, then the route repair round
   * - T41
     - S26
     - global route gate
     - -131.3 / -37.3
     - with T40's settings on S26, whose views differ from S25's only through the scan enable's tree: the east half's read return join to the last read register at 440 um, a span of 355 um, and the issue registers at x = 3 to 174 um, 110.5 ps short into slice 6's first job stage
   * - T42
     - S26
     - global route gate
     - -302.4 / -65.5
     - the issue registers, the job bus's first stages and the last read register held at the row's centre: the last read register then lay 300 ps from the master's read data register beside the APB block, and the APB crossing into the master was 180 ps short
   * - T43
     - S26
     - global route gate
     - -231.6 / -55.8
     - the last read register back to the placer: an inverter between the anchored issue register and a first job stage was placed at (0, 12) um. The anchors went back to T40's.
   * - T44
     - S26
     - global route gate
     - -128.0 / -47.3
     - global placement keeps none of its own buffers (below). First route -64.6 ps, then 9,788 hold buffers and the configuration master's spans to its read data register by the APB block
   * - T45
     - S27
     - GDS
     - +24.2 / +7.4
     - first route +11.6 ps, -16.0 ps after the global route repair, routed +26.2 ps

Global placement of the top
---------------------------

A diagnostic copy of the placement stage on T43's floorplan listed every cell that lay more than 200 um from all the pins that it connects to: 388 cells, all buffers that the timing-driven placer's own repair passes had kept, most at x = 2 um on the west edge. They explain the scattered registers of T39, T41 and T43, which timing repair then buffered towards. With ``-keep_resize_below_overflow 0`` the nets keep their timing weights, the placer changes no cell, 12 such cells remain (inverters of the scheduler held in the south band) and the wire length after global placement falls from 1.40 to 0.76 m. T44 and T45 place so.

Revision B
----------

The late change's stage found its write terms in the base from a table of synthesized net names, which the new synthesis renamed, and stopped. It now finds each bank's term by query (the gate that both of the bank's write requests reach and the readout reads). On S26 it changed 158 cells: 119 added, 23 removed, 14 resized and 2 moved (limit 250), and its change check passed.

On S27 the same query finds no term for bank 0: there synthesis folded banks 0 and 6's terms into the bank wrappers and reads the other banks' terms through an inverter, so no net carries the term to the readout, and the stage stopped (``urgent read: bank 0 has 0 write terms read by the readout, not 1``). Revision B is therefore not made on S27. A term that the base's synthesis keeps under its own name would let the stage find it on any netlist; that needs a change to the base RTL and a new layout of both levels.

Open
----

The sign-off command's slack and electrical checks on T45 (``--only slack,electrical``): slack passed, 36 of 36 items, setup +33.7 ps and hold +6.5 ps; electrical failed on six pins::

    fail slew/func/SS: 6 pins over; worst u_scheduler.job_bus[5].near_claimed[2]$_DFF_P_/D 0.5722 ns (at most 0.32), hold68487/Y 0.5617 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst hold68487/Y 29.55 fF (at most 23.04)

A hold buffer of the route repair drove a long wire. The repair round now repairs design rules after its hold repair (T46).

On T46 both checks pass: slack 36 of 36 items, setup +33.7 ps and hold +6.5 ps, and electrical 13 of 13 items.

The slice's starting utilization is 54.27% of its frozen core (10,714.2 um2 of cells and banks on 19,742.5 um2), against the plan's 52% within a point, which the floorplan and utilization checks test; the previous configurations and the claim logic added about 340 um2. It stands open in ``signoff/pending``, and both checks report it as open while that row stands. The sign-off command has not been run whole on the top, revision B's top has not been made, and the project's own checks of ``make signoff`` have not run on these layouts.
