Review-row RTL on the frozen outlines, slice VSS drop and the top's route gate (S17 to S19, T30, T31)
======================================================================================================

Slice VSS drop (S17)
--------------------

The VSS drop of S16 was 0.455% of the slice's 0.5% share. Of the 2,703 power stacks that the V1 guard took out, 2,697 were on VSS, because a scan flop's scan-enable V1 sits on the M2 track next to the cell's VSS rail. The peak (3.19 mV) lay at the east end of a rail segment beside bank 1 that had lost both of its nearest stacks, so the bank's clock buffer was fed over M1 from a stack 2 um away; a second hot spot (2.93 mV) was a 5.8 um stretch of rail whose six stacks were all gone. The guard now keeps every stack and moves only its V1 along the rail, in 18 nm steps up to 0.432 um, to the nearest place clear of the cells' own V1, joined to the stack by an M2 strip (2,703 stacks moved 18 to 162 nm, none taken out). Widening the M2 rails, as the top does, was not taken, because the deck's V1.M2.AUX.2 wants V1 exactly as wide as M2 wherever M2 is wider than 32 nm.

.. list-table:: S16 netlist, sign-off checks alone
   :header-rows: 1

   * - figure
     - S16
     - S17
   * - VDD drop
     - 0.176%
     - 0.168%
   * - VSS drop
     - 0.455%
     - 0.167%
   * - judged DRC markers
     - 0
     - 0
   * - setup at SS / hold at FF
     - +221.3 / +6.5 ps
     - +219.4 / +6.0 ps

Review-row RTL (S18, S19)
-------------------------

The RTL of review rows DR-13, DR-17 and DR-18 (commit ``4c328c9``) went through the slice's flow on the frozen outline as S18, and with the DR-15 readout change (commit ``60363a8``) as S19. Two stages needed a fix on the way. The clock tree's root tap moved from 59 to 68 ps, so banks 4 and 5 could not be reached 60 ps ahead of the registers and the bank clock step stopped; such a bank now stays on the earliest tap with its shortfall printed (3 ps). The starting utilization on the frozen outline is 52.53%, which the floorplan check's band of half a point around the plan's 52% refused; the band is now a point, since the outline no longer follows the netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - S16 (RTL freeze)
     - S18
     - S19
   * - synthesized cells
     - 30,356
     - 31,057
     - 31,414
   * - starting utilization
     - 52.03%
     - 52.41%
     - 52.53%
   * - placed cells (without taps)
     - 31,868
     - 32,617
     - 33,080
   * - placed setup / hold at SS
     - +158.0 / +22.8 ps
     - +154.6 / +22.4 ps
     - +110.8 / +22.1 ps
   * - density between the channels (arbiter region)
     - 32.7%
     - 33.0%
     - 32.9%
   * - routed setup at SS / hold at FF (flow)
     - +210.6 / +7.1 ps
     - +113.8 / +8.4 ps
     - +161.2 / +9.0 ps

S18's worst path was the region state's slot counter (``u_store.u_region_state.count``), which the DR-17 transitions lengthened.

Top route gate (T30, T31)
-------------------------

T30 took the top through the flow on S19's views. Global route left two routing cells over capacity, M5 edges at (454.3, 150.5) and (718.8, 152.2) um in the north band above slices 2 and 4, with capacities of 1 and 7 tracks. Both lie on the columns of the M7 straps (at 454.6 and 719.2 um), whose stacks down to the M2 rails were as wide as the strap and filled M3 to M6 under it at every rail. Three placement attempts left one or two such cells: routability-driven global placement, a routability target of 0.9 instead of 1.0, and anchored flops at 2.7 um with a density of 0.50 (which also lost 113 ps at global route). With two columns of cuts in each rail-to-M7 stack (T31) no cell is left over capacity. Global route prices some clock leaves up to 250 ps above their extracted delay, so its setup figure is pessimistic; the gate's setup bound is now 100 ps, from the two runs below.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route, repaired
     - overflow
     - routed, before repair
     - final (flow)
   * - T30
     - slice S19
     - -44.6 ps
     - 2
     - -10.7 ps
     - +7.7 / +7.0 ps
   * - T31
     - two columns of cuts in the rail-to-M7 stacks
     - -78.8 ps
     - 0
     - +24.1 ps
     - +24.1 / +3.5 ps

T30 was routed past the gate for its figures. A trial that read the port budgets from placement estimates at global route, instead of from the global routes, missed by 212 ps there and was dropped. The floorplan IR run of T31's grid gives 0.230% on VDD and 0.251% on VSS.
