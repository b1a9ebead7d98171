# V1 cuts of the power stacks keep 30 nm corner to corner from other V1 cuts (V1.S.3), a rule
# that the technology LEF leaves out. The cut on the next M2 track lies 27 nm from the stack's
# cuts, so that track is blocked for V1 beside every stack. A stack that meets a cell's own V1
# there has its V1 via moved along the rail to the nearest clear place, up to 0.432 um away, and
# joined to the stack by M2 of the pad's width. A stack taken out leaves its rail segment fed over
# the M1 rail from the next strap, which raises the drop there, so only a stack with no clear place
# is taken out.

# a cell's own cut within reach of a box
proc near_cell_cut {cell_cuts box reach_x reach_y bin} {
    lassign $box x1 y1 x2 y2
    for {set column [expr {($x1 - $reach_x) / $bin}]} {$column <= ($x2 + $reach_x) / $bin} {incr column} {
        if {![dict exists $cell_cuts $column]} continue
        foreach cut [dict get $cell_cuts $column] {
            lassign $cut cx1 cy1 cx2 cy2
            if {$cx2 > $x1 - $reach_x && $cx1 < $x2 + $reach_x && $cy2 > $y1 - $reach_y && $cy1 < $y2 + $reach_y} {
                return 1
            }
        }
    }
    return 0
}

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

    # M1 rails of each net, by their lower edge
    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set rails [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $m1} continue
                dict lappend rails $net_name,[$sbox yMin] [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }

    # stacks by place, with the extent of their V1 cuts and the via that holds them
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
                    dict set stacks via,$key [list $net_name $sbox]
                }
            }
        }
    }

    set step [expr {18 * $nm}]
    set steps 24
    set removed 0
    set moved 0
    set guarded 0
    foreach key [dict keys $stacks cut,*] {
        set box [dict get $stacks $key]
        set place [string range $key 4 end]

        if {[near_cell_cut $cell_cuts $box $reach_x $reach_y $bin]} {
            lassign [dict get $stacks via,$place] net_name via
            lassign [$via getViaXY] x y
            set m1_box {}
            set m2_box {}
            foreach shape [$via getViaBoxes] {
                set layer [$shape getTechLayer]
                if {$layer eq $m1} {
                    set m1_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                } elseif {$layer eq $m2} {
                    set m2_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }

            # nearest clear place on the same rail, either side
            set offset {}
            for {set index 1} {$index <= $steps && $offset eq ""} {incr index} {
                foreach side {1 -1} {
                    set shift [expr {$side * $index * $step}]
                    lassign $box x1 y1 x2 y2
                    set trial [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
                    if {[near_cell_cut $cell_cuts $trial $reach_x $reach_y $bin]} continue
                    lassign $m1_box mx1 my1 mx2 my2
                    set on_rail 0
                    if {[dict exists $rails $net_name,$my1]} {
                        foreach span [dict get $rails $net_name,$my1] {
                            if {[lindex $span 0] <= $mx1 + $shift && [lindex $span 1] >= $mx2 + $shift} {
                                set on_rail 1
                            }
                        }
                    }
                    if {$on_rail} {
                        set offset $shift
                        break
                    }
                }
            }

            if {$offset eq ""} {
                foreach sbox [dict get $stacks $place] {
                    odb::dbSBox_destroy $sbox
                }
                incr removed
                continue
            }

            # the moved via and the M2 that joins it to the stack
            set swire [$via getSWire]
            set via_def [$via getBlockVia]
            set shape_type [$via getWireShapeType]
            odb::dbSBox_destroy $via
            odb::dbSBox_create $swire $via_def [expr {$x + $offset}] $y $shape_type
            # the joining M2 ends 5 nm past the outer cuts, as the stack's own V2 pad does
            lassign $m2_box px1 py1 px2 py2
            set pad [expr {50 * $nm}]
            odb::dbSBox_create $swire $m2 [expr {min($x, $x + $offset) - $pad}] $py1 \
                [expr {max($x, $x + $offset) + $pad}] $py2 $shape_type
            lassign $box x1 y1 x2 y2
            set box [list [expr {$x1 + $offset}] $y1 [expr {$x2 + $offset}] $y2]
            incr moved
        }

        # the cut positions of the next M2 track on either side
        lassign $box x1 y1 x2 y2
        odb::dbObstruction_create $block $v1 $x1 [expr {$y1 - 30 * $nm}] $x2 [expr {$y1 - 12 * $nm}]
        odb::dbObstruction_create $block $v1 $x1 [expr {$y2 + 12 * $nm}] $x2 [expr {$y2 + 30 * $nm}]
        incr guarded
    }
    puts "power vias: $guarded stacks guarded on V1, $moved of them with V1 moved along the rail, $removed taken out beside cells' own V1"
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
