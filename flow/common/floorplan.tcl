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
set margin $floorplan(core_margin)
if {[info exists floorplan(core_size)]} {
    lassign $floorplan(core_size) core_width core_height
    set core_width [expr {round($core_width / $site_width) * $site_width}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
} else {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core_area [expr {$cell_area * (1.0 + $floorplan(reserve)) / $floorplan(utilization)}]
    puts [format "synthesized cell area %.1f um2, core %.1f um2" $cell_area $core_area]

    # The aspect is the die's, since the die is the outline that the parent places. Each core width
    # in whole sites that keeps the core within 1 % of its area takes the rows that bring the die
    # nearest the aspect, and the width whose die comes nearest wins, then the one nearest in area.
    set aspect $floorplan(aspect)
    set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set ideal_width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) - 2 * $margin}]
    set ideal_sites [expr {round($ideal_width / $site_width)}]
    set candidates {}
    for {set sites [expr {$ideal_sites - 20}]} {$sites <= $ideal_sites + 20} {incr sites} {
        set width [expr {$sites * $site_width}]
        set rows [expr {round(($aspect * ($width + 2 * $margin) - 2 * $margin) / $row_height)}]
        set height [expr {$rows * $row_height}]
        set area_error [expr {abs($width * $height / $core_area - 1.0)}]
        if {$area_error > 0.01} continue
        set aspect_error [expr {round(1e6 * abs(($height + 2 * $margin) / ($width + 2 * $margin) - $aspect))}]
        lappend candidates [list $aspect_error $area_error $width $height]
    }
    if {![llength $candidates]} {
        stage_error "no core of whole sites and rows lies within 1 % of [format %.1f $core_area] um2"
    }
    lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $candidates]] 0] - - core_width core_height
}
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
