include = ["signoff/me_tile.limits.toml", "signoff/me_tile.power.toml"]
design = "designs/me_tile.json"

[files]
synth = "build/me_tile/1_synth.v"
def = "build/me_tile/11_final.def"
gds = "build/me_tile/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/me_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_tile/shift.sdc"]

# The tile's own port budgets, which the top's hops leave it (specification, inter-level budgets).
[[timing.port]]
name = ["*"]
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
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Alpha at a node is a_f + rnd((1024 - a_f) * a_b) with a_b at most 1024, so it never exceeds
# 1024 and never falls below 0: the alpha clamp is kept as the specification states it, but no
# input reaches either arm.
[[coverage.exclude]]
module = "me_over_alpha_sum"
text = ["if (rounded > WIDTH'(1024)) begin", "end else if (rounded < 0) begin"]
reason = "unreachable: a node's alpha lies in 0..1024 for every input (a_f + rnd((1024 - a_f) * a_b) <= a_f + (1024 - a_f))"
