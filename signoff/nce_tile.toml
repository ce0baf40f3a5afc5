include = "signoff/nce_tile.limits.toml"
design = "designs/nce_tile.json"

[files]
synth = "build/nce_tile/synth.v"
odb = "build/nce_tile/final.odb"
gds = "build/nce_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nce_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_tile_shift.sdc"]

# port budgets of the spine links (doc/tile_flow.rst, "Port budgets")
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "disp_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "res_grant"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.6]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no logic that test mode changes: its clock gates open on scan_en and its resets are synchronous, and the port stays for the tile interface of the plan"

# hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/nce_tile.lef"
built = "build/handoff/nce_tile/nce_tile.lef"

[[rebuilt]]
committed = "views/nce_tile_*.lib"
built = "build/handoff/nce_tile/nce_tile_*.lib"
