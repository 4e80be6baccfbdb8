cut_rows -halo_width_x 1.08 -halo_width_y 0.27 -row_min_width 2.16
