# the base's synthesis script, run as it stands, with its build either recorded or followed:
#   record CHOICES top sdc out sources..   writes how the run built its operators to CHOICES
#   follow CHOICES top sdc out sources..   builds the operators as CHOICES tells
# Following the routed base's choices keeps the new netlist close to it, so only the changed
# logic differs from the layout.
set argv [lassign $argv mode choices]

if {$mode eq "follow"} {
    rename synthesize synthesize_as_written
    proc synthesize {args} {
        synthesize_as_written -like $::choices {*}$args
    }
} elseif {$mode ne "record"} {
    error "mode must be record or follow, not $mode"
}

source tools/synth.tcl

if {$mode eq "record"} {
    report_choices > $choices
}
