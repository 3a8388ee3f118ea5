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

# Every entry of the reciprocal seed table, floor(2^21 / (65 + 2i)), lies
# between 16,513 and 32,263, so bit 14 of the seed register is always set once
# loaded and synthesis ties it to 1. The loopback receiver's state register is
# recoded one-hot by synthesis, which names two of its new flops only by number.
[[retimed]]
registers = ["u_engine.u_invert.seed_q[14]", "u_lb_rx.state_q*"]
reason = "synthesis ties the seed's top bit to 1 and recodes the loopback receiver's state machine one-hot"
