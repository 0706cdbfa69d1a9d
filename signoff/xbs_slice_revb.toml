include = "signoff/xbs_slice_revb.limits.toml"
design = "design.json"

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

[[mode]]
name = "shift"
sdc = ["constraints/xbs_slice_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter two-flop synchronizers of their own clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the chains are put in after the floorplan and stitched after global placement"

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

# outline frozen with the RTL at commit 60f1fb6, and held by the ECO
[[goal]]
figure = "die_width_um"
max = 132.192

[[goal]]
figure = "die_height_um"
max = 158.49

[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.19
max = 1.21

# revision B is the routed revision A database with the pass-through exit moved
[frozen]
start = "build/pnr/6_final.def"
keep = ["outline", "ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order"]
except = [
  "pt_out*", "sch_valid",
  "port_buffer5713", "port_buffer5715", "port_buffer5717", "port_buffer5719", "port_buffer5721", "port_buffer5723", "port_buffer5725", "port_buffer5727",
  "port_buffer5729", "port_buffer5731", "port_buffer5733", "port_buffer5735", "port_buffer5737", "port_buffer5739", "port_buffer5741", "port_buffer5743",
  "port_buffer5745", "port_buffer5747", "port_buffer5749", "port_buffer5751", "port_buffer5753", "port_buffer5755", "port_buffer5757", "port_buffer5759",
  "port_buffer5761", "port_buffer5763", "port_buffer5765", "port_buffer5767", "port_buffer5769", "port_buffer5771", "port_buffer5773", "port_buffer5775",
  "port_buffer5777", "port_buffer5779", "port_buffer5781", "port_buffer5783", "port_buffer5785", "port_buffer5787", "port_buffer5789", "port_buffer5791",
  "port_buffer5793", "port_buffer5795", "port_buffer5797", "port_buffer5799", "port_buffer5801", "port_buffer5803", "port_buffer5805", "port_buffer5807",
  "port_buffer5809", "port_buffer5811", "port_buffer5813", "port_buffer5815", "port_buffer5817", "port_buffer5819", "port_buffer5821", "port_buffer5823",
  "port_buffer5825", "port_buffer5827", "port_buffer5829", "port_buffer5831", "port_buffer5833", "port_buffer5835", "port_buffer5837", "port_buffer5839",
  "port_buffer5841", "port_buffer5843", "port_buffer5845", "port_buffer5847", "port_buffer5849", "port_buffer5851", "port_buffer5853", "port_buffer5855",
  "port_buffer5857", "port_buffer5859", "port_buffer5861", "port_buffer5863", "port_buffer5865", "port_buffer5867", "port_buffer5869", "port_buffer5871",
  "port_buffer5873", "port_buffer5875", "port_buffer5877", "port_buffer5879", "port_buffer5881", "port_buffer5883", "port_buffer5885", "port_buffer5887",
  "port_buffer5889", "port_buffer5891", "port_buffer5893", "port_buffer5895", "port_buffer5897", "port_buffer5899", "port_buffer5901", "port_buffer5903",
  "port_buffer5905", "port_buffer5907", "port_buffer5909", "port_buffer5911", "port_buffer5913", "port_buffer5915", "port_buffer5917", "port_buffer5919",
  "port_buffer5921", "port_buffer5923", "port_buffer5925", "port_buffer5927", "port_buffer5929", "port_buffer5931", "port_buffer5933", "port_buffer5935",
  "port_buffer5937", "port_buffer5939", "port_buffer5941", "port_buffer5943", "port_buffer5945", "port_buffer5947", "port_buffer5949", "port_buffer5951",
  "port_buffer5953", "port_buffer5955", "port_buffer5957", "port_buffer5959", "port_buffer5961", "port_buffer5963", "port_buffer5965", "port_buffer5967",
  "port_buffer5969", "port_buffer5971", "port_buffer5973", "port_buffer5975", "port_buffer5977", "port_buffer5979", "port_buffer5981", "port_buffer5983",
  "port_buffer5985", "port_buffer5987", "port_buffer5989", "port_buffer5991", "port_buffer5993", "port_buffer5995", "port_buffer5997", "port_buffer5999",
  "port_buffer6001", "port_buffer6003", "port_buffer6005", "port_buffer6007", "port_buffer6009", "port_buffer6011", "port_buffer6013", "port_buffer6015",
  "port_buffer6017", "port_buffer6019", "port_buffer6021", "port_buffer6023", "port_buffer6025", "port_buffer6027", "port_buffer6029", "port_buffer6031",
  "port_buffer6033", "port_buffer6035", "port_buffer6037", "port_buffer6039", "port_buffer6041", "port_buffer6043", "port_buffer6045", "port_buffer6047",
  "port_buffer6049", "port_buffer6051", "port_buffer6053", "port_buffer6055", "port_buffer6057", "port_buffer6059", "port_buffer6061", "port_buffer6063",
  "port_buffer6065", "port_buffer6067", "port_buffer6069", "port_buffer6071", "port_buffer6073", "port_buffer6075", "port_buffer6077", "port_buffer6079",
  "port_buffer6081", "port_buffer6083", "port_buffer6085", "port_buffer6087", "port_buffer6089", "port_buffer6091", "port_buffer6093", "port_buffer6095",
  "port_buffer6097", "port_buffer6099", "port_buffer6101", "port_buffer6103", "port_buffer6105", "port_buffer6107", "port_buffer6109", "port_buffer6111",
  "port_buffer6113", "port_buffer6115", "port_buffer6117", "port_buffer6119", "port_buffer6121", "port_buffer6123", "port_buffer6125", "port_buffer6127",
  "port_buffer6129", "port_buffer6131", "port_buffer6133", "port_buffer6135", "port_buffer6137", "port_buffer6139", "port_buffer6141", "port_buffer6143",
  "port_buffer6145", "port_buffer6147", "port_buffer6149", "port_buffer6151", "port_buffer6153", "port_buffer6155", "port_buffer6157", "port_buffer6159",
  "port_buffer6161", "port_buffer6163", "port_buffer6165", "port_buffer6167", "port_buffer6169", "port_buffer6171", "port_buffer6173", "port_buffer6175",
  "port_buffer6177", "port_buffer6179", "port_buffer6181", "port_buffer6183", "port_buffer6185", "port_buffer6187", "port_buffer6189", "port_buffer6191",
  "port_buffer6193", "port_buffer6195", "port_buffer6197", "port_buffer6199", "port_buffer6201", "port_buffer6203", "port_buffer6205", "port_buffer6207",
  "port_buffer6209", "port_buffer6211", "port_buffer6213", "port_buffer6215", "port_buffer6217", "port_buffer6219", "port_buffer6221", "port_buffer6223",
  "port_buffer6225", "port_buffer6227", "port_buffer6229", "port_buffer6231", "port_buffer6233", "port_buffer6235", "port_buffer6237", "port_buffer6239",
  "port_buffer6241", "port_buffer6243", "port_buffer6245", "port_buffer6247", "port_buffer6249", "port_buffer6251", "port_buffer6253", "port_buffer6255",
]
reason = "the chip floorplan of revision B moves every pt_out pin 45.024 um east along the south edge, and the port buffer of each pin is moved with it into the rows above the new band. sch_valid, the westmost of the other south pins, then follows the corner instead of pt_out[271]"

# at most 2% of the placed instances are added or moved
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_moved) / placed_cells"
max = 0.02
