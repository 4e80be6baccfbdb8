# SUPPLIES
add_global_connection -net VDD -pin_pattern $kit(power_pin) -power
add_global_connection -net VSS -pin_pattern $kit(ground_pin) -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Rails on M1 and M2 under every row, straps on M5 that are also the tile's power pins.
# Nothing above M5: the top brings power down from M8 at the landing rows.
set strap_spacing [expr {$level(strap_pitch) / 2 - $level(strap_width)}]
define_pdn_grid -name tile -voltage_domains CORE -pins $level(strap_layer) -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer $level(strap_layer) -width $level(strap_width) \
    -spacing $strap_spacing -pitch $level(strap_pitch) -offset $level(strap_offset)
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $level(strap_layer)]
pdngen

# LANDING POINTS
# Where the top's via stacks from M8 meet the straps; the tile's IR analysis is fed only here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($level(landing_pitch) * $dbu)}]
set out [open $report_dir/landing.rpt w]
puts $out "# M5 landing points in um from the tile's origin: strap pitch $level(strap_pitch), strap offset $level(strap_offset), landing pitch $level(landing_pitch), landing offset $level(landing_offset)"
foreach net_name {VDD VSS} shift {0 0.5} {
    set first [expr {[$core yMin] + round(($level(landing_offset) + $shift * $level(landing_pitch)) * $dbu)}]
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $level(strap_layer)} continue
            if {[$box getDY] < $pitch} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            for {set y $first} {$y <= [$box yMax]} {incr y $pitch} {
                if {$y >= [$box yMin]} {
                    lappend points [format {["%s", %.3f, %.3f]} $level(strap_layer) [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                }
            }
        }
    }
    if {![llength $points]} {
        stage_error "no $level(strap_layer) strap of $net_name crosses a landing row"
    }
    puts $out "sources.$net_name = \[[join $points {, }]\]"
    puts "$net_name: [llength $points] landing points"
}
close $out

# CHECKS
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
