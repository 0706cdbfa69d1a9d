# crossbar slice core, compact derivative: the specification's limits at 1.125 GHz with the budgets of the revised chip floorplan
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# estimate for each 1R1W 128x64 deskew SRAM
[power]
macro_mw.fakeregfile_128x64 = 4.0

# core clock 1.125 GHz and AXI4-Lite clock 562.5 MHz, divided from it at the chip
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0534]

# scan shift, 200 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# functional port budgets of revision B
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# scan ports get 40% of their clock's period in either mode
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port during shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# outside driver and load of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one cell lane per port every eight cycles
[[goal]]
figure = "bench_throughput_gbps"
min = 576.0

# square slot of the derivative chip's slice array, 133.5 um a side (85% of the base outline)
[[goal]]
figure = "die_width_um"
max = 133.5

[[goal]]
figure = "die_height_um"
max = 133.5

[[goal]]
figure = "die_area_um2"
max = 17822.3

[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 0.99
max = 1.01
