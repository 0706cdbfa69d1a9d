# clocks
# The tester drives both clock ports at 200 MHz in phase, at either speed grade. The grade still sets the
# reset bound in the common constraints.
source constraints/xbs_slice_grade.sdc
set shift_period 5000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
set_clock_uncertainty -setup 150 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# the 50 ps allowed between the two clock pins, on paths between the clocks
set pin_offset 50
set_clock_uncertainty -setup [expr {150 + $pin_offset}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {150 + $pin_offset}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $pin_offset}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {8 + $pin_offset}] -from [get_clocks axi_clk] -to [get_clocks clk]

# scan shift mode
# Shift mode holds the scan enable and test mode high, so every flop loads its scan input and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/xbs_slice_common.sdc

# port budgets from the mean clock arrival, 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set budget [expr {0.4 * $shift_period}]

# core clock ports
set core_inputs {ing_data[*] ing_valid[*] egr_ready[*] sch_data[*] sch_valid pt_in[*] scan_en test_mode}
set core_outputs {egr_data[*] egr_valid[*] pt_out[*]}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite and its chain
set axi_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {scan_in[15]}]]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {scan_out[15]}]]
set_input_delay {*}$axi_outside -max $budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
