set corners ss
source flow/slice/load_corners.tcl
source $::env(URGENT_NETLIST_HOOK)
source flow/urgent_read/loaded.tcl
read_db $::env(FROZEN_BASE_ODB)
set block [ord::get_db_block]
set stream [open $::env(FROZEN_DUMP) w]

# ports, cells with the direction of each signal pin, and clock nets of the base
foreach bterm [$block getBTerms] {
    puts $stream [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$master getName] [$inst getId]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
    }
    puts $stream [list cell [$inst getName] [$master getName] [$master getType] $pins]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $stream [list clock [$net getName]]
    }
}

# the netlist change alone, in this session only
# a cell that it deletes and creates again under the same name and master gets a new id
take_netlist $::env(FROZEN_NETLIST)
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        puts $stream [list added $name $master]
        continue
    }
    lassign [dict get $before $name] old_master id
    if {$master ne $old_master} {
        puts $stream [list resized $name]
    } elseif {$id != [$inst getId]} {
        puts $stream [list remade $name]
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        puts $stream [list removed $name]
    }
}

# gates of the base that drive new cells
foreach name [loaded_drivers $block $before] {
    puts $stream [list loaded $name]
}
close $stream
