# The top drives each tile input with cells of its own, so the views carry no driver of their own.
set pix_period 842
set scan_enable 0
set input_max 400
set output_max 450
set drive_inputs 0
source constraints/me_tile/tile.sdc
