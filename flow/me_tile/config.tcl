# LEVEL
set level(top) me_tile
set level(sdc) constraints/me_tile/func.sdc
set level(threads) 4
set level(lefs) {}
set level(libs) {}
set level(signal_layers) M2-M5
set level(clock_layers) M4-M5
set level(pin_layer_vertical) M5
set level(pin_layer_horizontal) M4
set level(pin_length) 0.24
set level(scan_enable) scan_en
set level(scan_inputs) scan_in*
set level(scan_outputs) scan_out*

# Power straps on M5, VDD first and VSS half a pitch later, counted from the core's lower left.
# They are the tile's power pins, and the top's via stacks from M8 land on them at the landing
# rows, every landing pitch in y (VDD rows first, VSS rows half a pitch later). Most of the drop
# is on the M1 and M2 rails between straps, so the straps stand 5.4 um apart for each net: at
# 10.8 um the placed tile dropped 0.62 % against the tile's 0.5 %. The landing rows start 0.675 um
# up: from 2.7 um the VSS rows ended 9.45 um below the core's top edge, and the first whole sign-off
# run of the routed tile read 0.62 % of VSS drop there. In the 2:1 die the last VDD row ends 7.4 um
# below that edge, and sign-off reads 0.33 % of VDD drop under it.
set level(strap_layer) M5
set level(strap_width) 0.216
set level(strap_spacing) 0.072
set level(strap_pitch) 5.4
set level(strap_offset) 1.35
set level(landing_pitch) 10.8
set level(landing_offset) 0.675

# FLOORPLAN
# The core is held at the outline frozen with the RTL, which the top places eight times. Sizing from
# the synthesized area would give a smaller die now that the register copies are merged.
set floorplan(core_size) {35.370 72.900}
set floorplan(utilization) 0.58
set floorplan(reserve) 0.15
set floorplan(aspect) 2.0
set floorplan(core_margin) 1.08
set floorplan(tap_distance) 24
set floorplan(hooks) flow/me_tile/pins.tcl

# SCAN INSERTION
set scan(exclude) {}

# POWER GRID
set power(grid) flow/me_tile/grid.tcl

# GLOBAL PLACEMENT
set place(density) 0.64
set place(seed) 1

# SCAN STITCHING
set stitch(exclude) {}
set stitch(strip_height) 2.7

# SPARE CELLS
# Ten groups on a grid of two columns and five rows over the core, placed ahead of stitching.
set spare(groups) flow/me_tile/spares.tsv
set spare(clock) pix_clk
set spare(pitch) {17.7 14.6}
set spare(reach) 30
set spare(reach_margin) 3
set spare(sample) 3
set spare(fill_pitch) 6
set spare(search) 10
set spare(macro_halo) 1.0

# DETAILED PLACEMENT
set detail(max_displacement) 20

# REGISTER COPIES
# Registers on paths within 30 ps of the worst placed slack, with 8 or more logic loads, are tried in
# two copies split by the position of their loads. A margin of 20 ps left out s3_one_minus[0],
# s5_pair1_level[12] and s5_pair0_one_minus[4], which gain 11 to 34 ps in the trial.
set clone(enable) 1
set clone(margin) 30
set clone(min_loads) 8
set clone(clusters) 2
set clone(places) {1.0 0.5 0.25 0.0}
set clone(min_gain) 1.0
set clone(exclude) {}
set clone(max_displacement) 20
set clone(scan_enable_fanout) 64

# CLOCK TREE
# LVT buffers only, since the tree's cells count towards the SLVT share. The skew bound leaves the
# port registers near the mean arrival, which their budgets count from.
set clock(wire_layer) M5
set clock(buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock(root_buffer) BUFx12f_ASAP7_75t_L
set clock(max_skew) 20
set clock(cluster_size) 24
set clock(setup_margin) 20
# Hold is repaired 20 ps past its limit, so that the tile's own sign-off hold at FF stays about 6 ps or
# more above its limit after flat timing across the levels, which reads the tile's hold 4 to 6 ps worse
# than the tile alone. A margin of 15 ps left 9.5 ps at sign-off, and one of 10 ps left 6.3 ps.
set clock(hold_margin) 20
set clock(max_displacement) 20
set clock(scan_enable_fanout) 64

# GLOBAL ROUTE
# Capacity cut a layer: more on M2 and M3, where pin access and the rails take tracks.
set groute(adjustments) {M2 0.5 M3 0.35 M4 0.2 M5 0.15}
set groute(setup_margin) 10
set groute(hold_margin) 20
set groute(max_displacement) 10

# DETAILED ROUTE
set route(iterations) 64
set route(seed) 0
