Top routing and whole sign-off (runs T21 and T22)
=================================================

Run T21 took the top's new RTL (commit ``61d87be``, ``runs/rtl_timing_fixes.rst``) through the whole flow on the routed slice views of run S13. Global route left two routing cells over capacity, both on clock nets at the north edge of slice 4 near x = 714 to 722 um, so the flow's gate failed and the layout was routed past it (``TOP_ROUTE_UNGATED=1``). Detailed routing ended without a violation. The post-route repair round now runs whenever the routed setup miss is within the gate's 30 ps, not only behind a passed gate, and it closed the routed misses:

::

    routed:   wns -5.4 tns -5.4 hold -88.9
    repaired: wns 10.7 tns 0.0 hold 2.3
    ss: wns 10.7 tns 0.0 hold 15.5      ff: wns 223.0 tns 0.0 hold 2.3
    router violations: 0

Whole sign-off of T21
---------------------

``signoff run signoff/uci_top.toml -j 4``, both modes, took 8,318 s. Excerpt:

::

    PASS  lock, size, design, bench 16/16, coverage 3/3, gatesim 24/24, lvs 7/7, placement 4/4,
          grid 7/7, parasitics 3/3, slack 36/36, corners 11/11, power 4/4, clocks 16/16,
          constrained 19/19, exceptions 3/3, sdc 21/21, macros 7/7, ir 2/2, routing 5/5, goals 2/2
    FAIL  structure    fail constant_output: 26 constant outputs not listed ... dat_tag[0], dat_tag[120] ...
                       fail unread_input: 7 unread inputs not listed ... apb_paddr[0], apb_paddr[1], part1_data[27] ...
    FAIL  equiv        fail macros: 8 of 1144 macro inputs differ from the synthesised netlist: slice[7].u_slice/scan_in ...
    FAIL  rtl          error registers: 5 of 8993 registers' next states are undecided, with differences elsewhere:
                       u_scheduler.entry_count[0] ...; fail macros: (as equiv)
    FAIL  crossings    fail unlisted/func: 84 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/SS: 13 pins over; worst _09924_/Y 1.623 ns (at most 0.32)
    FAIL  drc          fail rule/V1.S.3: 756 of 'Min. corner-to-corner spacing between two V1 instances ...'
                       at (570.01, 12.71) in uci_top ...
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught; fail control: 65 % (at least 70)
    FAIL  levels       fail uci_slice: build/signoff/uci_slice/report.json says FAIL
    ERROR record       runs/signoff.csv has no row for uci_top
    SIGNOFF FAIL uci_top (not signed off)

Figures: setup slack +14.9 ps (``dat_ready[2]`` to ``slice[2].u_data_port.in_ready``), hold slack +7.2 ps, 39,976 timed endpoints, static IR drop 1.079% on VDD and 0.850% on VSS (at most 2.5%, at ``slice[0]``), power 566.6 mW on the workload run at TT, die 227,580 um2, 30,437 cells without buffers and ties (at most 51,000), port skew of ``clk`` 21.0 ps at SS (at most 58.8).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - structure
     - bits 2:0 of every data tag and bit 2 of each UCI tag carry slice numbers, and the APB byte-address bits 1:0 and the reserved part-1 bits 31:27 are ignored, as the interface document says
     - listed under ``[[allow]]`` with these reasons
   * - equiv, rtl (macros)
     - the layout flow stitches the top's flops into the chain ahead of slice 0, so the slices' ``scan_in`` pins are connected by the layout and not as the RTL and the synthesized netlist connect them
     - ``slice*/scan_in`` listed under ``[[inserted]]``
   * - rtl (registers)
     - the five bits of ``u_scheduler.entry_count``, a count of 24 bits, were left undecided "with differences elsewhere", which the macro-input differences above provide
     - none; the next run shows whether they remain
   * - crossings
     - the APB handshake, its held address, data and read data, and both reset pins had no entry
     - five ``[[crossing]]`` entries
   * - electrical
     - one tie cell of each kind drove the buffers of all 26 constant ports along the row, and repair leaves tie nets alone
     - the placement stage gives each buffer a tie cell beside it (run T22)
   * - drc
     - rule V1.S.3 is missing from the technology LEF, as in the slice
     - listed in ``signoff/pending``
   * - mutants
     - survivors in single slice instances and in crossbar requests that the bench's traffic does not reach from every stream; mutant 18 (``u_crossbar.slice[6]`` request stuck at 0) passes the workload run as well
     - listed in ``signoff/pending``; the bench needs traffic from every stream to every slice
   * - levels
     - the slice's last whole run said FAIL, on its record only
     - the slice's whole run is repeated, which must say OPEN
   * - record
     - the top had never been recorded
     - the next whole run is made with ``--record``

Run T22
-------

T22 reran the flow from synthesis with the tie fix. Global route left one routing cell over capacity, and the layout was again routed past the gate. Repair inserted 13 TIEHI and 22 TIELO cells at placement.

::

    routed:   wns -4.1 tns -21.5 hold -105.4
    repaired: wns 5.5 tns 0.0 hold 0.1
    ss: wns 5.5 tns 0.0 hold 0.1      ff: wns 265.1 tns 0.0 hold 7.9
    router violations: 0

Not covered: T21's DRC ran on the layout of T21, not T22.
