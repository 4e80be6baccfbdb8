source flow/common/setup.tcl
source flow/common/pins.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $kit(site)] ne "NULL"} {
        set site [$lib findSite $kit(site)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# CORE SIZE
# The core holds the synthesized cells, plus a reserve for scan, clock tree and repair, at the
# planned utilization. Sides snap to whole sites and rows.
if {[info exists floorplan(core_size)]} {
    lassign $floorplan(core_size) core_width core_height
} else {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core_area [expr {$cell_area * (1.0 + $floorplan(reserve)) / $floorplan(utilization)}]
    set core_width [expr {sqrt($core_area / $floorplan(aspect))}]
    set core_height [expr {$core_area / $core_width}]
    puts [format "synthesized cell area %.1f um2, core %.1f um2" $cell_area $core_area]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# TRACKS
make_kit_tracks
set_routing_layers -signal $level(signal_layers) -clock $level(clock_layers)

# PINS AND MACROS
run_hooks floorplan

# TAPS
tapcell -distance $floorplan(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell)

close_stage
