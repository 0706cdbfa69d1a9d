include = "signoff/xbs_slice_c.limits.toml"
design = "design.json"

# axi_clk is divided from the core clock's source at the chip, so the two keep a fixed phase
related_clocks = [["clk", "axi_clk"]]

# the compact derivative: the same RTL synthesized at 1.125 GHz and laid out in a square outline of its own
[files]
synth = "build/c/synth/xbs_slice.v"
def = "build/c/pnr/6_final.def"
gds = "build/c/pnr/xbs_slice_c.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xbs_slice_func.sdc"]
vars = { SPEED_GRADE_MHZ = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/xbs_slice_shift.sdc"]
vars = { SPEED_GRADE_MHZ = "1125" }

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
workload = "test=workload"
