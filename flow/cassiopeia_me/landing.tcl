source flow/common/setup.tcl
read_db $stage_in

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANDING POINTS
# The tile's power grid stage lists, in tile coordinates, the points of its M5 straps where the top's stacks
# from M8 must land.
set points {}
if {![file exists $power(tile_landing)]} {
    stage_error "no tile landing report $power(tile_landing)"
}
set in [open $power(tile_landing)]
while {[gets $in line] >= 0} {
    if {[regexp {^sources\.(\w+)\s*=\s*(\[.*\])\s*$} $line -> net_name list]} {
        foreach {match layer x y} [regexp -all -inline {"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)} $list] {
            lappend points [list $net_name $layer $x $y]
        }
    }
}
close $in
if {![llength $points]} {
    stage_error "$power(tile_landing) lists no landing points"
}

# VIAS OF THE TOP GRID
# Cut shapes of each supply net by the layer below them, in buckets of one micron in x.
set stack_layers {M5 M6 M7}
set vias {}
foreach net_name [lsort -unique [lmap point $points {lindex $point 0}]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stage_error "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            if {$bottom ni $stack_layers} continue
            for {set bucket [expr {[$wire xMin] / $dbu}]} {$bucket <= [$wire xMax] / $dbu} {incr bucket} {
                dict lappend vias $net_name,$bottom,$bucket [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

proc has_via {net_name bottom x y} {
    set key $net_name,$bottom,[expr {$x / $::dbu}]
    if {![dict exists $::vias $key]} {
        return 0
    }
    foreach box [dict get $::vias $key] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# STACKS OVER EVERY TILE
# A stack stands at a landing point when a cut on each of V5, V6 and V7 of the same net covers it.
set out [open $report_dir/landing_check.rpt w]
puts $out "via stacks from M8 to the tile's M5 at the landing points of $power(tile_landing), on $stage_in"
puts $out [format "%-26s %-8s %8s %8s  %s" tile net points stacks "first missing (um, top coordinates)"]
set missing 0
set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "me_tile"} continue
    incr tiles
    if {[$inst getOrient] ne "R0"} {
        stage_error "[$inst getName] is [$inst getOrient]; the landing points are given for R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    set counts {}
    set first {}
    foreach point $points {
        lassign $point net_name layer x y
        set top_x [expr {$origin_x + round($x * $dbu)}]
        set top_y [expr {$origin_y + round($y * $dbu)}]
        dict incr counts $net_name,points
        set stacked 1
        foreach bottom $stack_layers {
            if {![has_via $net_name $bottom $top_x $top_y]} {
                set stacked 0
                break
            }
        }
        if {$stacked} {
            dict incr counts $net_name,stacks
        } else {
            incr missing
            if {![dict exists $first $net_name]} {
                dict set first $net_name [format "(%.3f, %.3f) no %s cut" [expr {double($top_x) / $dbu}] [expr {double($top_y) / $dbu}] [string map {M V} $bottom]]
            }
        }
    }
    foreach net_name [lsort -unique [lmap point $points {lindex $point 0}]] {
        set stacks [expr {[dict exists $counts $net_name,stacks] ? [dict get $counts $net_name,stacks] : 0}]
        puts $out [format "%-26s %-8s %8d %8d  %s" [string map {\\ {}} [$inst getName]] $net_name \
            [dict get $counts $net_name,points] $stacks [expr {[dict exists $first $net_name] ? [dict get $first $net_name] : ""}]]
    }
}
if {$tiles != 8} {
    puts $out "FAIL $tiles tiles, not 8"
    incr missing
}
puts $out [expr {$missing ? "landing check: $missing landing points without a stack" : "landing check: pass"}]
close $out
puts [read [open $report_dir/landing_check.rpt]]
if {$missing} {
    exit 1
}
