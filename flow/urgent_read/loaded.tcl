# gates of the base whose loads the netlist change at least doubles with new cells, two or more
# They were sized for the base's loads alone, so the change may size them again. Gates that gain
# fewer loads keep their size, which holds the number of changed cells down.
proc loaded_drivers {block base} {
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $base [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            set name [$cell getName]
            set master [$cell getMaster]
            if {![dict exists $base $name] || [$master isSequential] || [$master getType] ne "CORE"
                || [string match TIE* [$master getName]] || [string match spare_* $name]} {
                continue
            }
            set added 0
            set kept 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[dict exists $base [[$load getInst] getName]]} {
                    incr kept
                } else {
                    incr added
                }
            }
            if {$added >= 2 && $added >= $kept && $name ni $found} {
                lappend found $name
            }
        }
    }
    return [lsort $found]
}
