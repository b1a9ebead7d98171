Region end before the slot's last RE (S38 to S41, T59, T60, U44 to U47)
=======================================================================

Back-to-back slots of one user whose held UL-SCH took 332 of each slot's 344 free data cycles lost a job in about 18 slots on the RTL of commit ``4d3a424`` (design review, DR-44). A trace of slice 0 in the event simulator counted about 316 held words a slot: the free cycles all came in symbol 0 of the next slot, and a job could only start after its own slot's last RE, so its start-up, the round trip between jobs, its held CSI part-2 words on the read buffer's one output and the read latency took the rest (verification document, Region end before the UL-SCH symbols). The region now ends with the first RE of the slot's last data symbol when that symbol follows the last CSI part-2 symbol (specification, Held regions). Each job then starts while its own slot's direct UL-SCH fills the data output. The first form (commit ``164ddc3``) ended the region right after the last CSI part-2 symbol, and a reading of it showed that a job could then hold the readout through the rest of a long slot (DR-46), so commit ``fbfa9c7`` waits for the last symbol.

Layouts
-------

The slice flow takes under three minutes and the top's about nine on this machine, so each RTL was laid out at both levels, and revision B was made on each slice.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - setup SS (flow)
     - hold FF (flow)
     - note
   * - S38
     - ``164ddc3``
     - +84.1 ps
     - +9.1 ps
     - 36,549 cells synthesized; the readout 5,962 against 5,367 in S37
   * - U44
     - ``164ddc3``
     - -32.7 ps
     - +9.0 ps
     - 421 cells changed, over the limit of 250; change check fails
   * - T59
     - ``164ddc3``
     - +11.1 ps
     - +5.7 ps
     - global route gate failed once on a stale marker (below)
   * - S41
     - ``fbfa9c7``
     - +142.3 ps
     - +7.6 ps
     - 36,589 cells synthesized
   * - U47
     - ``fbfa9c7``
     - +11.3 ps
     - +7.6 ps
     - 70 cells changed: 51 added, 9 removed, 7 resized, 3 moved; no gate lowered
   * - T60
     - ``fbfa9c7``
     - +28.7 ps
     - +8.2 ps
     - global route +7.9 ps, no overflow

Revision B on S38
-----------------

U44 placed its change at -379.3 ps and its repair reached -119.6 ps, after which the flavour step lowered 340 gates of the base to reach -32.7 ps. The late path ran from the write queue's first request through the revision's read term into the readout's walk::

   u_store._1147__eco7335/Y (AO331x2_ASAP7_75t_SL)        749.7
   u_store._1066_/Y (AND3x2_ASAP7_75t_SL)                  880.9
   u_store.u_readout._1064_/Y (OA33x2_ASAP7_75t_SL)       1027.0
   rebuffer1983/Y (INVx1_ASAP7_75t_SL)                     1274.3   15 loads
   u_store.u_readout.u_select.left[4]$_DFFE_PP_/D          1386.3   slack -32.7

The base reaches the same endpoint through the read term at 1215.9 ps in S38 and 1089.7 ps in S37. Synthesis optimises across module borders, and the RTL change, which lies outside the readout, left the readout 595 cells larger and its walk slower. The revision's repair sizes only its own cells and the base gates that drive them, so the rest of the walk stayed as the base left it.

Two trials gave the base's repair more setup margin on the registers that the revision's term reaches. With 150 ps more on the readout's registers (S39, U45) the change still needed 328 lowered gates and 414 changed cells, because the margin did not reach the paths through the read term, whose base slack was set by other paths. With the margin also on the region state and the write queue (S40, U46) it took 808. Neither was kept. The synthesis of ``fbfa9c7`` gave a walk on which the revision closed with 70 changes (U47), so revision B's closure rests on how synthesis builds the readout's walk, and a change elsewhere in the slice can move it. This is listed in the integration notes (Open items).

Top global route gate
---------------------

T59's first build stopped at the global route gate with one routing cell over capacity. The router's log showed that the fresh route after repair had stored no congestion marker, while its report held the one marker of the incremental route before it (``GRT-1279``). The gate counted that report. The top's global route stage now removes the earlier markers before the fresh route, and T59 and T60 passed the gate with no overflow.

Not done here
-------------

The sign-off command's whole runs of these layouts are in ``runs/make_signoff_s41_t60_u47_v9.rst``. The trials S39, S40, U45 and U46 were judged on the flow's own extraction only.
