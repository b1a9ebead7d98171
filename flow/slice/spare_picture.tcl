source [expr {[info exists ::env(SLICE_SETTINGS)] ? $::env(SLICE_SETTINGS) : "flow/slice/settings.tcl"}]
set def [expr {[info exists ::env(SLICE_DEF)] ? $::env(SLICE_DEF) : "$build/final.def"}]
set image [expr {[info exists ::env(SLICE_IMAGE)] ? $::env(SLICE_IMAGE) : "runs/uci_slice_spares.png"}]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $bank_lef
read_def $def

# the spare cells and the banks alone, in a copy that is never written back
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } elseif {[[$inst getMaster] getName] ne $bank_master} {
        odb::dbInst_destroy $inst
    }
}
if {!$spares} {
    error "no spare cells in $def"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroy $net
    }
}
save_image -resolution 0.25 \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/M4 false} -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    [file normalize $image]
