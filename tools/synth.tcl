lassign $argv out_dir sdc_file
set sources {}
set parameters {}
foreach word [lrange $argv 2 end] {
    if {[string match *=* $word]} {
        lappend parameters -parameter $word
    } else {
        lappend sources $word
    }
}
file mkdir $out_dir
set_thread_count 8

# slow corner libraries
# RVT comes first because the first library sets the units and the register and tie cells.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {R L SL} {
    lappend libraries \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
# The SRAM view is in ns and pF, so it must not be the first library read.
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $libraries

set fd [open $out_dir/libraries.txt w]
puts $fd [join $libraries \n]
close $fd

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef]
flow_source $platform/setRC.tcl

# cells the flow cannot take
# Flops must map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan. DFFHQx4 has no scan twin.
# Scan flops and clock gates come only from the flow and the RTL wrappers, and the fractional sizes are barred as in the platform.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# Registers keep their names and are never merged or inverted, because the sign-off RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_rst_n}

# design
set_keep_hierarchy -all -across
read_rtl -top xbs_slice {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# a constraint file that stops early leaves only warnings, so the clocks are counted
if {[llength [all_clocks]] != 2} {
    error "synthesis: [llength [all_clocks]] clocks from $sdc_file instead of clk and axi_clk"
}

# An always-enabled clock gate is dropped unless it is held.
set clock_gates {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Port budgets count from the mean clock arrival at the registers, so the estimated tree depth must not
# move the port paths. The extra 5% late derate leaves room for placement on paths that synthesis would
# otherwise build just fast enough.
set_layout_estimate -figures {latency 0 derate 0.05}

synthesize -effort high -stages $out_dir/stages

# netlist
write_netlist -flat -paths $out_dir/xbs_slice.v
write_register_record -flat $out_dir/registers.tsv

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -group_path_count 5 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types > $out_dir/design_rules.txt

# counts by unit and threshold voltage
set unit_cells {}
set unit_area {}
set vt_cells {R 0 L 0 SL 0}
set cells 0
set cell_area 0.0
set flops 0
set flop_area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set unit top
    if {[regexp {^([^/]+)/} [get_full_name $cell] -> instance]} {
        regsub -all {\[[0-9]+\]} [lindex [split $instance .] end] {} unit
    }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr vt_cells $vt
    }
    if {[string match DFF* $master]} {
        incr flops
        set flop_area [expr {$flop_area + $area}]
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
}

# worst endpoint of each unit, with ideal clocks and unbuffered nets
set unit_slack {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set unit top
    if {[regexp {^([^/]+)/} [get_full_name $pin] -> instance]} {
        regsub -all {\[[0-9]+\]} [lindex [split $instance .] end] {} unit
    }
    set slack [get_property $pin slack_max]
    if {![dict exists $unit_slack $unit] || $slack < [dict get $unit_slack $unit]} {
        dict set unit_slack $unit $slack
    }
}

set fd [open $out_dir/summary.txt w]
puts $fd [format "%-24s %8s %10s %12s" unit cells area_um2 worst_ps]
foreach unit [lsort [dict keys $unit_cells]] {
    set slack [expr {[dict exists $unit_slack $unit] ? [format %.1f [dict get $unit_slack $unit]] : "-"}]
    puts $fd [format "%-24s %8d %10.1f %12s" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit] $slack]
}
puts $fd [format "%-24s %8d %10.1f" "standard cells" $cells $cell_area]
puts $fd [format "%-24s %8d %10.1f" "of which flops" $flops $flop_area]
puts $fd [format "%-24s %8d %10.1f" macros $macros $macro_area]
dict for {vt count} $vt_cells {
    puts $fd [format "%-24s %8d %9.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / max(1, $cells)}]]
}
puts $fd [format "worst setup slack %.1f ps" [worst_slack -max]]
close $fd

set fd [open $out_dir/summary.txt]
puts -nonewline [read $fd]
close $fd
