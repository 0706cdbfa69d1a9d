include = "signoff/xbs_slice.limits.toml"
design = "design.json"

# axi_clk is divided from the core clock's source at the chip, so the two keep a fixed phase
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/xbs_slice.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/xbs_slice.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xbs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbs_slice_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter two-flop synchronizers of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift every flip-flop loads its scan input, so the reset pins reach no register"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the chains are put in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave grants every access whatever its protection attributes"

[power]
workload = "test=workload"
