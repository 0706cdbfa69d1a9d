# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The deskew SRAMs have a typical view only, so they take 10% instead of 5% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# resets
# Each reset gets its own clock with no delay only so that its synchronizer input counts as constrained.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
# Both resets are asynchronous at the pins and reach only the first stage of their two-flop synchronizers.
# The bound of one core period of the speed grade, in every mode, keeps that stage near its pin, so the reset
# acts on the second edge as specified.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# No hold relation exists between an asynchronous pin and the synchronizer clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
