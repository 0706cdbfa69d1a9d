# Only the frozen check and the share goal run on this pair, so it carries no limits file, whose goals would
# call for the whole sign-off (bench throughput, outline) in the same run.
kind = "block"
kit = "asap7"
design = "eco/xbs_slice_eco1.json"

# the changed layouts of both revisions; -D points them at another pair
[vars]
revision_a = "build/eco1/a"
revision_b = "build/eco1/b"

[files]
synth = "build/eco1/synth/xbs_slice.v"
def = "$revision_b/6_final.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# revision B after change 1 against revision A after change 1
[frozen]
start = "$revision_a/6_final.def"
keep = ["outline", "ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order"]
except = ["pt_out*", "sch_valid"]
reason = "revision B stays the changed revision A with the pass-through exit moved: every pt_out pin lies 45.024 um east along the south edge with its port buffer (pt_out_buffer*) in the rows above the new band, and sch_valid follows the corner instead of pt_out[271]"

# at most 2% of the placed instances are added or moved
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_moved) / placed_cells"
max = 0.02
