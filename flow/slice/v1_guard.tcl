# V1 cuts of the power stacks keep 30 nm corner to corner from other V1 cuts (V1.S.3), a rule
# that the technology LEF leaves out. The cut on the next M2 track lies 27 nm from the stack's
# cuts, so that track is blocked for V1 beside every stack, and a stack that meets a cell's own V1
# there is taken out.
proc guard_power_vias {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set v1 [$tech findLayer V1]
    set nm [expr {[$block getDbUnitsPerMicron] / 1000}]
    set reach_x [expr {31 * $nm}]
    set reach_y [expr {48 * $nm}]
    set bin [expr {2000 * $nm}]

    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $v1} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    # the cells' own V1, binned by x
    set cell_cuts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set shapes {}
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $v1} {
                lappend shapes $obstruction
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] eq $v1} {
                        lappend shapes $shape
                    }
                }
            }
        }
        if {![llength $shapes]} continue
        lassign [$inst getLocation] ix iy
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach shape $shapes {
            set x1 [$shape xMin]
            set x2 [$shape xMax]
            set y1 [$shape yMin]
            set y2 [$shape yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            set box [list [expr {$ix + $x1}] [expr {$iy + $y1}] [expr {$ix + $x2}] [expr {$iy + $y2}]]
            dict lappend cell_cuts [expr {[lindex $box 0] / $bin}] $box
        }
    }

    # stacks by place, with the extent of their V1 cuts
    set stacks [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set key [$sbox getViaXY]
                dict lappend stacks $key $sbox
                foreach shape [$sbox getViaBoxes] {
                    if {[$shape getTechLayer] ne $v1} continue
                    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    if {[dict exists $stacks cut,$key]} {
                        lassign [dict get $stacks cut,$key] x1 y1 x2 y2
                        set box [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
                                     [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
                    }
                    dict set stacks cut,$key $box
                }
            }
        }
    }

    set removed 0
    set guarded 0
    foreach key [dict keys $stacks cut,*] {
        lassign [dict get $stacks $key] x1 y1 x2 y2
        set place [string range $key 4 end]

        # a cell's own cut near the stack
        set clash 0
        for {set column [expr {($x1 - $reach_x) / $bin}]} {$column <= ($x2 + $reach_x) / $bin} {incr column} {
            if {![dict exists $cell_cuts $column]} continue
            foreach box [dict get $cell_cuts $column] {
                lassign $box cx1 cy1 cx2 cy2
                if {$cx2 > $x1 - $reach_x && $cx1 < $x2 + $reach_x && $cy2 > $y1 - $reach_y && $cy1 < $y2 + $reach_y} {
                    set clash 1
                    break
                }
            }
            if {$clash} break
        }
        if {$clash} {
            foreach sbox [dict get $stacks $place] {
                odb::dbSBox_destroy $sbox
            }
            incr removed
            continue
        }

        # the cut positions of the next M2 track on either side
        odb::dbObstruction_create $block $v1 $x1 [expr {$y1 - 30 * $nm}] $x2 [expr {$y1 - 12 * $nm}]
        odb::dbObstruction_create $block $v1 $x1 [expr {$y2 + 12 * $nm}] $x2 [expr {$y2 + 30 * $nm}]
        incr guarded
    }
    puts "power vias: $guarded stacks guarded on V1, $removed taken out beside cells' own V1"
}

# the blockages go, and so do the fill patches that pdngen gave the stacks taken out, which
# would otherwise float
proc release_power_via_guard {} {
    set block [ord::get_db_block]
    set v1 [[[ord::get_db] getTech] findLayer V1]
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $v1} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    set orphans 0
    foreach net_name {VDD VSS} {
        set patches {}
        set vias [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    lassign [$sbox getViaXY] x y
                    dict lappend vias [expr {$x / 1000}],[expr {$y / 1000}] [list $x $y]
                } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
                    lappend patches $sbox
                }
            }
        }
        foreach sbox $patches {
            set covered 0
            for {set column [expr {[$sbox xMin] / 1000}]} {$column <= [$sbox xMax] / 1000} {incr column} {
                for {set row [expr {[$sbox yMin] / 1000}]} {$row <= [$sbox yMax] / 1000} {incr row} {
                    if {![dict exists $vias $column,$row]} continue
                    foreach place [dict get $vias $column,$row] {
                        lassign $place x y
                        if {$x >= [$sbox xMin] && $x <= [$sbox xMax] && $y >= [$sbox yMin] && $y <= [$sbox yMax]} {
                            set covered 1
                        }
                    }
                }
            }
            if {!$covered} {
                odb::dbSBox_destroy $sbox
                incr orphans
            }
        }
    }
    puts "power vias: $orphans fill patches of removed stacks taken out"
}
