# SUPPLIES
add_global_connection -net VDD -pin_pattern $kit(power_pin) -power
add_global_connection -net VSS -pin_pattern $kit(ground_pin) -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANDING ROWS OF THE TILE
# The tile's own settings give its M5 straps and the rows, in tile coordinates, where the top's stacks from
# M8 must land. They are read in a separate interpreter, so that nothing else of the tile leaks in.
set tile_settings [interp create]
$tile_settings eval [list source $power(tile_config)]
set tile_margin [$tile_settings eval {set floorplan(core_margin)}]
set landing_pitch [$tile_settings eval {set level(landing_pitch)}]
set landing_offset [$tile_settings eval {set level(landing_offset)}]
set tile_strap_layer [$tile_settings eval {set level(strap_layer)}]
interp delete $tile_settings

# CORE GRID
# Rails on M1 and M2, then straps that alternate in direction up to the bump layer M9. M5 meets the rails
# every 5.4 um for each net, as in the tile, because the rails carry most of the drop between straps. M7
# is kept sparse for the feeders and the pass-through bus, and M8 and M9 are wide for the current from the
# bumps to the tiles. M9 stands every 5.4 um for each net, so that every tile's M8 rows meet M9 straps
# that lie under a bump: at 10.8 um the two western tiles of rows 0 and 1 met none, took their current
# through the channel's M8 and dropped 6.1 % at the estimate's lumped node against 2.2 % for the others.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The grid's default V6 arrays stand 34 nm apart and the deck asks for 45, and its default V8 arrays break
# the layout deck, so both pairs get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM's supply pins run across it on M4. M5 straps over each macro reach them and meet the core
# grid's M6.
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -voltage_domains CORE -starts_with POWER -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# TILE GRID
# Over each tile only M8 straps, one on each landing row, and stacks from them down to the tile's M5 power
# pins. M6 and M7 above the tiles stay free for signals apart from the stacks themselves. A stack is at most
# four cuts tall, because a stack as tall as the M8 strap leaves M6 pads over 640 nm high, which the kit's
# rule M6.W.2 forbids.
set m8_width 1.6
set vdd_row [expr {$tile_margin + $landing_offset}]
define_pdn_grid -name tile -macro -cells me_tile -voltage_domains CORE -starts_with POWER -halo 0
add_pdn_stripe -grid tile -layer M8 -width $m8_width -spacing [expr {$landing_pitch / 2 - $m8_width}] \
    -pitch $landing_pitch -offset $vdd_row
add_pdn_connect -grid tile -layers [list $tile_strap_layer M8] -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

pdngen

# CHECKS
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
