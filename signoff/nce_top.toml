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

# clock-domain crossings (Interface, "Resets", "Configuration" and "APB")
# clk and pclk are asynchronous. Every crossing goes through one of the two
# four-phase handshakes (nce_cdc_handshake), the core reset state into the APB
# domain, or data that one of those handshakes qualifies.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "reset pins, asynchronous, each sampled only by its own domain's nce_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apply_cdc.request", "u_apply_cdc.ack", "u_access_cdc.request", "u_access_cdc.ack"]
reason = "request and acknowledge levels of the apply and core-access handshakes, each into a two-flop nce_sync"

[[crossing]]
scheme = "synchroniser"
from = ["reset_tree"]
reason = "the core reset state (first stage of the tile reset tree) into the APB domain for STATUS.CORE_RESET and CORE_IN_RESET, through a two-flop nce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_enable", "u_apb.hold_threshold", "u_apb.hold_cap", "u_apb.hold_beam", "u_apb.hold_clear"]
reason = "the holding set, stable from the apply request until its acknowledge; the core takes it only in the cycle in which the apply handshake fires"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_select", "u_apb.access_write", "u_apb.access_wdata"]
reason = "a core access's select, direction and write data, stable from the access request until its acknowledge; the core takes them only in the cycle in which the access handshake fires"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.access_rdata"]
to = ["u_apb.apb_prdata"]
reason = "a core access's read data, held in the core until the next access; the APB side takes it in the cycle in which the access handshake's acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "the chains' inputs reach the tiles' first scan flops directly; in function scan_en is 0, so no flop takes them, and the SDC has a false path from them"

# hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/nce_top.lef"
built = "build/handoff/nce_top/nce_top.lef"

[[rebuilt]]
committed = "views/nce_top_*.lib"
built = "build/handoff/nce_top/nce_top_*.lib"
