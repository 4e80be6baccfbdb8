# LEVEL
set level(top) cassiopeia_me
set level(sdc) constraints/cassiopeia_me/func.sdc
set level(threads) 4
set level(lefs) [list $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef build/views/me_tile.lef]
set level(libs) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib build/views/me_tile_SS.lib]
# The SRAM has one typical view, so it stands for both corners.
set level(libs_fast) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib build/views/me_tile_FF.lib]
set level(signal_layers) M2-M7
set level(clock_layers) M4-M7
set level(pin_layer_vertical) M5
set level(pin_layer_horizontal) M4
set level(pin_length) 0.24
set level(scan_enable) scan_en
set level(scan_inputs) scan_in*
set level(scan_outputs) scan_out*
# Delay cells for hold repair, which the kit's dont-use list bars with the other xp drives. Every input on
# the north edge needs about 50 ps of hold delay at the fast corner, because its minimum input delay of 0
# counts from the mean clock arrival, and with plain buffers alone that took more than twice the cells.
set level(free_cells) {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# FLOORPLAN
# The die follows from the tile's abstract and the SRAM's LEF.
set floorplan(sram_lef) [lindex $level(lefs) 0]
set floorplan(tile_lef) [lindex $level(lefs) 1]
set floorplan(geometry) flow/cassiopeia_me/geometry.tcl
source $floorplan(geometry)
set floorplan(core_size) [list $core_width $core_height]
set floorplan(core_margin) $core_margin
set floorplan(tap_distance) 24
# The tool's own repair settings (tools/) keep its repairs from buffering the nets over the tiles.
set floorplan(hooks) {flow/cassiopeia_me/floorplan.tcl flow/cassiopeia_me/pins.tcl tools/repair_settings.tcl}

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
# The common stage's column chains are replaced by the top's own: one segment of pixel flops behind each
# tile chain, and one APB chain.
set stitch(exclude) {}
set stitch(strip_height) 2.7
set stitch(hooks) {flow/cassiopeia_me/scan_common.tcl flow/cassiopeia_me/scan_chains.tcl}
set stitch(first_stages) {*_sync?meta*}
set stitch(tile_chains) build/me_tile/reports/scan_chains.rpt

# SPARE CELLS
# No regular grid: most of the top is open rows without cells, so groups go to the candidate places of a
# 6 um grid that bring the most points of the free rows, every 2 um, and of the pins within 28.5 um. A
# point between samples is then at most 1.4 um farther, inside the 30 um asked for. Only placed cells, or
# only the channels and bands, left repair buffers beyond reach (R16).
set spare(groups) flow/cassiopeia_me/spares.tsv
set spare(clock) pix_clk
set spare(pitch) {}
set spare(reach) 30
set spare(reach_margin) 1.5
set spare(sample) 2
set spare(fill_pitch) 6
set spare(search) 20
set spare(macro_halo) 2.0
set spare(open_rows) 1

# DETAILED PLACEMENT
set detail(max_displacement) 20
# The north inputs' port buffers are delay cells, and each key input gets one more ahead of its two sinks:
# about 60 ps at the fast corner, the hold that the north ports need (port_delay.tcl). Without the second
# cell, the repair left a decimator hop 5.2 ps short of hold (R16).
set detail(hooks) flow/cassiopeia_me/port_delay.tcl
set port_delay(buffer) HB4xp67_ASAP7_75t_L
set port_delay(buffered) {vin_* pass_in*}
set port_delay(ports) {vin_key_*}
set port_delay(cells) {HB4xp67_ASAP7_75t_L}

# REGISTER COPIES
# Off at the top: copies from placed timing have not been tried here, so the stage passes the placement
# on unchanged.
set clone(enable) 0

# CLOCK TREE
# The tree is built on the wire values of M6 (horizontal) and M5 (vertical), the middle of its layers, with
# LVT buffers, since its cells count towards the SLVT share. The tree builder balances the tiles by the
# insertion delay of their Liberty views. The SRAM clock pins are hung on the free-running tree after it is
# built, each through a branch of its own, about 40 ps ahead of their write registers at the fast corner,
# because their 50 ps hold would otherwise need hold cells on every switching input.
set clock(wire_layer) {M6 M5}
set clock(buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock(root_buffer) BUFx12f_ASAP7_75t_L
set clock(max_skew) 25
set clock(cluster_size) 40
set clock(setup_margin) 15
set clock(hold_margin) 4
# The hold repairs leave every path at least 65 ps of setup at SS: the release asks 60 ps at sign-off, and
# the flow read register hops 2 to 17 ps worse than sign-off on R17. Without this floor two delay cells at
# a decimator register cost it 80 ps, and the flow's setup came to +38.1 ps (R18, first layout).
set clock(hold_setup_floor) 65
set clock(max_displacement) 20
# Repair has built the scan enable's tree with up to 247 loads a net at the top, where the flops of a bank
# sit close together. The bound only has to catch a net that got no tree at all.
set clock(scan_enable_fanout) 256
# Taps on earlier tree nets (port_clock_tap.tcl). The leaves of the pass-through's north stage lead the mean
# arrival by 12 ps at the fast corner, which comes out up to 1.7 times as long at the slow one, so a floor
# keeps their late arrival within 18 ps of the mean there. The feed buffers load the tree, which moves the
# mean about 10 ps later at SS after the taps, and the clock check judges the midway between early and late
# arrivals, which read 43.8 ps from the mean at SS where the flow had the late arrivals 36.3 ps ahead (R16),
# over its 42.1 ps (5 % of the period) for registers on port paths. The parity banks lead by 10 ps, so that the hop from split_key, which has no logic, needs no hold
# cell. The key banks, which the tree builder leaves up to 20 ps after the mean, are brought to it and no
# further: their SRAMs follow them, and taken 20 ps ahead they moved the SRAMs' read registers too (R16).
set clock(port_lead) 12
set clock(port_lead_late_max) 18
set clock(port_tap_gates) {*u_delay.u_parity_gate.u_icg 10 *u_north.u_*_gate.u_icg 0}
set clock(port_tap_registers) {u_pass.north_stage*}
set clock(port_tap_share) 0.75
set clock(port_tap_buffer) BUFx6f_ASAP7_75t_L
set clock(port_tap_reach) 120
set clock(port_tap_distance_price) 0.05
set clock(port_tap_trials) 8
set clock(port_tap_tolerance) 3
set clock(sram_master) fakeram7_256x256
set clock(sram_clock_pin) clk
set clock(sram_count) 12
# The lead counts from the mean of each SRAM's write registers (sram_lead_from earliest counts it from the
# earliest one).
set clock(sram_lead) 50
set clock(sram_lead_from) mean
set clock(sram_buffer) BUFx6f_ASAP7_75t_L
set clock(sram_buffer_offset) 2.0
set clock(sram_branch_guess) 20
set clock(sram_wire_guess) 0.1
set clock(sram_reach) 300
set clock(sram_distance_price) 0.02
set clock(sram_trials) 20
set clock(sram_tolerance) 3
set clock(pre_tree_hooks) flow/cassiopeia_me/sram_clock_off.tcl
set clock(tree_hooks) {flow/cassiopeia_me/clock_common.tcl flow/cassiopeia_me/port_clock_tap.tcl flow/cassiopeia_me/sram_clock_on.tcl
    flow/cassiopeia_me/scan_common.tcl flow/cassiopeia_me/scan_reorder.tcl}
# Each bank's lead at the fast corner may fall 20 ps short of its plan or run 10 ps past it: two pass
# leaves stayed 15 to 18 ps short in R17, because every net tried took them past the slow corner's floor,
# and the port hold repair makes up a short lead. At the slow corner a bank stays within 30 ps of the mean,
# 12 ps inside the sign-off bound on port registers.
set clock(port_tap_window) {20 10}
set clock(port_tap_window_slow) 30
set clock(hooks) {flow/cassiopeia_me/clock_common.tcl flow/cassiopeia_me/clock_report.tcl flow/cassiopeia_me/port_tap_check.tcl}

# GLOBAL ROUTE
# Capacity cut a layer: most on M2 and M3, where pin access and the rails take tracks. The upper layers lose
# little beyond their straps, which the router sees as blockages.
set groute(adjustments) {M2 0.45 M3 0.15 M4 0.15 M5 0.05 M6 0.05 M7 0.05}
# Setup is repaired to 65 ps at SS on the routed estimate, for the 60 ps that the release asks at sign-off.
set groute(setup_margin) 65
set groute(hold_setup_floor) 65
# Hold is repaired 8 ps past its limit on the routed estimate, and 11 ps on the input ports. The release
# asks 5 ps at sign-off. On R17's layout the flow read the hop classes within -2.1 to +6.5 ps of sign-off,
# the SRAM inputs the most optimistic for want of via resistance in its extraction, which the final stage
# now sets; the input ports read 4.3 ps worse in the flow than at sign-off. A margin of 9 ps on the hops and
# 18 ps on the ports put five delay cells on a key input and missed setup there by 6.8 ps at SS (R16).
set groute(hold_margin) 8
set groute(port_hold_margin) 3
set groute(hold_hooks) flow/cassiopeia_me/port_hold_margin.tcl
set groute(max_displacement) 10
# Slew and capacitance are repaired to 10 % inside their limits, since extraction after routing put three
# pins of a scan enable net 4 ps over the 320 ps limit at SS where the estimate had them under it.
set groute(slew_margin) 10
set groute(hooks) {flow/cassiopeia_me/slew_margin.tcl flow/cassiopeia_me/clock_common.tcl flow/cassiopeia_me/clock_report.tcl}

# DETAILED ROUTE
set route(iterations) 64
set route(seed) 0

# FINAL
# The planned cells are checked against the lists that the detailed placement and clock stages wrote.
# Legalization may move a cell up to 20, 20 and 10 um in the stages from the one that placed it, 50 um in
# all; in R18 port buffers moved up to 29 um.
set final(hooks) flow/cassiopeia_me/planned_check.tcl
set planned(lists) {planned_delay_cells.tsv planned_tap_cells.tsv planned_sram_clock_cells.tsv}
set planned(max_move) 50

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
