include = ["signoff/nce_top.limits.toml", "signoff/nce_top.power.toml"]
design = "design.json"

[files]
synth = "build/nce_top/synth.v"
odb = "build/nce_top/final.odb"
gds = "build/nce_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "nce_tile"
lef = "build/nce_tile/nce_tile.lef"
gds = "build/nce_tile/final.gds"
lib = { slow = "build/nce_tile/nce_tile_slow.lib", typical = "build/nce_tile/nce_tile_typ.lib", fast = "build/nce_tile/nce_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"
