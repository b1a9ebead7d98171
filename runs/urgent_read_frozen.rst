Frozen list of the urgent-read change
=====================================

Revision B's slice is signed off against the routed base slice with ``[frozen]`` keeping ports, pins, pin order, outline, clock tree and placement. Until now its exceptions were six name patterns (``u_store._*``, ``u_store.u_bank_*``, ``remap*``, ``rebuffer*``, ``load_slew*`` and the arbiter's registers). They matched 2,354 of the 37,228 cells of the base that are not fill, tap or decap cells, 877 of them in the store, so the placement check could not see a store gate move. The exceptions are now generated from a prediction that is made before the layout runs, and the layout is checked against it.

The figures below come from the layouts of 2026-12-24, base ``build/uci_slice/final.def`` (sha256 ``dbbfcb3f``) and revision B ``build/uci_slice_urgent/final.def`` (``22aa5be4``), with ``make urgent-read-frozen-list``, ``urgent-read-frozen-signoff`` and ``urgent-read-frozen-negative`` in that order.

Prediction
----------

``make urgent-read-frozen-predict`` reads the routed base database, then applies the netlist change of the layout stage (the target netlist, with the base's scan chain) in a session of its own, with no placement, repair or routing. The cells that this change removes, and those that it deletes and creates again under their old names, are listed. A cell made anew is found by its database id, which changes even where the master stays the same. To these come the repair cells of the base (cells of the routed base that the synthesized netlist lacks, other than clock-tree, tap, fill and decap cells and the scan-out buffers) that sit on the nets of the listed cells, followed through chains of such cells, and the registers that the patched synthesis has beyond the base. Cells named ``spare_*`` are never listed.

The two synthesized netlists are also compared by function. Both are simulated over 4,096 random patterns at their ports and at the outputs of registers and macros, with cell functions from the Liberty files. Every predicted gate of the base synthesis must lie in the fan-in of an endpoint whose function changes, and the registers that the netlist change adds must be the registers that the patched synthesis adds. A comparison by names and connections cannot serve here, because synthesis numbers and maps the whole netlist afresh. In a one-off comparison that is not kept in the repository, 15,783 gates of the base synthesis had no gate of the same function kind and inputs in the patched netlist, most of them in units that the patch does not touch (``u_uci_fifo``, ``u_sizer``).

.. code-block:: text

   frozen list: the synthesized netlists differ at 808 endpoints, whose fan-in holds 3511 gates of the base
   frozen list: predicted 33 cells that the netlist change removes, 36 that it makes anew with another cell and 8 with the same, 69 repair cells on their nets and 3 new registers, 149 names in all

Check and sign-off table
------------------------

``make urgent-read-frozen-check`` compares revision B's DEF with the base's. Every cell of the base that was removed, resized or moved, and every added register, must be in the prediction. Other added cells are not in the start layout and need no entry.

.. code-block:: text

   frozen list: observed 142 cells added (3 registers), 33 removed, 36 resized, 3 moved; 149 names predicted
   frozen list: predicted names that changed: removed 33 of 33, resized 36 of 36, remade 0 of 8, repair 0 of 69, register 3 of 3
   frozen list: PASS: every cell of the base that changed and every new register is predicted

The full prediction cannot serve as the sign-off's exception list, because the sign-off fails every exception that matches no change. A first run of ``signoff run signoff/uci_slice_eco.toml --only frozen`` with all 149 names gave:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 104 s
           fail listed: 110 frozen.except names that match no change: hold4438, hold4638, hold5129, hold5755, load_slew1022 and 105 more

The check therefore writes the table from the predicted cells that the layout removed or moved, and the new registers (``signoff/uci_slice_eco_frozen.toml``, included by ``signoff/uci_slice_eco.toml``). A resized cell that keeps its place is no change to placement and is left out. ``make urgent-read-frozen-list`` writes the table again and fails when the committed copy differs, so the table follows both layouts.

.. list-table::
   :header-rows: 1

   * - exceptions
     - entries
     - cells of the base excepted
     - frozen check on revision B
   * - six name patterns (before)
     - 6
     - 2,354
     - pass
   * - generated table (now)
     - 39
     - 36
     - pass, 7 of 7 items (``build/frozen_list/frozen``)

Of the 39 entries, the 33 removed cells and the 3 registers were predicted as certain before the layout. The 3 moved cells (``u_store.u_bank_2._085_``, ``u_store.u_bank_4._085_``, ``u_store.u_bank_6._088_``) are among the 36 cells that the netlist change makes anew with another cell. Legalisation shifted two of them by 162 nm and 324 nm along their rows and the third by one row. Which of those 36 cells move is only known from the layout.

Negative case
-------------

``make urgent-read-frozen-negative`` moves the first store gate outside the prediction by four sites in a copy of revision B's DEF, and points the sign-off at the copy with ``-D revised_def=``. Both checks fail and name the gate:

.. code-block:: text

   frozen list: u_store._0984_ (OR2x2_ASAP7_75t_L) moved by 4 sites in build/frozen_list/moved.def
     not predicted: moved u_store._0984_ (OR2x2_ASAP7_75t_L)
   FAIL  frozen       6 of 7 items passed, 70 s
           fail placement: 1 changes: u_store._0984_ (was 69.228 16.47 MX, is 69.444 16.47 MX)

Under the old patterns this move would have passed, since ``u_store._0984_`` matches ``u_store._*``. Each of the project's own checks was also seen to fail once: the table check on a copy of the first table, which held all 149 names, the prediction with the base synthesis given as the patched one (74 predicted gates then reach no changed endpoint), and the verdict check on the passing report.

Spare base
----------

The prediction and the check were run unchanged on the base with spare cells (``build/uci_slice_sp``, ``14eb2812``) and its revision B (``build/uci_slice_urgent_sp``, ``62be2d7f``) into ``build/frozen_list/spare``. The base dump held 383 spare and spare tie cells, and none was predicted. The prediction held 162 names (82 repair cells), and the check passed with 33 removed, 36 resized and 3 moved cells, and 3 new registers. Its table also has 39 entries, 8 of them other cells than in the committed table, and must be committed when the spare base becomes the base. The sign-off was not run on it.

Not checked
-----------

* The sign-off's table is written after the layout. The prediction bounds it but does not make it, so a run of the sign-off alone passes on the layout that the table was written from, and the prediction is enforced by ``urgent-read-frozen-check``.
* Added cells other than registers are not checked against the prediction. A clock buffer added by the layout would be seen only by the sign-off's clock-tree item.
* The functional comparison rests on random patterns, not a proof. It is used only as a bound on the netlist change.
* The prediction assumes that the netlist change in its own session gives what it gives in the layout stage. On these layouts both removed the same 33 cells and remade the same 36 with another cell.
