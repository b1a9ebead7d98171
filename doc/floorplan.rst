Slice floorplan
===============

The slice ``uci_slice`` is a hardened block of 149.96 x 136.62 um. Its eight banks (``fakeram_256x64``, 16.72 x 42.00 um each) stand in two rows of four across the middle of the core, with a band of logic north and south of them. The crossbar's words, the jobs and the configuration bus enter on the north edge, and the data and UCI streams leave on the south edge, so the data flow runs from north to south through the banks. Figures below are from run S7 in the table of runs, which placed RTL snapshot e650661e17cf. The flow that makes them is ``flow/slice/``, with its settings in ``flow/slice/settings.tcl``.

Outline
-------

The core is sized from the synthesized netlist, before scan replacement, at a starting utilization of 52%, where utilization is standard-cell plus macro area over core area, and at 1.1:1 (width to height). The floorplan script derives it and prints it on every run.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells (31,260, by LEF size)
     - 4706.7 um2
   * - banks (8 x 16.72 x 42.00 um)
     - 5617.9 um2
   * - core area at 52%
     - 19,872.9 um2
   * - core, snapped to 0.054 um sites and 0.27 um rows
     - 147.80 x 134.46 um
   * - die, 1.08 um margin on each side
     - 149.96 x 136.62 um
   * - utilization after placement (scan flops, port buffers, repair and taps)
     - 56.6%

Taps, scan replacement, port buffers and repair add 4.6 points. The clock tree and hold repair are still to come.

Banks and channels
------------------

All signal pins of a bank lie on its left edge in R0, on M4. The banks are therefore placed in pairs, a mirrored (MY) bank west of an R0 bank, with their pin edges facing a vertical channel between them. The two channels each serve four banks, two in each row. The outer banks stand flush with the core's west and east edges, so no short row is left beside them.

.. list-table::
   :header-rows: 1

   * - column (west to east)
     - x (um)
     - orientation
     - banks
   * - 1
     - 1.08
     - MY
     - ``u_bank_0``, ``u_bank_4``
   * - channel 1
     - 17.80 to 37.96
     -
     -
   * - 2
     - 37.96
     - R0
     - ``u_bank_1``, ``u_bank_5``
   * - centre
     - 54.68 to 95.28
     -
     -
   * - 3
     - 95.28
     - MY
     - ``u_bank_2``, ``u_bank_6``
   * - channel 2
     - 112.00 to 132.16
     -
     -
   * - 4
     - 132.16
     - R0
     - ``u_bank_3``, ``u_bank_7``

In run S7 the lower row starts at y = 26.21 um and the upper row abuts it at 68.21 um. From run S9 on the upper row stands one cell row (0.27 um) higher, for the reason given under Routing, and the bands are each 0.135 um lower. A channel is 20.16 um wide. Each bank keeps out standard cells for 2.16 um at its sides and 1.08 um at its top and bottom, so the rows in a channel are 15.84 um long. Rows shorter than 14 um beside a macro get no tap, so the channel may not be narrower than 18.32 um. The centre takes what is left of the width, 40.60 um.

The area between the channels (x from 17.80 to 132.16 um, over both bank rows) holds the bank arbiter, the write queue and the read selection. Their wires to all eight banks crowd it, so global placement caps its cell density at 60% of the free area. Run S7 left it at 33.6%.

Bands
-----

The bands are the core's height less the two bank rows, split evenly: 25.23 um each. The input buffer, classifier and descrambler are guided into the north band, and the readout, data output and UCI FIFO into the south band. A guide is a fence for the first pass of global placement, which a second pass then drops, so that cells at the band edges can move towards their loads. The readout's read selection, the 8:1 multiplexer of the banks' read data, is left out of the south guide so that it stays near the bank pins. The rest of the logic (sizer, configuration, dispatch queue, write queue and region state) settles between the bands.

.. list-table::
   :header-rows: 1

   * - unit
     - guide
     - cells in the band, run S7
   * - ``u_input_buffer``
     - north
     - 100%
   * - ``u_descrambler``
     - north
     - 99%
   * - ``u_classifier``
     - north
     - 79%
   * - ``u_store.u_readout``, without the read selection
     - south
     - 86%
   * - ``u_data_output``
     - south
     - 100%
   * - ``u_uci_fifo``
     - south
     - 100%
   * - ``u_store.u_readout.u_select``
     - none
     - 52% between the bank rows, 48% south

Pins
----

Signal pins are on M5, the vertical layer above the cells' pins, on the north and south edges. The supply pins are the M6 straps of the grid (see Power grid).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``in_*``, ``job_*``, ``cfg_*``, ``clk``, ``rst_n``, ``scan_en``
     - 191
   * - north, west end (first 17.8 um)
     - ``scan_in``
     - 1
   * - north, east end (last 17.8 um)
     - ``scan_out``
     - 1
   * - south
     - ``dat_*``, ``uci_*``
     - 184

The chain's ends sit at opposite ends of the north edge, so the top's link from one slice's ``scan_out`` to the next slice's ``scan_in`` crosses only the channel between them.

Port budgets
------------

Every port of the slice connects to a register stage of the top that sits in the band next to the slice's edge: the last stage of the slice's input bus, the job bus and the configuration bus on the north side, and the data-port stage and the UCI bus stage on the south side. The path outside the slice is therefore one register, one buffer and a short wire. Port delays count from the mean clock arrival at the slice's registers, so they also hold the difference between the top's clock at its stage and the slice's mean.

.. list-table::
   :header-rows: 1

   * - part of the outside path, at SS with 5% derate
     - input (top stage to slice pin)
     - output (slice pin to top stage)
   * - top flop, clock to output (DFFHQNx2, LVT)
     - 57 ps
     -
   * - driver (BUFx4) into 5 fF, and up to 60 um of wire
     - 58 ps
     - 58 ps
   * - top flop, setup
     -
     - 19 ps
   * - clock arrival difference, at most 5% of the period
     - 59 ps
     - 59 ps
   * - total
     - 174 ps
     - 136 ps
   * - budget given to the top
     - 350 ps
     - 350 ps

The top's share is set at 350 ps for every input and output, twice the larger need, because the bands' wiring is not final. The slice keeps the rest of the period after the 35 ps setup uncertainty: 791 ps from an input pin to its first register, and 791 ps from a register to an output pin. Inside the slice an output leaves a register through one port buffer (about 100 ps), so the output side has room to spare. The inputs have it only if they are registered near the pins, which ``cfg_*`` is not (runs S5 and S7).

.. list-table::
   :header-rows: 1

   * - ports
     - outside, max (ps)
     - outside, min (ps)
     - inside the slice (ps)
   * - ``in_*``, ``job_*``, ``cfg_*`` inputs, ``dat_ready``, ``uci_ready``, ``rst_n``
     - 350
     - 0
     - 791
   * - ``in_credit``, ``job_*`` and ``cfg_*`` outputs, ``dat_*``, ``uci_*``
     - 350
     - 0
     - 791
   * - every port in shift mode
     - 5000
     - 0
     - 4965

Each port is driven by a BUFx4_ASAP7_75t_L and loaded with 5 fF. The minimum of 0 ps makes the slice hold its own inputs against any early arrival.

Power grid
----------

The grid has M1 rails on every row (0.018 um, the cells' rail width), M5 straps of 0.12 um in VDD and VSS pairs at a pitch of 0.96 um, and M6 straps of 0.288 um in pairs at a pitch of 5.40 um. The M6 straps run to the die's east and west edges and are the slice's supply pins, 24 pairs over its height. Over each bank, M5 straps of the same size and pitch land on the bank's M4 supply lines, which cross the whole macro, and join the M6 straps above.

A rail can take only one cut per via level, so the drop is set by how often a rail meets an M5 strap. With a strap pitch of 2.88 um the drop at placement was 0.78%, and at 0.96 um it is well inside the slice's share (runs S1 and S2).

The deck wants 30 nm corner to corner between V1 cuts that have no M2 end cap (V1.S.3), which the technology LEF does not carry, so the router put V1 on the M2 track next to a rail, 27 nm from a stack's cuts and a few nm aside (239 markers in run S14). Before each detailed route the flow blocks V1 on that track along every stack's cuts. Where a cell's own V1 lies there, which the scan flops have at the row edges, the stack keeps its straps and only its V1 moves along the rail to the nearest clear place, in 18 nm steps up to 0.432 um, joined to the stack by an M2 strip (2,703 of 49,730 stacks, moved 18 to 162 nm). Run S15 took those stacks out instead, which left rail segments fed from one end and raised the VSS drop from 0.18% to 0.455% (S16); with the moved vias it is 0.167%. The blockages go before the final database is written.

The IR-drop limit of 3% is shared between the levels: 0.5% inside the slice, measured from its M6 pins, and 2.5% from the bumps to those pins. At 0.7 V the slice's share is 3.5 mV.

.. list-table::
   :header-rows: 1

   * - net
     - worst static drop, run S7
   * - VDD
     - 1.93 mV (0.28%)
   * - VSS
     - 1.94 mV (0.28%)

These are estimates at placement: 75.4 mW in all, with each bank taken at 5 mW, the slow-corner Liberty at default switching activity, and the platform's wire and via resistances. Sign-off measures the drop at the typical corner with the testbench's activity and the kit's resistances.

Clock tree
----------

The tree of ``clk`` is built after placement, from LVT buffers (BUFx4, BUFx8 and BUFx12f, with BUFx12f at the root). It is bounded to 25 ps of skew and aims at 50 ps of slew at the register clock pins at SS, so that the clock-pin slew stays under 60 ps at the typical corner. The clock gates are part of the tree. The flow script is ``flow/slice/cts.tcl``.

The banks are taken off ``clk`` before the tree is built, because the tree builder would otherwise put them on a macro tree of their own and clock them later than the registers that drive their enable, address and write data. Each bank then gets a BUFx4 of its own in its channel, fed from the net of the ungated tree whose arrival, with that buffer and its wire, lands about 60 ps ahead of the mean register arrival at SS (``flow/slice/bank_clock.tcl``). A bank's path into the macro has over 300 ps of setup slack, so the early clock costs nothing there, and its 50 ps hold is met by the early clock alone, with no delay cells at its pins. In run S10 every bank was fed from the root net (``clknet_0_clk``).

Once the banks are on the tree, the functional constraints are read again with ``clock_tree_built`` set, so that the port budgets count from the mean register arrival. Setup and hold are then repaired in one session with the SS and FF libraries loaded, with a hold margin of 10 ps, and the cells are legalized.

.. list-table::
   :header-rows: 1

   * - run S10, routed and extracted
     - SS
     - FF
   * - mean register arrival (ps)
     - 236.2
     - 138.3
   * - earliest to latest register (ps)
     - 15.5
     - 15.9
   * - latest bank ahead of the mean (ps)
     - 60.5
     - 35.9

The tree has 279 buffers, 273 of them at the leaves, with 5 to 7 levels. The eight bank buffers come on top. Hold repair added 2,541 buffers after the tree and 2,146 on the global routes. Of these 4,687, 2,757 drive a flop's scan input directly, and 967 drive another hold buffer.

``scan_en`` is not a clock. Its buffer tree is built in placement, where electrical repair runs with its case analysis lifted, and it ends on three buffers at the port.

``scripts/check_clock.tcl`` (``make check-routed``) reads the final DEF and SPEF with both corners and fails unless every register lies within 5% of the period (58.8 ps) of the mean arrival at each corner, every bank is clocked ahead of that mean, and every clock pin has a rising arrival. The sign-off rule holds only the registers at ports to that bound. ``make check-routed-negative`` makes the wires of one leaf net of the tree a thousand times more resistive in a copy of the SPEF and passes only if the check then fails.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6. Nothing of the slice lies above M6, so the top can route over it on M7. The flow script is ``flow/slice/route.tcl``.

Global routing must end without overflow, since the script does not accept congestion. Setup and hold are repaired on the global routes, the cells are legalized and routed globally again, and detailed routing starts only if every slack at SS and FF is above -20 ps. Before detailed routing, the gaps in the rows are filled with decap cells, largest first, and with plain fillers where no decap fits, each in the threshold flavour of the cells beside it. The taps stay where the floorplan put them.

The lowest signal pin of a bank (``rd_out[0]``) lies 0.048 um above its bottom edge on M4. While the two rows of banks abutted (run S8), the wire into that pin on each upper bank lay 0.048 um from the M4 obstruction of the bank below, where the rule asks for 0.072 um beside a wide shape, and the router left four spacing markers that it could not clear. The rows therefore stand one cell row apart.

After detailed routing, ``flow/slice/eco.tcl`` extracts the routed slice and times it at SS and FF. Where a slack is negative, it takes out the fillers, repairs setup and hold, legalizes the new and resized cells, fills the rows again, and routes the changed nets incrementally, for at most two rounds. On the slice's own constraints no round was needed (run S10). On a copy of the constraints at a period of 1,100 ps, one round took the worst setup slack from -8.5 ps to +0.6 ps (run S8).

.. list-table::
   :header-rows: 1

   * - run S10, routed and extracted by the flow
     - SS
     - FF
   * - worst setup slack (ps)
     - 47.1
     - 349.5
   * - worst hold slack (ps)
     - 16.0
     - 6.2

The router left no marker (``build/uci_slice/final_drc.rpt``). The signal wires total 356,101 um: 46,226 um on M2, 88,267 on M3, 86,743 on M4, 71,515 on M5 and 63,348 on M6. The routed utilization is 58.95% (cells, taps and banks over the core), and 93.40% with fill and decap. SLVT cells are 5.28% of 38,724 logic cells.

``scripts/check_utilization.tcl`` and ``scripts/check_slvt.tcl`` (``make check-routed``) read the final DEF. The first fails unless the synthesized netlist fills 52% of the core within 0.5 points and the routed cells, taps and banks fill at least as much. The second fails if SLVT cells are over 32% of the logic cells (fill, decap, taps and banks aside) or a cell is of neither LVT nor SLVT. ``make check-routed-negative`` shows the first failing on a copy of the netlist with every second cell left out, and the second on a copy of the layout with every LVT cell turned SLVT.

Final files
-----------

``flow/slice/finish.tcl`` writes the final database, ``build/uci_slice/final.def``, the netlist ``final.v`` and the extracted ``final.spef``. The GDS ``final.gds`` is streamed from the final DEF by KLayout (``flow/slice/stream_gds.py``) with the platform's layer map, and every cell stays an instance of its library's layout. The platform has no layout for ``fakeram_256x64``, so the banks are empty cells in the GDS and are checked as black boxes. ``runs/uci_slice_route.png`` is a picture of the routed slice of run S11 (``make picture-route``).

For the top, ``make views`` writes the abstract ``uci_slice.lef`` and the timing models ``uci_slice_ss.lib`` and ``uci_slice_ff.lib`` from the final database, each model in a session with its own corner alone. A session with both corners loaded would give the fast model the slow clock-to-output. The models are written from a copy of the functional constraints without ``set_driving_cell``, because the model would otherwise count the port's driving cell into every arc, and the top times its own drivers. The abstract has the signal pins on the north and south edges where they were placed, and the supply pins on the M6 straps. The extraction rules of ASAP7 have one set of values, so one SPEF serves both corners. The banks' view is typical only, so every figure that rests on bank paths (the models' arcs into and out of the banks, and bank hold) is an estimate.

Taps
----

TAPCELL_ASAP7_75t_L taps are placed every 25 um in each row and as end caps, so every cell lies within 30 um of a tap along both of its wells.

Scan
----

Every flop is replaced by its scan twin after the floorplan (DFFHQN by SDFH, which has QN only, so the chain inverts at each flop), and the chain is stitched by location after global placement. The slice has one ``scan_in`` and one ``scan_out``, as the top has, so it holds one chain of all its 8,129 flops, 8,119 of the logic and 10 spares (run S22). The chain runs through eight columns of 18.5 um, down the first from the west end of the north edge, up the second and so on, and ends at the east end of the north edge.

At 100 MHz a load of the slice's chain takes 8,129 x 10 ns = 81.3 us, and the top's single chain of 74,058 flops (its own 9,026 and eight slices) 740.6 us. Shift timing does not bound the length: each link is one flop's output to the next flop's scan input within an 18.5 um column, far inside 10 ns, and needs hold repair rather than setup. The port count bounds it. Eight chains of about 1,016 flops, one for each column, would cut the load to about 10 us, and need eight ``scan_in`` and ``scan_out`` ports on the slice and on the top.

Spare cells
-----------

A change after the base layers are released is made in metal alone, so the slice carries spare gates and spare scan flops from release 1.1 on. A metal-only change keeps every cell where the base placed it and reconnects spares and wires only. Each spare must therefore already stand near the logic that a change of that size touches, in the kind, drive and threshold flavour that the change needs.

The plan is sized from the late change "urgent read" (revision B), the only functional change so far. Taken into the routed base, it added 142 cells (3 of them flops) and gave 36 gates of the base another cell. A re-mapped gate also needs a spare in metal alone, so the change needs 178 cells. By region they stood 115 in the arbiter area between the channels, 34 in the east channel, 17 in the west channel, 9 in the north band and 3 in the south band. Most of the channel cells are bank-pin gates, which serve banks 2, 3, 6 and 7 in the east channel and banks 0, 1, 4 and 5 in the west. Each region's plan is the change's count there, by kind and flavour, about a quarter over. The two channels get equal shares, sized by the larger, because a change can fall on either half of the banks. The bands get a thinner spread of the common kinds.

.. list-table:: Spares of the slice (``flow/slice/spares.txt``)
   :header-rows: 1

   * - region
     - box
     - spares
     - revision B's cells there
   * - ``centre``
     - between the channels, over the bank rows
     - 150 (4 flops)
     - 115
   * - ``west``
     - the west channel (banks 0, 1, 4, 5)
     - 49 (1 flop)
     - 17
   * - ``east``
     - the east channel (banks 2, 3, 6, 7)
     - 49 (1 flop)
     - 34
   * - ``north``
     - the north band, whole width
     - 24 (2 flops)
     - 9
   * - ``south``
     - the south band, whole width
     - 24 (2 flops)
     - 3

By kind, the 296 spares cover revision B's 178 cells with room: 79 AO332 against 50, 78 inverters against 51, 14 AO21 against 10, 14 AND3 against 9, 13 OR2 against 9, 11 OA222 against 8 and 10 scan flops against 3, with every other kind of the change at least once over. 162 spares are LVT and 134 SLVT, against 104 and 74 in the change. The boxes keep clear of the banks' halos, so every channel spare lies within 18 um of its banks' pin edges.

``flow/slice/spares.tcl`` places them after global placement and before the chain is stitched, in the place stage. Each region's box comes from the banks' positions. The spares of a region are spread over a grid of the box with their kinds interleaved, so that each part of the region has every kind near, and the legalizer then sets them with the logic. One tie cell (``TIELOx1``, named ``spare_tie_<region>_<n>``) holds the inputs of up to four neighbouring spares. Spare gates (``spare_<region>_<n>``) have every input on a tie net and their output open. They and their tie cells and nets are kept from optimization, so that no repair removes, resizes or buffers them. Spare flops are ``SDFHx1`` with D tied. They are clocked from ``clk`` and left free, so that the tree builder hangs each on an existing leaf, and the chain stitch takes them with the other flops, so a change that uses one needs no new sink and no new scan link. The floorplan check, the scan shift check and the top's scan trace see every spare flop on the chain.

The late change's stage carries every spare of the base, with its tie nets and chain links, into its target netlist, removes and uses none, and never picks a spare as the chain neighbour or clock leaf of a new flop, so both revisions keep their spares free. A new flop takes the clock leaf of the nearest flop of the base that its own clock reaches through buffers alone, so that no new flop hangs behind a clock gate of the base. ``scripts/spare_list.py`` writes the spare list of each routed slice (instance, cell, place, region, free or used), and fails on a spare with an input off its tie net, a loaded output, a place outside its region, or a region with fewer free spares than the plan gives.

Checks
------

``scripts/check_floorplan.tcl`` (``make check``, part of ``make ci-flow``) reads the placed DEF, the synthesized netlist and the flow's settings, and fails unless all of these hold:

* the settings ask for 52% utilization, 1.1:1, a 60% cap between the channels, a tap reach of 30 um and routing up to M6,
* the synthesized area is within 0.5 points of 52% of the core, and the core is within 0.02 of 1.1:1,
* every cell is placed, and none lies within the keep-out of a bank,
* there are eight banks, each R0 or MY, in two rows of MY, R0, MY, R0, with two channels of at least 18.32 um that each face four pin edges,
* the cell density between the channels is at most 60%,
* every cell lies within 30 um of a tap on the rows that share its wells,
* every port lies on its edge, ``scan_in`` and ``scan_out`` at their ends, and no pin lies above M6,
* one chain runs from ``scan_in`` through every flop to ``scan_out``, every flop has a scan twin, and every scan enable is on ``scan_en``.

``make check-floorplan-negative`` turns one R0 bank of the placed DEF to R180 and passes only if the check then reports the orientation as failed.
