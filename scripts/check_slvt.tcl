source scripts/check_level.tcl
set def [level_input DEF $build/final.def]
set limit_pct 32.0

require slvt $def
read_views
read_def $def

# logic cells by threshold voltage; macros, taps, fill and decap are left out
set counts [dict create LVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts LVT
    } else {
        puts "slvt check: FAIL: $level: [$inst getName] is a $name, of neither LVT nor SLVT"
        exit 1
    }
}
set total [expr {[dict get $counts LVT] + [dict get $counts SLVT]}]
if {!$total} {
    puts "slvt check: FAIL: $level: no logic cells in $def"
    exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "%-6s %8s" flavour cells]
foreach flavour {LVT SLVT} {
    puts [format "%-6s %8d" $flavour [dict get $counts $flavour]]
}
set summary [format "%s: SLVT share %.2f%% of %d cells (limit %.0f%%)" $level $share $total $limit_pct]
if {$share > $limit_pct} {
    puts "slvt check: FAIL: $summary"
    exit 1
}
puts "slvt check: PASS: $summary"
