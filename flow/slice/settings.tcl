set platform $::env(PLATFORM_DIR)
set build $::env(SLICE_BUILD)
set design uci_slice
set threads 6

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set bank_master fakeram_256x64
set bank_lef $platform/lef/$bank_master.lef
set bank_lib $platform/lib/NLDM/$bank_master.lib
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set corner_libs [dict create ss $slow_libs tt $typical_libs ff $fast_libs]
set rc_rules $platform/rcx_patterns.rules
set func_sdc constraints/uci_slice_func.sdc
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
set site asap7sc7p5t
# the outline is frozen at 149.58 x 136.08 um (2,730 sites by 496 rows inside a 1.08 um margin);
# it was sized at the first synthesis for 52% of the core
set core_width 147.42
set core_height 133.92
set core_margin 1.08
set channel_width 20.16
set bank_row_gap 0.27
set halo_x 2.16
set halo_y 1.08
set north_ports {in_* job_* cfg_* clk rst_n scan_en}
set south_ports {dat_* uci_*}
set pin_hor_layer M4
set pin_ver_layer M5
set clock_clearance 0.6

# bands and the arbiter area
set north_units {u_input_buffer u_classifier u_descrambler}
set south_units {u_store.u_readout u_data_output u_uci_fifo}
set middle_units {u_store.u_readout.u_select}
set arbiter_density 60

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 30

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 0.96
set m6_width 0.288
set m6_pitch 5.4
set supply_volts 0.7
set ir_limit_pct 0.5
set bank_power_w 0.005

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# placement
set place_density 0.62

# spare cells
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_group 4

# scan
set scan_columns 8
set scan_out_buffer BUFx2_ASAP7_75t_L

# clock tree
# the banks leave the tree while it is built and hang on it afterwards, at a net that reaches them
# about 60 ps ahead of the registers, which meets their 50 ps hold without delay cells
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 50
set bank_clock_buffer BUFx4_ASAP7_75t_L
set bank_clock_advance 60
set bank_clock_window 40
set hold_margin 10

# routing and fill
set eco_rounds 2
set route_slack_floor -20
# the row gaps take decap cells, largest first, and plain fillers only where no decap fits, each
# in the threshold flavour of its neighbours
set fill_cells {}
foreach flavour {L SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${kind}_ASAP7_75t_$flavour
    }
}
