# clocks
create_clock -name clk -period 1176 [get_ports clk]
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

# scan held off in functional use
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# llr streams from the equalizer
set_input_delay {*}$core_outside -max 470 [get_ports -filter "direction == input" llr_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" llr_*]
set_output_delay {*}$core_outside -max 530 [get_ports -filter "direction == output" llr_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" llr_*]

# part-1 results from the decoders
set_input_delay {*}$core_outside -max 590 [get_ports -filter "direction == input" part1_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" part1_*]
set_output_delay {*}$core_outside -max 530 [get_ports -filter "direction == output" part1_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" part1_*]

# data and uci streams to the decoders
set decoder_inputs [get_ports -filter "direction == input" {dat_* uci_*}]
set decoder_outputs [get_ports -filter "direction == output" {dat_* uci_*}]
set_input_delay {*}$core_outside -max 590 $decoder_inputs
set_input_delay {*}$core_outside -min 0 $decoder_inputs
set_output_delay {*}$core_outside -max 530 $decoder_outputs
set_output_delay {*}$core_outside -min 0 $decoder_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# the apb block hands accesses to the core by a four-phase request and acknowledge, each side
# synchronized in two stages, and holds address and data stable meanwhile. A bound of one core
# period on every path between the clocks keeps held data ahead of its synchronized handshake.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# no hold relation exists between the two unrelated clocks
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# resets
# both resets are asynchronous at the pins and enter two-stage synchronizers at the west edge.
# They carry a zero delay so that check_setup sees a clock on them, and the exceptions bound
# their pin paths to a core period and remove the hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# scan
set_input_delay -clock clk 0 [get_ports scan_in]
set_output_delay -clock clk 0 [get_ports scan_out]
# the chain moves data only while scan_en is 1, which the shift mode times. Here the scan ports
# keep the shift budget as a loose bound and lose their hold check. A full false path would
# leave the first pin of the chain without any constraint, which check_setup reports.
set_max_delay 5000 -from [get_ports scan_in]
set_max_delay 5000 -to [get_ports scan_out]
set_false_path -hold -from [get_ports scan_in]
set_false_path -hold -to [get_ports scan_out]
