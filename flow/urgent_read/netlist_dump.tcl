set build $::env(SLICE_BUILD)
set urgent_build $::env(URGENT_BUILD)
read_db $build/finish.odb
set block [ord::get_db_block]

# cells, their pins and nets, and the ports, one line each
set stream [open $urgent_build/base_netlist.txt w]
foreach bterm [$block getBTerms] {
    puts $stream [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    puts $stream [list cell [$inst getName] [$master getName] $pins]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $stream [list clock [$net getName]]
    }
}
close $stream
