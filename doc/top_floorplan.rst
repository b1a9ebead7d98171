Top-level floorplan
===================

``uci_top`` is a strip between the MIMO equalizer on its north side and the decoder cluster on its south side. The eight slices stand in one row in slice order from west to east, all in R0. A north band above them carries the crossbar and every bus that reaches the slices' north pins, and a south band below them carries the scheduler, the data-port stages and the two UCI merges. The APB block and the reset synchronizers stand in a column at the west edge, where the APB, clock, reset and scan pins are. The channels between slices carry wires only.

The floorplan is built by ``flow/top/floorplan.tcl`` and ``flow/top/pdn.tcl`` from the outline of the slice's abstract, and the sizes below follow from that outline. The figures in this document come from run T16, on the slice's routed abstract of 150.282 x 136.890 um, unless a row names another run.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 1287.738 x 178.470 um (0.2298 mm2), aspect 7.22:1
   * - slice pitch
     - 160.272 um, so each channel is 9.990 um
   * - north band
     - 29.70 um (110 rows)
   * - south band
     - 10.80 um (40 rows)
   * - edge margins, north and south
     - 0.54 um each (2 rows), without rows
   * - west column
     - 10.368 um, of which the 5.4 um next to the edge holds rows
   * - east margin
     - 5.184 um, without rows

Strip and slice pitch
---------------------

A slice origin lies on a 0.432 um step, because both the site width (0.054 um) and the M5 track pitch (0.048 um) divide it, so the slices' M5 pins fall on the top's M5 tracks. The pitch is the largest multiple of that step that leaves a channel of at most 10 um, here 371 steps. Rows are cut for half a channel on each side of every slice, which leaves the channels without rows and keeps repair buffers out of them. The row height is 0.27 um and the bands are whole numbers of rows.

The die's width is the sum of the west column, seven pitches, one slice width and the east margin: 10.368 + 7 x 160.272 + 150.282 + 5.184 = 1287.738 um. Its height is the sum of the two edge margins, the south band, the slice height in whole rows (507) and the north band: (2 + 40 + 507 + 110 + 2) x 0.27 = 178.47 um.

The rows stop two rows short of the north and south edges. With rows up to the edge, the M2 rails there carry the grid's via stacks to M7, and their M5 landings lay on the top's M5 pins: run T15 left 300 router violations (shorts, end-of-line and spacing) between pins and VDD or VSS along both edges.

Band heights
------------

The bands were first sized by the horizontal wires that they must carry, on M4 (0.048 um pitch) and M6 (0.064 um pitch) at 70% of their tracks, 25.5 wires per um of band height. The busiest cut of the north band is beside the crossbar, where the buses of the four slices on one side run together, about 450 wires with the job and configuration fields shared and 604 as the RTL gives every slice its own, which needs 17.6 to 23.7 um. The south band's widest cut, beside a merge, carries up to 190 wires, which needs 7.5 um.

On the real slice outline and with scan at the top, these estimates proved short. The clock tree, the scan enable's buffer tree, the chain's links and the hold buffers at the ports add wires in the same bands, and the crossbar at the centre of the north band overflows first.

.. list-table::
   :header-rows: 1

   * - run
     - north band
     - south band
     - routing cells over capacity
   * - T8
     - 70 rows (18.90 um)
     - 30 rows
     - 5989 at placement, up to 326% near the centre, spilling over slices 3 and 4
   * - T9
     - 90 rows (24.30 um)
     - 30 rows
     - 12 at placement
   * - T10
     - 90 rows
     - 30 rows
     - 305 at the first route after the trees, 4.2% of the die over 100%
   * - T13
     - 110 rows (29.70 um)
     - 40 rows (10.80 um)
     - none after repair at global route
   * - T16
     - 110 rows
     - 40 rows
     - none after repair at global route

The strip is therefore 7.22:1 rather than the 7.8:1 of the first plan. A shared job and configuration bus in the RTL would give the north band about 150 tracks back.

Units
-----

Each unit is held to its band while global placement spreads the cells, because otherwise the placer moves part of a unit into the other band and joins the halves through the channels. The fences are lifted before electrical repair and legalization, since repair buffers join no group.

.. list-table::
   :header-rows: 1

   * - band
     - units
   * - north
     - the eight llr input stages and the crossbar at the centre, the slice buses with their register stages, the configuration master and its bus stages, the core registers, the job bus and slice status stages of the scheduler, and the reset chains of the slices
   * - south
     - the scheduler's table and selection at the centre beside the part-1 pins, each slice's data-port stage above its data pins, the UCI merges below slices 1 and 2 and below slices 5 and 6
   * - west column
     - the APB slave, the APB reset synchronizer and the core reset synchronizer
   * - any
     - cells of no unit, which follow the band of most of their neighbours

The scheduler sits below the centre channel, between slices 3 and 4, which gives the job bus and the slice status their shortest way to the north band.

Held registers
--------------

Some registers are held in place while global placement runs, and are legalized with the rest afterwards, because the placer otherwise pulls them towards the unit that they belong to.

.. list-table::
   :header-rows: 1

   * - registers
     - place
   * - reset chain of slice ``s`` (``u_core_reset.copy[s]``, four flops)
     - spread evenly on the row above the slices, from the ``rst_n`` pin to the ``rst_n`` pin of slice ``s``
   * - reset chain of the top's stages beside slice ``s`` (``copy[8+s]``)
     - spread evenly on the next row, from the ``rst_n`` pin to the ``rst_n`` pin of slice ``s``
   * - reset chain of the north band's central units (``copy[16]``)
     - spread evenly from the ``rst_n`` pin to the middle of the north band
   * - reset chains of the scheduler and the two UCI merges (``copy[17]`` to ``copy[19]``)
     - spread evenly along the south band, to its middle and to the ``uci_valid`` pin of each merge
   * - ``u_crossbar.slice[s].u_bus_far``
     - eight rows above slice ``s``, centred on its ``in_*`` pins
   * - ``u_scheduler.job_bus[s].u_far`` and ``status_return[s].u_return``
     - above slice ``s``, centred on its ``job_*`` pins
   * - ``u_config.cfg_valid[s]``
     - above slice ``s``, centred on its ``cfg_*`` pins
   * - ``u_config.bus_far``, ``ack_near`` and ``rdata_near`` of pair ``p``
     - above the middle of the ``cfg_*`` pins of slices ``2p`` and ``2p+1``
   * - ``u_config.bus_mid``, ``ack_mid`` and ``rdata_mid`` of half ``h``
     - above the middle of the ``cfg_*`` pins of slices ``4h`` to ``4h+3``

Pins
----

Top-level pins are on M5 on the north and south edges and on M4 on the west edge, at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``llr_*``
     - north
     - within 80 um of the centre, in one group ordered bit by bit
   * - ``part1_*``
     - south
     - within 12 um of the centre
   * - ``dat_*`` of stream ``s``
     - south
     - under slice ``s``, 8 um in from its sides
   * - ``uci_*`` of stream 0 and 1
     - south
     - within 30 um of the channel between slices 1 and 2, and between slices 5 and 6
   * - ``apb_*``, ``clk``, ``rst_n``, ``scan_*``
     - west
     - anywhere on the edge

The eight llr streams are interleaved bit by bit: bit ``b`` of a field is followed by the same bit of the next stream. Each bit of the crossbar's eight multiplexers then finds its eight inputs side by side, and the crossbar lies along the band as bit slices rather than as eight blocks whose head words cross each other. The equalizer's output pins must follow the same order.

Constant outputs (the slice-number bits of the tags) are driven by a buffer and a tie cell of their own. Global placement leaves these buffers where the shared tie net pulled them, at the west end up to 1.1 mm from their ports, and placement repair leaves port buffers alone, so their outputs slewed 1.44 ns at SS in run T22. The post-route stage moves each buffer and its tie cell beside its port, with every other cell locked, and routes their two nets again.

Layers
------

Signals route on M2 to M7 and clocks on M4 to M7. The slice's abstract obstructs M1 to M6 over its whole outline, and the global route stage adds routing blockages on M1 to M6 over every slice as well, so that a top wire crosses a slice on M7 only. The blockages stop 0.5 um short of a slice's north and south edges, where its M5 pins lie. Above M7 the layers belong to the power grid.

Clock trees
-----------

``clk`` and ``apb_pclk`` each get a tree from their pin at the west edge. A slice's clock pin is a sink whose own tree delay its Liberty view gives as a clock tree path (228 ps at SS in the routed views), and the tree builder reaches that pin earlier by that much, so that the slice's registers and the top's own registers see the same insertion delay. During placement, where clocks are still ideal, the slices' clock pins carry the same lead as a clock latency, so that paths into and out of the slices are timed as the tree will make them.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``-max_skew``
     - 40 ps
     - the tree's own skew, with the builder's reserve for routing
   * - clock wire estimate
     - M5
     - the platform's clock value is 51 ohm/um, about M2's, while the trees route on M4 to M7

While the chain shifts, the tester drives both clocks in phase and the paths between the two domains are timed as ordinary paths. The apb tree is some 600 ps shorter than the core tree, which left the APB block's data to the configuration master 398 ps short of hold in shift mode (run T17). Buffers (BUFx4) are therefore put in front of the apb tree's root, one at a time, until the mean clock arrival at its registers is within half a buffer of the core registers' mean at SS. The tree stage balances on the placement's wire estimate and the global route stage again on the routes.

The builder balances ``clk`` on the placement's wire estimate, and on the routes some leaves at the strip's far corners come out well ahead of the register mean: in T53 the data-port stages of slices 6 and 7 and the second merge's inputs were clocked 65 ps early at SS, over the 58.8 ps (5% of the period) to which ``make check-top-routed`` holds every register. Both tree stages therefore put a buffer (BUFx4) in front of each leaf buffer whose registers lie more than 30 ps ahead of the register mean, in up to three rounds. A leaf that also clocks a slice is left alone, because the slices are balanced against the top's registers through their views. On the placement's estimate no leaf is that early. On the global routes, whose estimate of the clock wires is slower than their extraction, T54 took 529 buffers, and its routed tree spreads over 61.2 ps at SS (936.6 to 997.9 ps), against 102.1 ps in T53. The routed top holds 63,311 cells of its own, against T53's 67,419.

Run T16 built a tree of 443 buffers for ``clk``, with a latency of 627 to 868 ps at placement (the low end at the slices' pins) and a skew of 22.5 ps by the builder's count, and a tree of 15 buffers for ``apb_pclk`` with about 102 ps. The strip is 1.29 mm long and the clock pin lies at its west end, so most of that latency is the trunk. With the routed clock wires the latency at SS is about 1.1 ns.

Hold at the ports
-----------------

Port budgets count from one register's clock arrival, the one nearest the mean, and the timer gives that register no common-path credit with the registers that capture a port or launch to one. A port path therefore carries the early and late derates of the whole tree, 10% of about 0.55 ns at FF and 1.1 ns at SS, and misses hold by up to 85 ps at FF. About 2,400 registers capture or launch port data (the llr inputs, ``dat_ready``, ``uci_ready``, ``part1_*`` and the data outputs). The platform bars every xp cell, the delay cells ``HB1xp67`` to ``HB4xp67`` among them. The flow frees them for hold repair alone, where they need about a third of the buffers, and bars them again for every other repair, which would otherwise take them as plain buffers.

Hold is repaired after global route and again after detailed routing, not after the tree, because the clock wires' estimate at placement is some 250 ps short of their routed delay.

Scan
----

Every flop of the top is replaced by its scan flop after the floorplan (DFFHQN by SDFH, which has QN only, so the chain inverts at each flop). The top's flops are stitched once the trees stand, into the chain that the RTL runs from ``scan_in`` through slices 0 to 7 to ``scan_out``.

* The flops of ``apb_pclk`` come first after ``scan_in``, so the chain changes clock once. That link passes a lockup latch (``scan_lockup``, DLLx1) on the apb clock, which holds the bit until the apb clock falls.
* Flops north of the slices and in the west column go in front of the slice east of them, and every south flop, with the north flops east of the last slice's ``scan_in``, joins the way back from slice 7's ``scan_out`` to ``scan_out`` at the west edge.
* Within such a segment the leaves of the clock tree follow each other along the strip, and the flops of one leaf run in columns of 4 um, alternately up and down, so that most links share their whole clock path.
* A synchronizer's second stage follows its first stage, so that the first stage feeds no other flop.
* The last flop reaches ``scan_out`` through a buffer of its own, because its output also serves its logic.

Run T35 stitched 9,026 flops, 7 of them spares, in segments of 101, 162, 275, 400, 1,380, 1,877, 373 and 187 flops before the slices and 4,266 on the way back, with each synchronizer second stage behind its first stage. ``scan_en`` is held at 0 by case analysis in the functional constraints, which would hide its fan-out from electrical repair, so the case is lifted while placement repair builds its buffer tree.

``make top-scan-check`` traces the chain on a DEF, through buffers and inverters, and fails unless it passes every flop of the top once and the eight slices in order. ``make top-scan-check-negative`` cuts one scan input in a copy and expects the trace to fail.

Spare cells
-----------

The top carries spare gates and spare scan flops from release 1.1 on, so that a change after the base layers are released can be made in metal alone. No change has been measured at the top, so each group holds a few of each common kind, enough for a change of a few gates in the unit beside it, as the plan in ``flow/top/spares.txt`` gives.

.. list-table:: Spares of the top
   :header-rows: 1

   * - region
     - box
     - spares
   * - ``north_crossbar``
     - 120 um of the north band at the middle of the strip, under the LLR pins and the crossbar
     - 28 (2 flops)
   * - ``south_scheduler``
     - 120 um of the south band about the part-1 pins, beside the scheduler
     - 28 (2 flops)
   * - ``south_merge0``, ``south_merge1``
     - 60 um of the south band about each merge's ``uci_valid`` pin
     - 12 each (1 flop)
   * - ``west_apb``
     - the west column over the height of the apb block's cells
     - 10 (1 flop on ``apb_pclk``)

``flow/top/spares.tcl`` places them in the place stage after global placement, once the constant ports have their own tie cells, in the same way as the slice does (``flow/spares.tcl``): spread over a grid of each box with kinds interleaved, inputs on a tie cell shared by up to four neighbours, outputs open, gates and ties kept from optimization, and flops left free with D tied. Spare flops take ``clk``, except those of the apb group, which take ``apb_pclk`` so that a change in the apb block can use them. The clock tree stage hangs them on existing leaves and stitches them into the chain with the other flops, so ``make top-scan-check`` sees every one of them on it.

Routing gate
------------

Detailed routing starts only when global route after repair leaves no routing cell over capacity and setup misses by no more than 120 ps, which the post-route repair round can take on, because global route prices some clock leaves well above their extracted delay (T48 missed by 114.2 ps after global route and by 64.4 ps once routed). ``TOP_ROUTE_UNGATED=1`` routes a layout for the layout checks while the gate fails, and the global route report then says which condition was overridden. Such a layout is no timing result.

The repair round after routing works on extracted wires. Hold repair at global route gives the port paths their delay cells on estimated wires, and some input paths keep more delay than hold asks once routed. So the round removes, on each path that has less than 10 ps of setup slack, the delay cell of most delay whose removal leaves the path's hold slack over every scene at least 15 ps (the round's hold margin of 5 ps and 10 ps for the rerouted wires). It does so before its setup and hold repairs and again after them, because the hold repair puts some delay cells back at input registers' data pins, where the ports' paths share them. It then repairs design rules and routes the changed nets again. The 10 ps of setup slack cover the difference between the flow's extraction and the sign-off's, which read run T50 4.7 ps worse.

Power grid
----------

The grid is a two-way mesh of M7, M8 and M9 over the whole strip, fed at the chip's bumps, with M1 and M2 rails in the bands.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch for each net (um)
     - connects to
   * - M1
     - horizontal rails
     - 0.018
     - 0.54
     - M2 by a row of V1 cuts along the whole rail
   * - M2
     - horizontal rails
     - 0.032
     - 0.54
     - M7 by a via stack at each crossing
   * - M7
     - vertical
     - 0.544
     - 5.4
     - the slices' M6 supply pins, and M8
   * - M8
     - horizontal
     - 1.6
     - 7.2
     - M9
   * - M9
     - vertical
     - 1.6
     - 7.2
     - the bumps

The M2 rails are 32 nm wide, so they stand 7 nm beyond their V1 cuts above and below. The deck then counts those cuts as capped, and a V1 cut on the next M2 track, 27 nm away, needs 27 nm (V1.S.4) in place of the 30 nm of V1.S.3 that run T21 broke 756 times. pdngen takes only the widths of M2's width table (18 and 90 nm), so the rails are built at 18 nm and widened by a second box after global routing, which would otherwise count the next track as lost. That track keeps 20 nm of M2 spacing.

The M7 straps cross every supply pin of a slice each 5.4 um for each net. The drop along a slice pin between two crossings is counted neither in the slice nor at the top, so the crossings are kept close.

Each rail has a bump every 50.4 um along the strip, in three rows 50 um apart and centred on the strip, and the VSS columns lie halfway between the VDD columns. The first VDD column is 12.6 um and the first VSS column 37.8 um from the west edge. The M9 pitch divides the bump pitch seven times, so a bump pad of 16 um is centred on an M9 strap of its own net and covers two more.

The ASAP7 kit needs these settings above M6:

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - V6 cut pitch (M6 to M7 and the M2 to M7 stacks)
     - 0.078 um
     - pdngen spaces the cuts 34 nm apart by default, and the deck needs 45 nm
   * - V8 cut pitch (M8 to M9)
     - 0.114 um
     - the default array breaks the deck's rules
   * - ``set_layer_rc`` on M8 and M9
     - 8.4e-3 and 8.9e-3
     - the platform gives them no resistance, which stops the drop analysis

Static IR drop
--------------

The static drop limit of 3% is split between the levels. A slice may drop 0.5% from its M6 supply pins down, and the top 2.5% from the bumps to the slice pins.

``scripts/ir_floorplan.tcl`` checks the top's share on the grid, before the slice pins are frozen. Each slice draws 51 mW, which is 5 mW for each of its eight banks and about 11 mW of logic, spread over its M6 supply pins. The sources are the M9 straps under each bump pad, with a point every 2 um along each of the three straps (24 points a bump). The check runs the power grid analysis at 0.7 V on VDD and VSS and fails when either drops more than 2.5%, when a bump finds no strap of its net, or when the report lacks a figure. It also writes the source points as signoff's ``sources`` lists.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - power
     - VDD drop
     - VSS drop
   * - T1
     - estimated slice outline, 1163.4 x 150.1 um
     - 408 mW (slices only)
     - 3.32 mV, 0.474%
     - 1.84 mV, 0.263%
   * - T9
     - real slice outline, 1284.4 x 169.0 um
     - 408 mW
     - 1.47 mV, 0.210%
     - 2.22 mV, 0.317%
   * - T16
     - routed slice outline, 1287.7 x 178.5 um
     - 408 mW
     - IR_T16_VDD
     - IR_T16_VSS

The worst drop is at slice 7, at the east end. These are estimates: the slices' power is an estimate until the slice's own power run exists, the analysis uses the platform's layer resistances rather than signoff's (signoff takes M9 at about 0.4 ohm a square against 0.36 here), and the solver spreads a slice's current evenly over its pins.
