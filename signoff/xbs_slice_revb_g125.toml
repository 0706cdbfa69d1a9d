include = "signoff/xbs_slice_revb_g125.limits.toml"
# the 1.25 GHz speed grade on the same layout: its own clocks, and the workload at its period
design = "design_g125.json"

# axi_clk is divided from the core clock's source at the chip, so the two keep a fixed phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/xbs_slice.v"
def = "build/eco/revb/6_final.def"
gds = "build/eco/revb/xbs_slice.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xbs_slice_func.sdc"]
vars = { SPEED_GRADE_MHZ = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/xbs_slice_shift.sdc"]
vars = { SPEED_GRADE_MHZ = "1250" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter two-flop synchronizers of their own clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are put in after the floorplan, and the chains are stitched after global placement and again along the built clock trees"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave grants every access whatever its protection attributes"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register field lies above bit 15, so the upper half of the write data is never stored"

[power]
workload = "test=workload,period_ns=0.8"

# outline frozen with the RTL at commit 60f1fb6, and held by the ECO; the limits give its area and aspect, and these goals hold its width and height
[[goal]]
figure = "die_width_um"
max = 132.192

[[goal]]
figure = "die_height_um"
max = 158.49

# revision B is the routed revision A database with the pass-through exit moved
[frozen]
start = "build/pnr/6_final.def"
keep = ["outline", "ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order"]
except = ["pt_out*", "sch_valid"]
reason = "the chip floorplan of revision B moves every pt_out pin 45.024 um east along the south edge, and the port buffer of each pin (pt_out_buffer*) is moved with it into the rows above the new band. sch_valid, the westmost of the other south pins, then follows the corner instead of pt_out[271]"

# at most 2% of the placed instances are added or moved
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_moved) / placed_cells"
max = 0.02
