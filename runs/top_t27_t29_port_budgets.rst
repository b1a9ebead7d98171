Top setup at SS: port reference, data-port ready and long bus spans (T27 to T29)
===============================================================================

Run T26 missed setup at SS by 9.9 ps on 51 endpoints, all on paths from ``dat_ready[s]`` into the registers of ``slice[s].u_data_port``. Two causes were found and fixed, and a third appeared on the way.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - cause
     - fix
   * - ``dat_ready`` was the load enable of the whole output stage of each data port (88 flops a pin), inside a 590 ps input budget, with hold delay cells on the same paths
     - the port stage is a two-entry buffer whose ready input loads only its read pointer, valid and ready flops (3 a pin), and whose data leave through a 2:1 multiplexer after the entries; proven equal to the earlier stage at its ports by k-induction (``make port-stage-equiv``). ``uci_ready`` fell from 94 flops a pin to 3; ``llr_valid`` and ``part1_valid`` reach 3 and 1, as before
   * - the flow read its constraints before any wire was estimated, so ``at_mean_arrival`` picked the register nearest the mean of wireless clock arrivals; with the routed wires that register lay 52 ps ahead of the sign-off's (912 against 964 ps on T26)
     - every top stage reads its constraints again once it has parasitics (``refresh_port_budgets``), so the flow finds the register that the sign-off finds. The first attempt (T27 to T29) instead weighted the slices' registers into the mean; the sign-off times the top with the slices' Liberty views and counts only the top's registers, so that weighting was taken out again
   * - with the new port stage, T27's placement put the crossbar's first bus stages beside the crossbar and the configuration master's first write stage and read joins beside the master, so single stages spanned up to four slice pitches (640 um) and missed by up to 180 ps
     - stage anchors: the crossbar's first stages halfway out to their slices, the master's first write stage and start strobes in the middle, the second start strobes halfway out, the read joins a third of the way out (T28)
   * - T28 left one routing cell over capacity above slice 3's pins, among the anchored flops, which were packed at 1.35 um
     - anchored flops spread at 2.16 um (T29: no overflow)

Reference and ports, flow against sign-off
------------------------------------------

On T28's routed layout, with the flow's parasitics, the refreshed reference is ``u_config.bus_mid[16]`` at 918.7 ps (late arrival at SS), and the sign-off's is ``u_crossbar.slice[5].u_bus_far.out_data[39]``, which arrives at 915.3 ps in the same parasitics. The ports' worst paths at SS:

.. list-table::
   :header-rows: 1

   * - path
     - flow, reference read before the wires (T26 flow)
     - flow, refreshed reference
     - sign-off's parasitics and reference
   * - ``dat_ready`` into ``slice[4].u_data_port.in_ready``
     - -45.1 ps (T26's layout, old stage)
     - +88.7 ps
     - +84.5 ps
   * - ``merge[1].u_merge.u_output`` to ``uci_data[89]``
     - 
     - -14.9 ps
     - +49.6 ps

The input paths agree within 4 ps. The output path is 64 ps more pessimistic in the flow: the router's timer places the reference register's clock edge for an output budget 82 ps earlier than the sign-off does (856.7 against 938.7 ps), while the data arrive 17 ps earlier in the flow's parasitics. The flow therefore repairs outputs that the sign-off passes, which costs a few buffers and leaves margin. The cause of the 82 ps (early against late arrival of the reference) was not traced further.

Runs
----

Slice S16 in all three. Flow figures are setup and hold at the worst corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route, repaired
     - overflow
     - final (flow)
     - sign-off, slack and electrical alone
   * - T27
     - port stage; weighted reference
     - -283.9 ps
     - 2
     - -180.5 / -24.5 ps
     - not run
   * - T28
     - stage anchors
     - -59.9 ps
     - 1
     - +5.4 / +7.8 ps
     - setup +12.9 ps, hold +1.1 ps, electrical 13 of 13
   * - T29
     - anchors spread at 2.16 um
     - -12.5 ps
     - 0
     - +5.3 / +9.2 ps
     - setup +36.5 ps, hold +8.4 ps, electrical 13 of 13

T27 and T28 were routed past the gate (``TOP_ROUTE_UNGATED=1``); T29 passed it. The sign-off runs of T28 and T29 were made with ``--only slack,electrical`` and the pending row of T26 still listed, which they report as stale. The reference refresh came after T29, so no layout above was built with it; a rehearsal on an intermediate slice (review-row RTL without the DR-15 readout change) built with it reached -14.4 ps at global route but left one routing cell over capacity in the south band below slice 1 (262.8, 4.6 um), and its gate stopped it there.
