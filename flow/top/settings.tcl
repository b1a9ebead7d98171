set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
set design uci_top
set threads 4

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set slow_libs {}
set fast_libs {}
set typical_libs {}
foreach vt {LVT SLVT} {
    foreach {corner name} {SS slow_libs FF fast_libs TT typical_libs} {
        lappend $name \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}
set corner_libs [dict create ss $slow_libs ff $fast_libs]
set slice_master uci_slice
set slice_lef $::env(TOP_SLICE_LEF)
set slice_libs [dict create ss $::env(TOP_SLICE_LIB) ff $::env(TOP_SLICE_FAST_LIB)]
set func_sdc constraints/uci_top_func.sdc
set shift_sdc constraints/uci_top_shift.sdc
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
# the outline is frozen at 1,280.988 x 177.660 um, with slices of 149.58 x 136.08 um at a pitch of
# 369 steps of 0.432 um (channels of 9.828 um)
set die_width 1280.988
set die_height 177.660
set frozen_slice_width 149.58
set frozen_slice_height 136.08
set slice_step 0.432
set pitch 159.408
set west_steps 24
set east_steps 12
set south_rows 40
set north_rows 110
set edge_rows 2
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_hor_layer M4
set pin_ver_layer M5
set llr_span 160.0
set part1_span 24.0
set uci_span 60.0
set dat_inset 8.0
set north_units {{^stream\[} {^u_crossbar\.} {^u_config\.} {^u_scheduler\.(job_bus|status_return)\[} {^u_core_reset\.copy\[(?:[0-9]|1[0-6])\]} {^u_registers\.}}
set south_units {{^u_scheduler\.} {^merge\[} {^slice\[\d+\]\.u_data_port\.} {^u_core_reset\.copy\[1[7-9]\]}}
set west_units {{^u_apb\.} {^u_apb_reset\.} {^u_core_reset\.u_sync\.}}

# spare cells
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_group 4
set spare_group_width 120.0

# power grid
set rail_width 0.018
# the M2 rail stands 7 nm beyond its V1 cuts above and below, so that the deck counts them as
# capped, and a V1 cut on the next track, 27 nm away, then needs 27 nm (V1.S.4) in place of 30
# (V1.S.3); M2 on that track keeps 20 nm of spacing
set m2_rail_width 0.032
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 1.0
set mesh_width 1.6
set mesh_pitch 7.2
set m8_offset 2.0
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# static drop
set supply_volts 0.7
set ir_limit_pct 2.5
set slice_power_mw 51.0
set bump_pitch 50.4
set bump_row_pitch 50.0
set bump_pad 16.0
set vdd_first_column 12.6
set vss_first_column 37.8

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set slice_layers {M1 M2 M3 M4 M5 M6}
set slice_pin_inset 0.5
# run T24 routed 41 ps short on the data outputs, and one repair round closed it without router
# violations; global route prices some clock leaves up to 250 ps above their extracted delay, and
# T30, T31 and T34 went from -44.6, -78.8 and -105.4 ps there to +7.7, +24.1 and +7.3 ps after
# the repair round; T48 stopped at -114.2 ps, and the same layout routed measured -64.4 ps (T49)
set route_slack_gate 120
set route_iterations 64
set route_setup_margin 5
# T34's repair without a hold margin left +1.0 ps at FF on a data output and on a slice input,
# which flat timing reads some ps worse inside the slice, so the round keeps 5 ps; 10 ps (T51)
# put delay cells at input registers' data pins that the ports' paths share, 24.2 ps short
set route_hold_margin 5
# delay cells leave paths that are short of 10 ps of setup slack, since the sign-off read T50 4.7 ps
# worse in setup than the flow's own extraction (flow +3.7 ps, sign-off -1.0 ps), and only with
# 10 ps of hold slack over the margin, for the rerouted wires
set trim_setup_margin 10
set trim_hold_reserve 10
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# placement
set place_density 0.55
set anchor_rows 8
# anchored flops packed at 1.35 um left a routing cell over capacity above slice 3's pins (T28)
set anchor_step 2.16
# pattern, the slices in a group (1, a slice; 2, a pair; 4, a half of the row; 8, the row), the
# pins whose centre the group's registers are held beside, and how far they are pulled from the
# row's centre towards those pins (1, all the way); a pattern matches one array, since its
# flattened index gives the group
# The crossbar sits near the middle of the row and the configuration master west of it, by the
# read return's last register. The crossbar's first bus stages are held halfway out to the last,
# the master's first write stage and start strobes in the middle, the second start strobes
# halfway out, and the read joins of each half halfway out, so that no stage spans much more
# than two slice pitches (run T27 left them to the placer, which put them beside their
# units, and missed setup by 180 ps on the longer spans). The status return's and the claims'
# middle stages are held halfway too: T39 left the status return's to the placer, which spread
# slice 7's from 4.6 to 955 um across the row, and routing missed setup there by 196 ps, while
# the read joins a third of the way out left a 388 um first span (-98.6 ps at global route).
set anchor_rules {
    {^u_crossbar\.slice\[(\d+)\]\.u_bus_far\.} 1 in_ 1.0
    {^u_crossbar\.slice\[(\d+)\]\.u_bus_near\.} 1 in_ 0.5
    {^u_scheduler\.job_bus\[(\d+)\]\.u_far\.} 1 job_ 1.0
    {^u_scheduler\.job_bus\[(\d+)\]\.far_claimed} 1 job_ 1.0
    {^u_scheduler\.job_bus\[(\d+)\]\.mid_claimed} 1 job_ 0.5
    {^u_scheduler\.status_return\[(\d+)\]\.u_return\.} 1 job_ 1.0
    {^u_scheduler\.status_return\[(\d+)\]\.u_mid\.} 1 job_ 0.5
    {^u_config\.cfg_valid\[(\d+)\]} 1 cfg_ 1.0
    {^u_config\.bus_far\[(\d+)\]} 2 cfg_ 1.0
    {^u_config\.rdata_near\[(\d+)\]} 2 cfg_ 1.0
    {^u_config\.ack_near\[(\d+)\]} 2 cfg_ 1.0
    {^u_config\.bus_mid\[(\d+)\]} 4 cfg_ 1.0
    {^u_config\.rdata_mid\[(\d+)\]} 4 cfg_ 0.5
    {^u_config\.ack_mid\[(\d+)\]} 4 cfg_ 0.5
    {^u_config\.bus_near\[(\d+)\]} 8 cfg_ 1.0
    {^u_config\.start_near\[(\d+)\]} 1 cfg_ 0.0
    {^u_config\.start_mid\[(\d+)\]} 1 cfg_ 0.5
}
# clock trees and repair
set max_skew 40
set setup_margin 10
set hold_margin 0
set apb_delay_master BUFx4_ASAP7_75t_L
set apb_delay_step 25
set apb_delay_limit 60
set clock_leaf_master BUFx4_ASAP7_75t_L
set clock_leaf_early 30
set clock_leaf_rounds 3

# scan
set scan_column_width 4.0
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_lockup_master DLLx1_ASAP7_75t_L
