# spare plan
# lines of region, cell and count; the regions' boxes come from the level's own floorplan
proc read_spare_plan {path} {
    set plan [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]] || [lindex $line 2] < 1} {
            close $stream
            error "spare plan $path: unread line: $line"
        }
        lassign $line region master count
        dict lappend plan $region [list $master $count]
    }
    close $stream
    if {![dict size $plan]} {
        error "spare plan $path: no spares"
    }
    return $plan
}

# spares of every region, spread over a grid of the region's box in um, with kinds interleaved
# so that each part of a region has every kind near it. One tie cell serves each group of
# spares in a row of the grid. Gates and ties are kept from optimization; flops stay free,
# because the tree builder stops at a kept flop, and get the clock and scan enable nets now and
# their chain link when the chain is stitched.
proc place_spares {plan boxes region_file clock_nets scan_net tie_master group_size} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set tie [$db findMaster $tie_master]
    if {$tie eq "NULL"} {
        error "spares: no cell $tie_master"
    }
    set tie_pin [lindex [lmap mterm [$tie getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
    set stream [open $region_file w]
    set kept {}
    set gates 0
    set flops 0
    set ties 0
    dict for {region rows} $plan {
        if {![dict exists $boxes $region]} {
            error "spares: region $region has no box"
        }
        lassign [dict get $boxes $region] x0 y0 x1 y1
        puts $stream [format "%s %.3f %.3f %.3f %.3f" $region $x0 $y0 $x1 $y1]

        # interleaved kinds
        set masters [lmap row $rows {lindex $row 0}]
        set left [lmap row $rows {lindex $row 1}]
        set order {}
        while {[tcl::mathop::+ {*}$left] > 0} {
            for {set kind 0} {$kind < [llength $masters]} {incr kind} {
                if {[lindex $left $kind] > 0} {
                    lappend order [lindex $masters $kind]
                    lset left $kind [expr {[lindex $left $kind] - 1}]
                }
            }
        }

        # grid over the box, rows walked east and west in turn
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set count [llength $order]
        set columns [expr {max(1, min($count, int(ceil(sqrt($count * $width / $height)))))}]
        set grid_rows [expr {int(ceil(double($count) / $columns))}]
        set index 0
        set tie_net NULL
        foreach master_name $order {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            set grid_row [expr {$index / $columns}]
            set column [expr {$index % $columns}]
            if {$grid_row % 2} {
                set column [expr {$columns - 1 - $column}]
            }
            set x [expr {round(($x0 + ($column + 0.5) * $width / $columns) * $dbu)}]
            set y [expr {round(($y0 + ($grid_row + 0.5) * $height / $grid_rows) * $dbu)}]

            if {$index % $columns % $group_size == 0} {
                set tie_name spare_tie_${region}_$ties
                set tie_inst [odb::dbInst_create $block $tie $tie_name]
                set tie_net [odb::dbNet_create $block spare_low_${region}_$ties]
                [$tie_inst findITerm $tie_pin] connect $tie_net
                $tie_inst setLocation $x $y
                $tie_inst setPlacementStatus PLACED
                lappend kept $tie_inst $tie_net
                incr ties
            }

            set inst [odb::dbInst_create $block $master spare_${region}_$index]
            set is_flop [string match SDF* $master_name]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set pin [$mterm getName]
                if {$is_flop && $pin eq "CLK"} {
                    $iterm connect [dict get $clock_nets $region]
                } elseif {$is_flop && $pin eq "SE"} {
                    $iterm connect $scan_net
                } elseif {$is_flop && $pin eq "SI"} {
                    continue
                } else {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$is_flop} {
                incr flops
            } else {
                lappend kept $inst
                incr gates
            }
            incr index
        }
    }
    close $stream
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts "spares: $gates gates and $flops flops in [dict size $plan] regions, $ties tie cells"
}
