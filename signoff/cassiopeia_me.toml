include = ["signoff/cassiopeia_me.limits.toml", "signoff/cassiopeia_me.power.toml"]
design = "designs/cassiopeia_me.json"
# The top holds about 75,000 cells, 1.8 million fill cells and twenty macros.
patience = 4

[files]
synth = "build/cassiopeia_me/1_synth.v"
def = "build/cassiopeia_me/11_final.def"
gds = "build/cassiopeia_me/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cassiopeia_me/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cassiopeia_me/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "me_tile"
lef = "build/views/me_tile.lef"
gds = "build/me_tile/11_final.gds"
lib = { slow = "build/views/me_tile_SS.lib", typical = "build/views/me_tile_TT.lib", fast = "build/views/me_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
