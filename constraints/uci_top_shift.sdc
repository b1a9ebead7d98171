# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fakeram has a typical view only, so it gets twice the derate where a slice is timed flat
set fakeram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $fakeram]} {
  set_timing_derate -early -cell_delay 0.90 $fakeram
  set_timing_derate -late -cell_delay 1.10 $fakeram
}

# every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# every port at half the shift period
set core_inputs [get_ports -filter "direction == input" {llr_* part1_* dat_* uci_* scan_in}]
set core_outputs [get_ports -filter "direction == output" {llr_* part1_* dat_* uci_* scan_out}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# the tester drives both clocks in phase while shifting, and the one chain passes from one
# domain to the other, so paths between them are timed as ordinary paths here

# resets
# both resets are asynchronous at the pins and enter two-stage synchronizers at the west edge.
# They carry a zero delay so that check_setup sees a clock on them, and the exceptions bound
# their pin paths to a core period and remove the hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
