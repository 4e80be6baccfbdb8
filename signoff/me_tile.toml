include = "signoff/me_tile.limits.toml"
design = "designs/me_tile.json"

[files]
synth = "build/me_tile/1_synth.v"
def = "build/me_tile/final.def"
gds = "build/me_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/me_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Port budgets of the tile, derived in the specification from the top's hops
[[timing.port]]
name = ["key_*", "bg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["mix_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
