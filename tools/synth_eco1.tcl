lassign $argv step reference
set argv [lrange $argv 2 end]
set out_dir [lindex $argv 0]
if {$step ni {base like}} {
    error "synth_eco1.tcl: step must be base or like, not '$step'"
}

# patched RTL built as the base run built release 1.1
# The vote of a plain build shares no inner node with the released one, and its proof runs past the
# limit of sign-off's equivalence check, so every operator and module border follows the base run.
if {$step eq "like"} {
    rename synthesize synthesize_plain
    proc synthesize {args} {
        global reference
        synthesize_plain {*}$args -like $reference/choices.txt -borders $reference/borders.txt
    }
}

source [file join [file dirname [info script]] synth.tcl]

# choices and borders of release 1.1
# The base run must give release 1.1's netlist byte for byte, or its choices are not those of the layout.
if {$step eq "base"} {
    report_choices > $out_dir/choices.txt
    report_borders > $out_dir/borders.txt

    set netlists {}
    foreach path [list $out_dir/xbs_slice.v $reference] {
        set fd [open $path rb]
        lappend netlists [read $fd]
        close $fd
    }
    if {[lindex $netlists 0] ne [lindex $netlists 1]} {
        error "synthesis: $out_dir/xbs_slice.v differs from $reference"
    }
    puts "synthesis: $out_dir/xbs_slice.v is identical to $reference"
}
