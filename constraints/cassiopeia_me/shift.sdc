set pix_period 10000
set apb_period 10000
set scan_enable 1
set video_in_max 4000
set pass_in_max 4000
set video_out_max 4000
set pass_out_max 4000
set west_max 4000
source constraints/cassiopeia_me/top.sdc
