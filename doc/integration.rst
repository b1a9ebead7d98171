Leszno-UCI integration notes
============================

``uci_top`` is a hard block in ASAP7, a strip of 1,280.988 x 177.660 um (the outline frozen at RTL freeze) that is placed between the MIMO equalizer to the north and the decoder cluster to the south. It runs on one core clock of 1.176 ns and an asynchronous APB clock of 10 ns. The chip contains two instances, and each is integrated the same way.

Edges and neighbours
--------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - neighbour
   * - north
     - ``llr_*``, grouped at the centre above the crossbar
     - 712
     - MIMO equalizer
   * - south
     - ``dat_*`` of stream ``s`` under slice ``s``, ``uci_*`` of stream 0 under the channel between slices 1 and 2 and of stream 1 between slices 5 and 6, and ``part1_*`` at the centre
     - 942
     - decoder cluster
   * - west
     - ``apb_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 92
     - APB interconnect, clock and reset distribution, scan test

Each ready signal belongs to the neighbour of its stream. Widths, tags and the meaning of every port are given in the interface document, section Top-level ports.

Port budgets
------------

The budgets below are the specification's limits for the top. An input budget is the time that the neighbour takes after the clock edge before the data reach the pin, and an output budget is the time that the neighbour needs after the pin before the next edge. Both count from the mean clock arrival at the block's port registers. Every minimum delay is 0. In both modes every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, maximum
     - output, maximum
   * - ``llr_*``
     - ``clk``
     - 470 ps
     - 530 ps (``llr_ready``)
   * - ``part1_*``
     - ``clk``
     - 590 ps
     - 530 ps (``part1_ready``)
   * - ``dat_*``, ``uci_*``
     - ``clk``
     - 590 ps (``dat_ready``, ``uci_ready``)
     - 530 ps
   * - ``apb_*``
     - ``apb_pclk``
     - 5 ns
     - 5 ns
   * - every port in ``shift``
     - ``clk`` or ``apb_pclk``
     - 5 ns
     - 5 ns

``scan_in`` and ``scan_out`` are not timed in ``func``. ``rst_n`` and ``apb_presetn`` are asynchronous and are synchronized inside the block. Clock uncertainty, corners, derates and the timing exceptions are given in the specification, section Clocks and modes.

Streams
-------

Every stream moves a word on a rising edge of ``clk`` where valid and ready are both 1, and a word that is valid stays unchanged until it moves. The block owes 8 REs a cycle only under the stream contract of the interface document, section Slots and the stream contract, so the equalizer must schedule its users as that section requires. Under other traffic the block loses and reorders no word within a stream, and is slower. The decoder cluster must return each part-1 result with the slot number from the UCI tag of the user's CSI part 1, or the result is dropped and counted.

Reset and start-up
------------------

Both clocks must run while a reset is applied. The sequence after power-up, or after a core reset in operation, is:

1. Hold ``scan_en`` at 0.
2. Assert ``rst_n`` and ``apb_presetn`` for at least 8 cycles of their own clocks, then release them.
3. Read ``CORE_STATUS`` until bit 0 is 0. Until then an access to a core register completes with ``apb_pslverr`` 1.
4. Write the configuration of every user to be served, and ``URGENT_THRESHOLD``. A configuration write completes once its part-2 sizes are computed.
5. Set ``CTRL.enable``. Until then ``llr_ready`` and ``part1_ready`` stay 0.

An APB reset alone leaves the core configured and its traffic running. A core reset alone clears every configuration, so steps 3 to 5 must follow it.

Hand-off views
--------------

``make handoff`` builds both revisions of the block and copies their views into ``build/handoff/rev_a`` (the base) and ``build/handoff/rev_b`` (the late change of the bank arbiter, in which an urgent part-2 read wins a bank conflict). Both folders have the same file names. Each has a ``manifest.tsv`` that gives every file's size in bytes, its sha256 and the build file it was copied from. The target stops when a view is missing or empty, or when a timing model's pins differ from the signal pins of the LEF of its cell. Layout stages whose inputs are unchanged are not run again. ``make signoff`` rebuilds every level from a clean checkout and runs sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by (revision A)
     - revision B
   * - ``uci_slice.gds``
     - layout of the slice, with the banks as empty cells
     - ``make finish``
     - ``make urgent-read``, from the revised layout
   * - ``uci_slice.v``
     - routed netlist of the slice
     - ``make finish``
     - ``make urgent-read``, revised netlist
   * - ``uci_slice.spef``
     - parasitics of the slice
     - ``make finish``
     - ``make urgent-read``, extracted from the revised layout
   * - ``uci_slice.lef``
     - abstract of the slice (outline, pins, blockages)
     - ``make views``
     - ``make urgent-read``, from the revised layout
   * - ``uci_slice_ss.lib``, ``uci_slice_tt.lib``, ``uci_slice_ff.lib``
     - timing models of the slice at SS, TT and FF
     - ``make views``
     - ``make urgent-read``, from the revised layout
   * - ``uci_top.gds``
     - layout of the top with the slice's GDS merged into its eight instances
     - ``make top-gds``
     - the base top's DEF merged with the revised slice's GDS (``make top-views-gds``)
   * - ``uci_top.v``
     - routed netlist of the top, with the slices as instances
     - ``make top-gds``
     - the base top's file
   * - ``uci_top.spef``
     - parasitics of the top's own nets
     - ``make top-gds``
     - the base top's file
   * - ``uci_top.lef``
     - abstract of the top for the chip floorplan
     - ``make top-views-final``
     - written again from the base top's database
   * - ``uci_top_ss.lib``, ``uci_top_tt.lib``, ``uci_top_ff.lib``
     - timing models of the top at SS, TT and FF
     - ``make top-views-final``
     - written again with the revised slice's models
   * - ``uci_LEVEL_MODE_CORNER.sdc`` (12 files)
     - constraints of ``func`` and ``shift`` at both levels, one file a corner, with each port budget's reference register named (Hand-off constraints)
     - ``make handoff-sdc``
     - written again on the revised slice and with its views at the top
   * - ``uci_slice_spares.csv``, ``uci_top_spares.csv``
     - spare cells of each level: instance, cell, place, region, free or used
     - ``make spares-slice``, ``spares-top``, ``spares-urgent``
     - the revised slice's list, in which every spare is still free

The top's views are made as the slice's are. Each corner's model is written in a session with that corner's libraries alone, from the final database, the SPEF and a copy of the functional constraints without ``set_driving_cell``, because the model would otherwise count the port's driving cell into every arc. The scan ports lose their functional exceptions in that session, so the model has setup and hold arcs on ``scan_in`` and a clock-to-output arc on ``scan_out``, and the chip can time its chain through the block. The router warns that a model leaves out exceptions given with ``-to``. In the top's constraints these are the bounds and hold cuts between ``clk`` and ``apb_pclk``, so an arc that crossed between the two clocks would be tighter in the model than in the constraints. The extraction rules of ASAP7 have one set of values, so one SPEF of each level serves every corner. The bank macro's views come from the ASAP7 platform and are not handed off. The platform has no layout of the bank, so the GDS of either level places the 64 banks of each slice but holds none of their contents.

The bank's Liberty view is typical only, and the slice's models at SS and FF take the bank's arcs from it. Every figure that rests on bank paths at SS and FF is therefore an estimate. This covers the slice models' arcs into and out of the banks, the same arcs where the top's SS and FF models pass through a slice, and bank hold. The TT models match the bank's view. GDS, netlists, SPEF, LEF and SDC do not depend on the bank's timing.

Hand-off constraints
--------------------

The constraints in ``constraints/`` count every port budget from the clock arrival at one register, the register of the budget's clock whose arrival lies nearest the mean arrival at the block's registers. They find that register while they are read, through a script of the sign-off command that the chip's timer does not have. ``make handoff-sdc`` therefore writes constraints in which the register is named, into ``build/handoff_sdc/rev_a`` and ``build/handoff_sdc/rev_b``. Each folder holds one file for each level, mode and corner, named ``uci_LEVEL_MODE_CORNER.sdc`` (``uci_top_func_ss.sdc``, for example), and ``references.txt``, which lists the registers. Each file is the project's file without its ``source`` line, with every ``[at_mean_arrival CLOCK]`` replaced by ``-clock CLOCK -reference_pin`` and the register's clock pin, and with a comment that names the corner and the layout. Nothing else is changed, and no other file is read.

The register of each file was found on the routed layout of its revision, in an OpenROAD session with that corner's libraries alone, the layout's DEF and the SPEF that is handed off. The project's constraints were read after the parasitics, with the clocks propagated, as the sign-off's timer reads them, and the pin was taken from the constraints as the timer then held them (``write_sdc``). The top of revision B is the base top's layout read with the revised slice's LEF and timing models. At each corner the register is the same in ``func`` and ``shift``, and it differs between corners. Every pin below is the register's ``CLK``.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - clock
     - SS
     - TT
     - FF
   * - slice
     - A
     - ``clk``
     - ``u_uci_fifo.entry[14][72]$_DFFE_PP_``
     - ``u_uci_fifo.entry[0][0]$_DFFE_PP_``
     - ``u_user_config.g_user[1].next_place_reg[182]$_SDFF_PP0_``
   * - slice
     - B
     - ``clk``
     - ``u_user_config.g_user[1].next_last_subcarrier_reg[0]$_SDFF_PP0_``
     - ``u_data_output.skid_data[55]$_DFFE_PP_``
     - ``u_sizer.span[3][11]$_DFFE_PP_``
   * - top
     - A and B
     - ``clk``
     - ``slice[5].u_data_port.entry[72]$_DFFE_PP_``
     - ``slice[7].u_data_port.entry[19]$_DFFE_PP_``
     - ``slice[6].u_data_port.entry[123]$_DFFE_PP_``
   * - top
     - A and B
     - ``apb_pclk``
     - ``u_apb.core_address[1]$_DFFE_PP_``
     - ``u_apb.core_wdata[1]$_DFFE_PP_``
     - ``u_apb.core_wdata[4]$_DFFE_PP_``

An input or output delay in SDC has no corner of its own, so each corner has its own file. A timer that reads several corners in one session must give each corner a mode of its own with that corner's file. The FF file of the base slice, read at SS, moves the slice's port slacks by up to 3.2 ps.

The kit's clock-gate cells carry a condition on their falling arc that disables their rising arc while ``scan_en`` holds them open. In ``shift`` the registers behind the gates then lose their rising clock edge, and the mean arrival moves. The sessions therefore read copies of the kit's sequential libraries without that condition, as the sign-off's timer does. With the kit's files unchanged, the project's shift constraints pick another register at SS on the base slice (``u_store.u_readout.u_select.position[3]$_DFFE_PP_``), so the chip's timing in ``shift`` needs the same change to the libraries.

The sign-off command extracts parasitics of its own, and on them it picks other registers. Its runs with ``--only slack`` on the base layouts picked these in ``func``:

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - SS
     - FF
   * - slice
     - ``clk``
     - ``u_store.u_readout.u_select.stride[28]$_DFFE_PP_``
     - ``u_user_config.g_user[1].next_place_reg[8]$_SDFF_PP0_``
   * - top
     - ``clk``
     - ``merge[1].u_merge.input_stage[3].u_stage.entry[32]$_DFFE_PP_``
     - ``slice[6].u_data_port.entry[28]$_DFFE_PP_``
   * - top
     - ``apb_pclk``
     - ``u_apb.core_address[1]$_DFFE_PP_`` (the same)
     - ``u_apb.core_address[10]$_DFFE_PP_``

Timed with the handed-off SPEF, copies of the hand-off files that name these registers move the port slacks by at most 0.9 ps at SS and 0.6 ps at FF in the slice, and by 3.2 ps at SS (setup of ``llr_data[506]``) and 1.1 ps at FF at the top. The hand-off files keep the registers of the handed-off SPEF, because the chip times the block with that SPEF, so a port budget can sit up to 3.2 ps away from the one that the sign-off judged.

``make handoff-sdc-check`` times every port of both levels of both revisions, in both modes at SS, TT and FF, once with the project's constraints and once with the hand-off file of the corner, each in a session of its own. The slack of a port is the worst slack, setup or hold, of the paths from an input or to an output. The target fails when a port's slack differs by more than 1 ps, when a port has paths with one set only, when the constraints as the timer holds them differ, or when a file is missing or a line cannot be read. ``make handoff-sdc-check-negative`` shows it failing on the base slice's functional file at SS with the reference moved to the FF register (3.234 ps of hold slack at ``dat_data[24]``, 2.277 ps of setup slack at ``in_user[1]``), and on a slack table with one line cut short.

The check ran in the release run of release 1.1 (``make signoff`` at commit ``f698ccc``, ``runs/release_1_1.rst``), on layouts whose DEF files begin their sha256 with ``30108669`` (base slice), ``980249c9`` (revision B's slice) and ``6b82b96c`` (top). In 23 of the 24 comparisons every port slack agreed exactly (0.000 ps, setup and hold), and in the shift mode of revision B's top at SS the setup slack of ``dat_data[476]`` differed by 0.002 ps. The constraints as held were identical in all 24. The slice has 360 ports with paths in ``func`` and 362 in ``shift`` of 373, and the top 1,710 of 1,746 in both modes. The worst port slacks, equal with both files, are:

.. list-table::
   :header-rows: 1

   * - level, revision, mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - slice A, ``func``
     - 208.4 ps
     - 36.4 ps
     - 442.9 ps
     - 12.8 ps
   * - slice A, ``shift``
     - 4,382.4 ps
     - 36.4 ps
     - 4,616.9 ps
     - 12.8 ps
   * - slice B, ``func``
     - 207.5 ps
     - 35.7 ps
     - 441.0 ps
     - 13.0 ps
   * - slice B, ``shift``
     - 4,381.5 ps
     - 35.7 ps
     - 4,615.0 ps
     - 13.0 ps
   * - top A and B, ``func``
     - 58.9 ps
     - 37.4 ps
     - 277.7 ps
     - 13.4 ps
   * - top A and B, ``shift``
     - 1,029.8 ps
     - 37.4 ps
     - 1,099.4 ps
     - 13.4 ps

On the layouts of release 1.0 (commit ``c70739e``) every port slack of the 24 comparisons agreed exactly.

The registers depend on the layout and its parasitics, so the files must be written again, and checked, whenever a layout of either level changes.

Differences between revisions
-----------------------------

Revision B is a netlist change on the routed base slice. It must add, remove, resize or move at most 250 cells against the base (``make urgent-read-check``), and it keeps the slice's outline and pins. The top is not laid out again. The chip therefore sees one change, the contents and timing of the slice.

.. list-table::
   :header-rows: 1

   * - view
     - revision B against revision A
   * - slice GDS, netlist, SPEF and models
     - revised
   * - slice LEF
     - written from the revised layout, with the outline and pins of the base
   * - top netlist and SPEF
     - copies of the base top's files
   * - top GDS
     - the base top's layout with the revised slice's layout in every instance
   * - top LEF
     - written from the base top's database, so its outline, pins and blockages are those of revision A
   * - top models
     - the base top's database and SPEF with the revised slice's models at each corner
   * - SDC
     - unchanged

The two manifests show which files are equal, since equal files have the same sha256. The top's timing with the revised slice rests on the slice's models alone. The top's sign-off of revision B reads the base top's layout with the revised slice's views in the same way.

Power
-----

The block draws about 415 mW from its 0.7 V supply, 0.59 A, of which the 64 banks take 320 mW at 5 mW each. Over the strip that is about 2.4 W/mm2. These are estimates, and the power check of sign-off replaces them with the routed netlist's power under the workload run's activity.

The top's grid is a mesh of M7, M8 and M9 and is fed at bump-sized groups of source points at the chip's bump positions. The chip's VDD and VSS bumps over the strip must therefore land on the block's M9 straps. The static IR-drop limit of 3% is shared between the levels, because their drops add: 2.5% from the bumps to the slice supply pins and 0.5% inside a slice. The chip's own drop up to the bumps is outside this budget. The block routes signals up to M7, and its mesh takes M7 to M9 over the whole strip.

Open items
----------

Release 1.0 is the design of commit ``c70739e``. The release runs of a clean build end SIGNOFF PASS at the slice and the top of revision A (S20, T32) and at the slice and the top of revision B (U9, V1), with the figures in ``runs/release_1_0.rst``. Their power figures (69.1 mW a slice and 571.1 mW for the block on the workload at TT) replace the estimate under Power, and every figure through a bank at SS or FF remains an estimate, as said above. The proof that revision B differs from the base RTL ended undecided, and its difference is shown by the urgent-read case in simulation. This proof is the one item left open in ``signoff/pending``.

Release 1.1 (commit ``f698ccc``) adds spare cells to both levels and makes revision B again on that base (``runs/release_1_1_spares.rst``). Its release run, one clean ``make signoff`` at that commit, ended SIGNOFF PASS with the release bars at the slice and the top of revision A (S23, T36) and of revision B (U21, V3), with the figures in ``runs/release_1_1.rst``, and its power figures are 68.7 mW a slice and 567.5 mW for the block. The proof that revision B differs from the base RTL again ended undecided and stays the one open item. The hand-off constraint check passed on its layouts. The random-users run fails with some seeds other than the sign-off's, through faults of the reference model that are listed in the verification document.

The RTL after release 1.1 mends ten faults at the ports. It adds the slice input ``job_claimed`` and the slice output ``uci_priority`` (interface, Slice ports), and it stores each user's candidates on a ring of bank words (specification, Held regions). Its hand-off views are not to be taken for release 1.1's. The layouts of commit ``2da1e93`` (S37, T58, U43, V8) passed the sign-off command at all four configurations in one ``make signoff`` (``runs/make_signoff_s37_t58_u43_v8.rst``).

The current RTL (commit ``fbfa9c7``) ends a slot's region in its last data symbol once no candidate can follow (specification, Held regions), so that jobs of back-to-back slots keep pace with their held UL-SCH. Its layouts are the slice S41, the top T60, revision B's slice U47 (70 cells changed) and V9, T60's layout with U47's views (``runs/region_end_s41_t60_u47.rst``). One ``make signoff`` at commit ``f4a525b`` ended SIGNOFF PASS at the slice and the top of revision A; revision B's runs followed once its frozen table was regenerated (``runs/make_signoff_s41_t60_u47_v9.rst``). Two rows stay open in ``signoff/pending``: the slice's starting utilization (56.16% against the plan's 52%, the outline being frozen) and the proof that revision B differs from the base RTL, which ended undecided again, as on every earlier layout. Revision B's whole runs ended SIGNOFF PASS at U47 and V9.

Revision B's closure rests on how synthesis builds the readout's walk. On the first layout of the current RTL's first form (S38) the walk came out 126 ps slower through the read grant than on S37, and the late change, which may size only its own cells and the base gates that drive them, needed 421 changed cells. Two trials that gave the base more setup margin on the readout's registers did not help. Any later change to the slice's RTL should therefore be followed by ``make urgent-read`` before its layout is taken.

Under the stream contract the input does not reach one RE a cycle for a user whose slots fill its 680 bank words (0.979 REs a cycle measured, interface, Slots and the stream contract). A user whose candidates reach its slot's last symbol gains nothing from the earlier region end, and back-to-back slots of such a user whose held UL-SCH takes nearly every free data cycle are not run (verification document, Not checked).
