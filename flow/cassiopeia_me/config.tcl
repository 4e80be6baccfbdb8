# LEVEL
set level(top) cassiopeia_me
set level(sdc) constraints/cassiopeia_me/func.sdc
set level(threads) 4
set level(lefs) [list $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef build/views/me_tile.lef]
set level(libs) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib build/views/me_tile_SS.lib]
set level(signal_layers) M2-M7
set level(clock_layers) M4-M7
set level(pin_layer_vertical) M5
set level(pin_layer_horizontal) M4
set level(pin_length) 0.24
set level(scan_enable) scan_en
set level(scan_inputs) scan_in*
set level(scan_outputs) scan_out*

# FLOORPLAN
# The die follows from the tile's abstract and the SRAM's LEF.
set floorplan(sram_lef) [lindex $level(lefs) 0]
set floorplan(tile_lef) [lindex $level(lefs) 1]
set floorplan(geometry) flow/cassiopeia_me/geometry.tcl
source $floorplan(geometry)
set floorplan(core_size) [list $core_width $core_height]
set floorplan(core_margin) $core_margin
set floorplan(tap_distance) 24
set floorplan(hooks) {flow/cassiopeia_me/floorplan.tcl flow/cassiopeia_me/pins.tcl}

# SCAN INSERTION
set scan(exclude) {}

# POWER GRID
set power(grid) flow/cassiopeia_me/pdn.tcl
set power(tile_config) flow/me_tile/config.tcl
set power(tile_landing) build/me_tile/reports/landing.rpt

# GLOBAL PLACEMENT
set place(density) 0.5
set place(seed) 1
set place(hooks) flow/cassiopeia_me/regions.tcl

# SCAN STITCHING
# The common stage's column chains are replaced by the top's own: one segment of pixel flops in front of
# each tile chain, and one APB chain.
set stitch(exclude) {}
set stitch(strip_height) 2.7
set stitch(hooks) {flow/cassiopeia_me/scan_common.tcl flow/cassiopeia_me/scan_chains.tcl}
set stitch(first_stages) {*_sync?meta*}
set stitch(tile_chains) build/me_tile/reports/scan_chains.rpt

# DETAILED PLACEMENT
set detail(max_displacement) 20

# DROP ESTIMATE
# Figures for the flow's own static drop analysis of the placed top. The tile's is the plan's estimate
# and the SRAM's the specification's.
set ir(supply_v) 0.63
set ir(tile_mw) 14
set ir(sram_mw) 2.0
set ir(input_activity) 0.2
set ir(bump_pitch) 50
set ir(bump_size) 16
set ir(feed_step) 4.0
