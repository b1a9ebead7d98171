source flow/spares.tcl

# regions
# groups beside the crossbar at the middle of the north band, the scheduler at the middle of
# the south band by the part-1 pins, each uci merge by its pins, and the apb block in the west
# column; each box stays inside its band's rows
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}
proc pin_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set core [$block getCoreArea]
set slice_west 1e12
set slice_south 1e12
set slice_north 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    set slice_west [expr {min($slice_west, [$box xMin])}]
    set slice_south [expr {min($slice_south, [$box yMin])}]
    set slice_north [expr {max($slice_north, [$box yMax])}]
}
set south_band [list [expr {[um [$core yMin]] + $row_height}] [expr {[um $slice_south] - 2 * $row_height}]]
set north_band [list [expr {[um $slice_north] + 2 * $row_height}] [expr {[um [$core yMax]] - $row_height}]]
set middle [expr {[um [$core xMax]] / 2}]
set spare_boxes [dict create]
dict set spare_boxes north_crossbar [list [expr {$middle - $spare_group_width / 2}] [lindex $north_band 0] [expr {$middle + $spare_group_width / 2}] [lindex $north_band 1]]
set part1_x [pin_x part1_valid]
dict set spare_boxes south_scheduler [list [expr {$part1_x - $spare_group_width / 2}] [lindex $south_band 0] [expr {$part1_x + $spare_group_width / 2}] [lindex $south_band 1]]
foreach merge {0 1} {
    set merge_x [pin_x "uci_valid\[$merge\]"]
    dict set spare_boxes south_merge$merge [list [expr {$merge_x - $spare_group_width / 4}] [lindex $south_band 0] [expr {$merge_x + $spare_group_width / 4}] [lindex $south_band 1]]
}
set apb_bottom 1e12
set apb_top 0
foreach inst [$block getInsts] {
    if {![string match u_apb.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set apb_bottom [expr {min($apb_bottom, $y)}]
    set apb_top [expr {max($apb_top, $y)}]
}
if {$apb_top < $apb_bottom} {
    error "spares: no cells of u_apb"
}
dict set spare_boxes west_apb [list [expr {[um [$core xMin]] + $row_height}] [um $apb_bottom] \
    [expr {[um $slice_west] - ($pitch - $frozen_slice_width) / 2 - $row_height}] [um $apb_top]]

# spares from the plan
# the apb group's flops take the apb clock, so that a change in the apb block can use them
set spare_clocks [dict create]
foreach spare_region [dict keys $spare_boxes] {
    dict set spare_clocks $spare_region [[$block findBTerm [expr {$spare_region eq "west_apb" ? "apb_pclk" : "clk"}]] getNet]
}
place_spares [read_spare_plan flow/top/spares.txt] $spare_boxes $build/spare_regions.txt \
    $spare_clocks [$block findNet scan_en] $spare_tie_master $spare_tie_group
