include = "signoff/xpc_top.limits.toml"
design = "design.json"
patience = 4                       # the top is about 70,000 cells and eight tiles

[files]
synth = "build/xpc_top/1_synth.v"
odb = "build/xpc_top/6_final.odb"
gds = "build/xpc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xpc_top.drivers.sdc", "constraints/xpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpc_top.drivers.sdc", "constraints/xpc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "xpc_tile"
lef = "build/xpc_tile/xpc_tile.lef"
gds = "build/xpc_tile/6_final.gds"
lib = { slow = "build/xpc_tile/xpc_tile_SS.lib", typical = "build/xpc_tile/xpc_tile_TT.lib", fast = "build/xpc_tile/xpc_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en only shifts them"
