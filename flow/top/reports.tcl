# clock arrival at each slice's clock pin against the top's own flops
proc report_slice_clocks {file} {
    set out [open $file w]
    foreach clock {clk apb_pclk} {
        with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 1]
        puts $out $text
    }
    foreach inst [get_cells -filter "ref_name == $::slice_master"] {
        set pin [get_pins [get_full_name $inst]/clk]
        foreach corner {ss ff} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
            puts $out "[get_full_name $pin] $corner: [string trim $text]"
        }
    }
    close $out
}

proc slack_summary {{corner ""}} {
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    format "wns %.1f tns %.1f hold %.1f" [worst_slack -max {*}$scope] \
        [total_negative_slack -max {*}$scope] [worst_slack -min {*}$scope]
}

# violations in the router's report, one marker to a "violation type" line
proc drc_count {file} {
    if {![file exists $file]} {
        error "no router report $file"
    }
    set count 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $handle
    return $count
}

# routing cells over capacity, from the congestion report, which the router writes only when
# there is congestion
proc overflow_count {file log} {
    if {![regexp {LPN-0001\] global_route:} $log]} {
        error "global route did not finish"
    }
    set congested [regexp {GRT-0115|GRT-9012} $log]
    if {![file exists $file]} {
        if {$congested} {
            error "global route reports congestion, but wrote no $file"
        }
        return 0
    }
    set count [drc_count $file]
    if {$congested && $count == 0} {
        error "global route reports congestion, but $file lists none"
    }
    return $count
}

# worst endpoints by check and corner, for the comparison with flat timing
proc write_endpoints {file count} {
    set out [open $file w]
    foreach {check delay} {setup max hold min} {
        foreach corner {ss ff} {
            with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format end \
                -group_path_count $count -endpoint_path_count 1 -digits 1 -no_line_splits]
            puts $out "== $check $corner"
            set found 0
            foreach line [split $text \n] {
                if {[regexp {^(\S+)(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> endpoint slack]} {
                    puts $out "$endpoint $slack"
                    incr found
                }
            }
            if {!$found} {
                error "no endpoints for $check at $corner"
            }
        }
    }
    close $out
}

# apb tree delay
# While shifting, both clocks are driven in phase and the paths between them are timed as
# ordinary paths. The apb tree is some 600 ps shorter than the core tree, so buffers are put in
# front of its root, one at a time, until its registers are clocked with the core's at SS. The
# tree stage balances on the placement's wire estimate and the global route stage again on the
# routes, which make the core tree some 250 ps slower.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_master} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "no registers on $clock"
    }
    return [expr {$sum / $count}]
}
proc balance_apb_tree {{parasitics -placement}} {
    set block [ord::get_db_block]
    set pin_box [[lindex [[$block findBTerm apb_pclk] getBPins] 0] getBBox]
    set core_mean [mean_arrival clk]
    set added 0
    while {[mean_arrival apb_pclk] < $core_mean - $::apb_delay_step / 2} {
        set index [llength [lmap inst [$block getInsts] {expr {[string match apb_clock_delay_* [$inst getName]] ? 1 : [continue]}}]]
        if {$index >= $::apb_delay_limit} {
            error "the apb tree is still [format %.1f [expr {$core_mean - [mean_arrival apb_pclk]}]] ps early after $index buffers"
        }
        set root [[$block findBTerm apb_pclk] getNet]
        # the net takes a name of its own, since netlist readers refuse a cell and a net of one name
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::apb_delay_master] apb_clock_delay_$index]
        set net [odb::dbNet_create $block apb_clock_delayed_$index]
        foreach iterm [$root getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        incr added
        estimate_parasitics $parasitics
    }
    puts [format "apb tree: %d buffers added in front of the root, registers at %.1f ps against %.1f ps of the core" \
        $added [mean_arrival apb_pclk] $core_mean]
}

# early clock leaves
# The tree builder balances the strip's 1.3 mm on estimated wires, and on the routes some leaves
# at its far corners come out well ahead of the register mean (T53: the data ports of slices 6
# and 7 and the inputs of the second merge, 65 ps at SS, over the 58.8 ps that every register is
# held to). A buffer goes in front of each leaf buffer whose registers are more than
# clock_leaf_early ahead of the mean, a round at a time. Leaves that also clock a slice keep
# their delay, since the slices are balanced against the top's registers through their views.
proc balance_clock_leaves {{parasitics -placement}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_leaf_master]
    set added 0
    for {set round 0} {$round < $::clock_leaf_rounds} {incr round} {
        set mean [mean_arrival clk]
        set leaves [dict create]
        foreach pin [all_registers -clock clk -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq $::slice_master} continue
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
        }
        set early {}
        dict for {name arrivals} $leaves {
            set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$leaf_mean >= $mean - $::clock_leaf_early} continue
            set net [$block findNet $name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            set clocks_slice 0
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq $::slice_master} {
                    set clocks_slice 1
                }
            }
            if {!$clocks_slice} {
                lappend early [$driver getInst]
            }
        }
        if {![llength $early]} break
        foreach leaf_buffer $early {
            set input [$leaf_buffer findITerm A]
            set parent [$input getNet]
            set buffer [odb::dbInst_create $block $master clock_leaf_delay_$added]
            set net [odb::dbNet_create $block clock_leaf_delayed_$added]
            $net setSigType CLOCK
            $input disconnect
            $input connect $net
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$leaf_buffer getLocation]
            $buffer setPlacementStatus PLACED
            incr added
        }
        detailed_placement
        estimate_parasitics $parasitics
    }
    puts [format "clock leaves: %d buffers added in front of early leaves, registers at %.1f ps on average" \
        $added [mean_arrival clk]]
}
