Revision B's read term to the banks: U38 and V6
=================================================

U38 is revision B made again on S32 (RTL ``48086ff``) after one change to the revised stage's order of repair. V6 is revision B's top, T56's layout read with U38's views. Both pass the sign-off's timing checks, and the open row of revision B's top in ``signoff/pending`` is removed.

Cause
-----

U35 routed at -10.2 ps at SS in the router's own extraction, from which the revised slice's timing views are written, and revision B's top then failed the views' minimum period by 10.3 ps (V5, ``runs/ring_regions_s30_t56.rst``). The path runs from the readout's select through the arbiter's read term for each bank, a term that revision B makes anew, into the readout's grant and its walk registers:

.. code-block:: text

   552.4 v u_store.u_readout._1035_/Y (INVx1_ASAP7_75t_L)
   595.2 v u_store._1034__eco7372/Y (AO21x2_ASAP7_75t_SL)      60.1, 24.6 um
   642.0 v u_store._1069__eco7371/Y (AO21x2_ASAP7_75t_SL)      57.0, 52.9 um
   670.0 v load_slew7386/Y (BUFx12f_ASAP7_75t_SL)             33.9, 53.5 um
   704.8 v rebuffer7420/Y (BUFx12f_ASAP7_75t_SL)              34.6, 85.3 um
   724.8 v rebuffer7421/Y (BUFx12f_ASAP7_75t_SL)              58.2, 85.3 um
   748.0 v u_store.u_bank_2._083_/Y (AND2x4_ASAP7_75t_SL)     59.0, 106.1 um
  1335.1 ^ u_store.u_readout.remaining[5]$_SDFFE_PP0P_/D      slack -10.2 ps

The read term's driver stands at 57 um, and so does bank 2's gate, but the term reached it through a buffer at 34 um. The stage repaired slew first, and that put one buffer (``load_slew7386``) beside the loads of banks 0 and 1 and hung every bank's gate on it. The timing-driven buffering that followed could only add buffers below it, so bank 2's branch went west and back.

Fix
---

The stage now buffers for timing first and repairs slew after it, with the same 15% slew margin and hold repair after both (``flow/urgent_read/layout.tcl``). The read term's tree then branches at its driver:

.. code-block:: text

   630.9 v u_store._1069__eco7371/Y (AO21x2_ASAP7_75t_SL)
   647.6 ^ rebuffer7397/Y (INVx6_ASAP7_75t_SL)
   662.5 v rebuffer7399/Y (INVx8_ASAP7_75t_SL)
   704.9 v u_store.u_bank_0._081__eco7367/Y (AND2x4_ASAP7_75t_SL)
  1316.2 ^ u_store.u_readout.remaining[5]$_SDFFE_PP0P_/D      slack +8.4 ps

A second trial that sized the new cells again on the router's extraction after routing (with U35's order) changed no cell and was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - U35, V5
     - U38, V6
   * - cells changed (added, removed, resized, moved)
     - 237 (163, 43, 26, 5)
     - 230 (157, 43, 26, 4)
   * - added and moved
     - 168
     - 161
   * - slice setup at SS, stage's repair / routed (router's extraction)
     - -6.3 / -10.2 ps
     - +10.3 / +8.4 ps
   * - slice setup / hold, sign-off
     - +11.8 / +6.2 ps
     - +29.3 / +6.2 ps
   * - frozen table exceptions
     - 51
     - 50
   * - revision B's top, slice view minimum period at SS
     - -10.3 ps
     - +8.4 ps
   * - revision B's top, setup at SS / hold at FF
     - +24.1 / +1.2 ps
     - +24.1 / +1.2 ps

U38 with ``--only frozen,goals,placement,size,slack,electrical --record`` passed all six checks and recorded its figures. V6 with ``--only slack,electrical`` passed both once the pending row was gone:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1451 s
   FAIL  slack        36 of 37 items passed, 1451 s
           fail pending/min_period/func/SS: nothing fails under the pending row uci_top_eco:slack:min_period/func/SS: remove the row
   min_period/func/SS pass 0.008373 ns (at least 0), slice[0].u_slice/clk

The project's own checks of revision B passed on U38, each with its bad input failing: the cell-change count, the spare check (296 spares, all free), the frozen list against the committed table, and the gate-level urgent read (spans 339, 339 and 339 cycles against 506 for a plain read). The whole sign-off runs of U38 and V6 were not made in this round.
