set pix_period 10000
set scan_enable 1
set input_max 4000
set output_max 4000
set drive_inputs 1
source constraints/me_tile/tile.sdc
