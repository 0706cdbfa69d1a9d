# clocks of the speed grade
# axi_clk is divided from the core clock at the chip, so its rising edges fall on every second clk edge
# and both clocks are timed together.
source constraints/xbs_slice_grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $axi_setup_uncertainty [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The two clock pins may see coinciding edges up to 50 ps apart, in either order, so every path between
# the clocks carries that on top of the capture clock's own uncertainty.
set pin_offset 50
set_clock_uncertainty -setup [expr {$axi_setup_uncertainty + $pin_offset}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {$clk_setup_uncertainty + $pin_offset}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $pin_offset}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + $pin_offset}] -from [get_clocks axi_clk] -to [get_clocks clk]

# functional mode
# Scan shift and test mode are off in functional operation, so the scan muxes and clock gate test enables are held.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/xbs_slice_common.sdc

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# ingress
set ingress [get_ports {ing_data[*] ing_valid[*]}]
set_input_delay {*}$outside -max 400 $ingress
set_input_delay {*}$outside -min 0 $ingress

# egress
set egress [get_ports {egr_data[*] egr_valid[*]}]
set_output_delay {*}$outside -max 485 $egress
set_output_delay {*}$outside -min 0 $egress
set_input_delay {*}$outside -max 400 [get_ports {egr_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {egr_ready[*]}]

# schedule link
set schedule [get_ports {sch_data[*] sch_valid}]
set_input_delay {*}$outside -max 445 $schedule
set_input_delay {*}$outside -min 0 $schedule

# pass-through bus
set_input_delay {*}$outside -max 400 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan, 40% of the chain clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports [concat scan_en test_mode $core_scan_in]]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max [expr {0.4 * $axi_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max [expr {0.4 * $axi_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]
