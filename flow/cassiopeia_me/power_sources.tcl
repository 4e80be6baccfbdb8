source flow/common/setup.tcl
source flow/cassiopeia_me/bumps.tcl
read_db $stage_in

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half [expr {$ir(bump_size) / 2.0}]

# FEED POINTS
# Each bump feeds the M9 straps of its net that lie under its footprint, at points spaced along each strap.
set out [open $report_dir/power_sources.rpt w]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {expr {double($value) / $dbu}}]
        }
    }
    if {![llength $straps]} {
        stage_error "$net_name has no M9 straps"
    }
    set points {}
    set bumps 0
    foreach centre [bump_centres $net_name $die_width $die_height] {
        lassign $centre bump_x bump_y
        set fed 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            if {$x < $bump_x - $half || $x > $bump_x + $half} continue
            for {set y [expr {$bump_y - $half + $ir(feed_step) / 2}]} {$y < $bump_y + $half} {set y [expr {$y + $ir(feed_step)}]} {
                if {$y < $y0 || $y > $y1} continue
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
                incr fed
            }
        }
        if {!$fed} {
            stage_error "the $net_name bump at ($bump_x, $bump_y) lies over no $net_name strap on M9"
        }
        incr bumps
    }
    puts $out "sources.$net_name = \[[join $points {, }]\]"
    puts [format "%s: %d bumps, %d feed points on M9" $net_name $bumps [llength $points]]
}
close $out
