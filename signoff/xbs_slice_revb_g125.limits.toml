# crossbar slice core, revision B at the 1.25 GHz speed grade: the specification's limits with the grade's clocks and the
# budgets of the revised chip floorplan, in ps as at the 1.125 GHz grade
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# estimate for each 1R1W 128x64 deskew SRAM: 4.0 mW at 1.125 GHz, scaled to the grade's clock and rounded up
[power]
macro_mw.fakeregfile_128x64 = 4.5

# core clock 1.25 GHz and AXI4-Lite clock 625 MHz, divided from it at the chip; uncertainty 3% of each period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

# scan shift, 200 MHz on both clock ports, as at the 1.125 GHz grade
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# functional port budgets of revision B, in ps as at the 1.125 GHz grade, since the chip's wiring to the slice is no faster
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

# one cell lane per port every eight cycles; the bench converts words per cycle at 1.125 GHz, so 576 here is 640 Gb/s at 1.25 GHz
[[goal]]
figure = "bench_throughput_gbps"
min = 576.0

# outline of the RTL freeze: 46% starting utilization at 1.2 tall to 1 wide, die 132.192 x 158.490 um
[[goal]]
figure = "die_area_um2"
max = 20951.2

[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.19
max = 1.21
