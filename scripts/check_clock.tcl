source scripts/check_level.tcl
set def [level_input DEF $build/final.def]
set spef [level_input SPEF $build/final.spef]
set sdc [level_input SDC $func_sdc]

require clock $def $spef $sdc {*}[dict values $macro_libs]
define_corners ss ff
read_views
foreach corner {ss ff} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [dict get $macro_libs $corner]
}
read_def $def

# the parasitics reader takes an inner node of a net named like an instance for a pin of that
# instance and drops it, so such a net's wires go untimed
set block [ord::get_db_block]
set clashes [lmap net [$block getNets] {
    expr {[$block findInst [$net getName]] eq "NULL" ? [continue] : [$net getName]}
}]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

# report_arrival prints past with_output_to_variable here, so its text is caught by redirection
proc report_text {args} {
    sta::redirect_string_begin
    {*}$args
    return [sta::redirect_string_end]
}

# mean of the early and late rising arrival of each clock at a pin
proc clock_arrivals {pin corner} {
    set text [report_text report_arrival -scene $corner -digits 3 $pin]
    set arrivals [dict create]
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set arrivals $clock [expr {($early + $late) / 2}]
    }
    return $arrivals
}

# a slice's own tree, the Liberty's clock tree paths from its clock pin at the pin's rising slew
proc liberty_tree_paths {lib} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set paths [dict create]
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        return $paths
    }
    set end [string first "\n    pin(" $text $start]
    set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $clock_pin -> template values]} {
            continue
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            continue
        }
        dict set paths $kind [list [split $index ,] [split $values ,]]
    }
    return $paths
}

proc interpolate {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc rise_slew {pin corner} {
    set text [report_text report_slews -scene $corner $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return $late
}

set period [get_property [get_clocks clk] period]
set spread_pct 5.0
set failures {}
if {[llength $clashes]} {
    lappend failures "[llength $clashes] nets share their names with instances ([join [lrange [lsort -dictionary $clashes] 0 2] {, }]), so their parasitics are read incomplete"
}

# arrivals at the registers and the macros, by clock
# a register is within the sign-off rule for registers at ports when it lies within 5% of its
# clock's period of the mean; the check holds every register to it. At the top a slice counts by
# its clock pin plus the slow end of its own tree from its Liberty view, and is held to 5% of the
# period from the top's register mean, which the slice's port budgets leave for that difference.
set tree_paths [dict create]
if {$level eq "top"} {
    foreach corner {ss ff} {
        set paths [liberty_tree_paths [dict get $macro_libs $corner]]
        if {![dict exists $paths min] || ![dict exists $paths max]} {
            puts "clock check: FAIL: top: no clock tree paths at clk in [dict get $macro_libs $corner]"
            exit 1
        }
        dict set tree_paths $corner $paths
    }
}
puts [format "%-6s %-9s %9s %9s %9s %9s %9s %9s %9s" corner clock registers earliest mean latest spread macros lead]
foreach corner {ss ff} {
    set registers [dict create]
    set macros {}
    set missing 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrivals [clock_arrivals $pin $corner]
        if {![dict size $arrivals]} {
            incr missing
            continue
        }
        set is_macro [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master}]
        if {$is_macro} {
            if {![dict exists $arrivals clk]} {
                incr missing
                continue
            }
            lappend macros [list [get_full_name $pin] [dict get $arrivals clk]]
            continue
        }
        dict for {clock arrival} $arrivals {
            dict lappend registers $clock $arrival
        }
    }
    if {$missing || [llength $macros] != $macro_count} {
        lappend failures "$corner: [llength $macros] macros timed, $missing clock pins without a rising arrival"
    }
    foreach clock $clocks {
        set times [expr {[dict exists $registers $clock] ? [dict get $registers $clock] : {}}]
        set least [expr {$clock eq "clk" ? 1000 : 10}]
        if {[llength $times] < $least} {
            lappend failures "$corner: [llength $times] registers of $clock timed, fewer than $least"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set limit [expr {$spread_pct / 100.0 * [get_property [get_clocks $clock] period]}]
        set lead ""
        if {$clock eq "clk" && $level eq "slice"} {
            set lead [format %.1f [expr {$mean - [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 1}]]}]]
            if {$lead <= 0} {
                lappend failures [format "%s: the latest bank is clocked %.1f ps after the register mean" $corner [expr {-$lead}]]
            }
        }
        puts [format "%-6s %-9s %9d %9.1f %9.1f %9.1f %9.1f %9s %9s" $corner $clock [llength $times] $earliest $mean $latest \
            [expr {$latest - $earliest}] [expr {$clock eq "clk" ? [llength $macros] : 0}] $lead]
        if {$mean <= 0} {
            lappend failures "$corner: no tree on $clock, the mean arrival is $mean ps"
        }
        if {max($latest - $mean, $mean - $earliest) > $limit} {
            lappend failures [format "%s: a register of %s lies %.1f ps from the mean, over %.1f ps" $corner $clock \
                [expr {max($latest - $mean, $mean - $earliest)}] $limit]
        }
        dict set registers $clock $mean
    }

    # each slice's registers against the top's own
    if {$level eq "top" && [dict exists $registers clk]} {
        set mean [dict get $registers clk]
        set limit [expr {$spread_pct / 100.0 * $period}]
        foreach macro $macros {
            lassign $macro pin arrival
            set slew [rise_slew $pin $corner]
            if {$slew eq ""} {
                lappend failures "$corner: no rising slew at $pin"
                continue
            }
            set paths [dict get $tree_paths $corner]
            set fastest [interpolate [dict get $paths min] $slew]
            set slowest [interpolate [dict get $paths max] $slew]
            set inside [expr {$arrival + $slowest}]
            puts [format "%-6s %-26s pin %7.1f slew %5.1f own tree %5.1f to %5.1f registers %7.1f against the top %+6.1f" \
                $corner $pin $arrival $slew $fastest $slowest $inside [expr {$inside - $mean}]]
            if {abs($inside - $mean) > $limit} {
                lappend failures [format "%s: %s reaches its registers %+.1f ps from the top's register mean, over %.1f ps" \
                    $corner $pin [expr {$inside - $mean}] $limit]
            }
        }
    }
}
puts [format "limits: every register within %.0f%% of its clock's period of the mean (clk %.1f ps)%s" $spread_pct \
    [expr {$spread_pct / 100.0 * $period}] [expr {$level eq "slice" ? ", every bank ahead of it" : ", every slice's registers within as much of the top's"}]]
puts "insertion delay has no limit in the specification and is printed without a bar"
if {[llength $failures]} {
    puts "clock check: FAIL: [join $failures {; }]"
    exit 1
}
puts "clock check: PASS: $level: every register and macro within the limits at ss and ff"
