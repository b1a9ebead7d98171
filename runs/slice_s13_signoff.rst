Slice whole sign-off (run S13)
==============================

``signoff run signoff/uci_slice.toml -j 6`` on the slice rebuilt from a clean build folder at commit ``61d87be``, both modes ``func`` and ``shift``. The slice's RTL is that of run S12. The bench is the top's testbench, whose RTL gained the top's reset regions and bus stages in ``61d87be`` (``runs/rtl_timing_fixes.rst``). Excerpt of its summary lines:

::

    PASS  lock 2/2, grid, placement, size, design, equiv 6/6, macros 7/7, lvs 7/7,
          crossings 2/2, electrical 13/13, parasitics 3/3, slack 36/36, corners 11/11,
          bench 15/15, rtl 6/6, routing 6/6, exceptions 3/3, constrained 19/19,
          clocks 10/10, sdc 20/20, power 3/3, coverage 3/3, ir 2/2, gatesim 24/24,
          mutants 2/2
    OPEN  drc          3 of 4 items passed, 1275 s
            fail rule/V1.S.3: 239 of 'Min. corner-to-corner spacing between two V1
            instances—both without a 5 nm M2 end-cap : 30nm' ... [open: ...]
    FAIL  record       17 of 18 items passed
            fail bench_part2_latency_cycles: 14, recorded as 13 (within 0.26)
    SIGNOFF FAIL uci_slice (not signed off): 26 passed; failed: record; open: drc

The pending list of run S12 was confirmed: nothing failed under a row that no longer holds, and the DRC rule V1.S.3 is the one open item. The record failed only on the part-2 latency, which the top's new job-bus stage moved from 13 to 14 cycles. The bench figures were then renewed with ``signoff run signoff/uci_slice.toml --only bench --record``, which wrote the four bench figures to ``runs/signoff.csv`` (latency 14).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +222.1 ps
   * - hold slack, worst
     - +6.2 ps
   * - static IR drop, VDD / VSS
     - 0.167% / 0.166% (limit 0.5%), 1.17 mV at ``clkbuf_0_clk``
   * - power
     - 68.7 mW
   * - coverage, lines / branches
     - 99.38% (1,124 of 1,131) / 98.79% (490 of 496)
   * - mutants, all / control
     - 93.3% (28 of 30) / 100% (20 of 20)
   * - synthesized cells
     - 30,348
   * - die
     - 20,355 um2

Not covered: the DRC deck ran on 42 of the die's 210 windows, as in S12.

Run S14
-------

The whole run was repeated on the same layout after the record was renewed (``signoff run signoff/uci_slice.toml -j 6``). Every check passed but the DRC rule V1.S.3, which is pending, and the record now passed with 18 of 18 figures:

::

    OPEN  drc          3 of 4 items passed, 1611 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN uci_slice (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, goals, faults
