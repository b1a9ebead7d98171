source flow/spares.tcl

# regions
# each macro channel holds the spares of the four banks whose pins face it, the arbiter area
# between the channels those of the arbiter, write queue and read multiplexer, and the north
# and south bands a thinner spread; every box keeps clear of the banks' halos
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set bank_columns [dict create]
set bank_bottom 1e9
set bank_top -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    dict set bank_columns [$box xMin] [$box xMax]
    set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
    set bank_top [expr {max($bank_top, [$box yMax])}]
}
if {[dict size $bank_columns] != 4} {
    error "spares: expected four bank columns, found [dict size $bank_columns]"
}
set column_edges [lmap xmin [lsort -integer [dict keys $bank_columns]] {list $xmin [dict get $bank_columns $xmin]}]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}
set bank_y0 [expr {[um $bank_bottom] + $halo_y}]
set bank_y1 [expr {[um $bank_top] - $halo_y}]
set spare_boxes [dict create]
foreach spare_region {west centre east} column {0 1 2} {
    dict set spare_boxes $spare_region [list \
        [expr {[um [lindex $column_edges $column 1]] + $halo_x}] $bank_y0 \
        [expr {[um [lindex $column_edges [expr {$column + 1}] 0]] - $halo_x}] $bank_y1]
}
dict set spare_boxes north [list [um [$core xMin]] [expr {[um $bank_top] + $halo_y}] [um [$core xMax]] [um [$core yMax]]]
dict set spare_boxes south [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [expr {[um $bank_bottom] - $halo_y}]]

# spares from the plan
set clock_net [[$block findBTerm clk] getNet]
set spare_clocks [dict create]
foreach spare_region [dict keys $spare_boxes] {
    dict set spare_clocks $spare_region $clock_net
}
place_spares [read_spare_plan flow/slice/spares.txt] $spare_boxes $build/spare_regions.txt \
    $spare_clocks [$block findNet scan_en] $spare_tie_master $spare_tie_group
