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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"
