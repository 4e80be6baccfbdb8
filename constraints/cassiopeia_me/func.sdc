set pix_period 842
set apb_period 10000
set scan_enable 0
set video_in_max 340
set pass_in_max 380
set video_out_max 420
set pass_out_max 380
set west_max 4000
source constraints/cassiopeia_me/top.sdc
