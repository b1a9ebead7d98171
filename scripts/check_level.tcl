set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "slice"}]
if {$level ni {slice top}} {
    puts "unknown level $level, neither slice nor top"
    exit 1
}

# inputs come from SLICE_* or TOP_* variables, after the level
proc level_input {name default} {
    set variable "[string toupper $::level]_$name"
    return [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
source [level_input SETTINGS flow/$level/settings.tcl]

# the macros of each level: the banks in a slice, the slices at the top
if {$level eq "slice"} {
    set macro_master $bank_master
    set macro_lef $bank_lef
    set macro_libs [dict create ss $bank_lib ff $bank_lib]
    set clocks {clk}
} else {
    set macro_master $slice_master
    set macro_lef $slice_lef
    set macro_libs $slice_libs
    set clocks {clk apb_pclk}
}
set macro_count 8

proc require {check args} {
    foreach file $args {
        if {![file exists $file]} {
            puts "$check check: FAIL: $::level: missing $file"
            exit 1
        }
    }
}

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::macro_lef
}
