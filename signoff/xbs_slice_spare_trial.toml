include = "signoff/xbs_slice.limits.toml"
design = "design.json"

# a trial metal-only change on a scratch copy of the routed revision A database, not part of any release
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/xbs_slice.v"
def = "build/eco/spare_trial/6_final.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xbs_slice_func.sdc"]

[frozen]
start = "build/pnr/6_final.def"
keep = ["base_layers"]
reason = "one spare cluster is wired into a toggle bit, so only connections and wires may change"
