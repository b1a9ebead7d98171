source flow/slice/settings.tcl
set level $::env(HANDOFF_LEVEL)
set layout $::env(HANDOFF_LAYOUT)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)
suppress_message STA 1212

if {$level eq "slice"} {
    set macro_lef $bank_lef
    set macro_lib $bank_lib
} elseif {$level eq "top"} {
    set macro_lef $::env(HANDOFF_VIEWS)/uci_slice.lef
    set macro_lib $::env(HANDOFF_VIEWS)/uci_slice_$corner.lib
} else {
    error "unknown level $level"
}
if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner"
}

# the kit's clock gates pass no rising edge while scan_en holds them open, because the condition
# on their falling arc then disables the default arc; the sessions read copies of the sequential
# libraries without that condition, as the sign-off timer does, so that every register behind a
# gate keeps its clock in shift
set libs {}
foreach lib [dict get $corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib $::env(HANDOFF_LIBERTY)/[file tail $lib]
    }
    lappend libs $lib
}
foreach file [concat $libs [list $macro_lef $macro_lib $layout/final.def $layout/final.spef $sdc]] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# this corner alone
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $libs {
    read_liberty $lib
}
read_liberty $macro_lib
read_def $layout/final.def
read_spef $layout/final.spef

# the project's constraints find their references while they are read, so the parasitics go in
# first; they are read again afterwards, because the timer keeps each net's reduced model from the
# first query and a later load would not reach it
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $layout/final.spef

# constraints as the timer holds them
write_sdc -no_timestamp $out.sdc

# reference of each clock's port budgets
set stream [open $out.sdc]
set held [read $stream]
close $stream
set references [dict create]
foreach {-> clock pin} [regexp -all -inline -line {^set_(?:in|out)put_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $held] {
    dict set references $clock $pin 1
}
set stream [open $out.references w]
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        puts $stream "$clock $pin"
    }
}
close $stream

# worst setup and hold slack of the paths from each input and to each output, or - where the
# port starts or ends no timed path
# The port's own slack is not used, because the timer gives an input that reaches no endpoint
# a slack of minus its arrival in some sessions and an infinite one in others.
proc port_slack {port delay} {
    set role [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks [lmap path [find_timing_paths $role $port -path_delay $delay -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return -
    }
    return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

set ports [concat [all_inputs] [all_outputs]]
set stream [open $out.slacks w]
foreach port $ports {
    puts $stream "[get_full_name $port] [port_slack $port max] [port_slack $port min]"
}
close $stream
puts "handoff sdc: $level $corner [file tail $sdc]: [llength $ports] ports, references [dict keys $references]"
