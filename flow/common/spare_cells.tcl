# SPARE CELLS
# Groups of spare gates and flops, fixed on a regular grid over the standard-cell area after global
# placement, so that a later metal-only change finds a gate of each kind within spare(reach) um. Where the
# grid leaves a placed cell farther than that, less the legalizer's displacement, a group is added beside
# it. The flops clock from the level's clock port, so that the tree builder makes them sinks of their
# nearest leaf, and stitching puts them on the chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENTS
set in [open $spare(groups)]
set roles {}
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 2} {
        stage_error "$spare(groups): cannot read '$line'"
    }
    lassign $line role name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stage_error "$spare(groups): no cell $name"
    }
    lappend roles $role $master
}
close $in
set group_width 0
set tie_master ""
foreach {role master} $roles {
    incr group_width [$master getWidth]
    if {$role eq "tie"} {
        set tie_master $master
    }
}
if {$tie_master eq ""} {
    stage_error "$spare(groups) has no tie cell"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# OBSTACLES
# Macros with a halo, fixed cells such as taps, placement blockages and fenced regions, as boxes in DBU.
set halo [expr {round($spare(macro_halo) * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Obstacles by row height level, as sorted x intervals. Rows cut by macros share a level.
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_intervals {}
foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
    set last [expr {($y1 - 1 - $row_base) / $row_height}]
    for {set level_index $first} {$level_index <= $last} {incr level_index} {
        dict lappend row_intervals $level_index [list $x0 $x1]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set level_index [expr {([$box yMin] - $row_base) / $row_height}]
    set intervals [expr {[dict exists $row_intervals $level_index] ? [dict get $row_intervals $level_index] : {}}]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] \
        [lsort -integer -index 0 $intervals]]
}

# Left edge of the free span in a row nearest x for a group of width w, or "" where none fits.
proc free_slot {row x w} {
    lassign $row y x_min x_max step orient intervals
    set x [expr {$x_min + (($x - $x_min) / $step) * $step}]
    set best ""
    set start $x_min
    foreach interval [concat $intervals [list [list $x_max $x_max]]] {
        lassign $interval x0 x1
        set end [expr {min($x0, $x_max)}]
        set first [expr {$x_min + (($start - $x_min + $step - 1) / $step) * $step}]
        set last [expr {$x_min + (($end - $w - $x_min) / $step) * $step}]
        if {$last >= $first} {
            set slot [expr {max($first, min($last, $x))}]
            if {$best eq "" || abs($slot - $x) < abs($best - $x)} {
                set best $slot
            }
        }
        set start [expr {max($start, $x1)}]
    }
    return $best
}

# Nearest free place to (x, y) within spare(search) um, as {x row}, or "" where none is free.
proc place_group {x y} {
    global rows group_width dbu spare
    set limit [expr {$spare(search) * $dbu}]
    set best ""
    foreach row $rows {
        set dy [expr {abs([lindex $row 0] - $y)}]
        if {$dy > $limit} continue
        set slot [free_slot $row [expr {$x - $group_width / 2}] $group_width]
        if {$slot eq ""} continue
        set cost [expr {$dy + abs($slot + $group_width / 2 - $x)}]
        if {$cost <= $limit && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $slot $row]
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [lrange $best 1 2]
}

# Marks a placed group as an obstacle in its row.
proc take_slot {x row} {
    global rows group_width
    set index [lsearch -exact $rows $row]
    lassign $row y x_min x_max step orient intervals
    lappend intervals [list $x [expr {$x + $group_width}]]
    lset rows $index [list $y $x_min $x_max $step $orient [lsort -integer -index 0 $intervals]]
}

# OPEN AREA
# Points on the free parts of the rows, every spare(sample) um, stand for wherever a cell can end up, since
# global placement still leaves cells over the macros and legalizing moves them out.
set step [expr {round($spare(sample) * $dbu)}]
set every [expr {max(1, round($spare(sample) * $dbu / $row_height))}]
set samples {}
foreach row $rows {
    lassign $row y x_min x_max site orient intervals
    if {(($y - $row_base) / $row_height) % $every} continue
    for {set x [expr {$x_min + $step / 2}]} {$x < $x_max} {incr x $step} {
        set free 1
        foreach interval $intervals {
            if {$x >= [lindex $interval 0] && $x < [lindex $interval 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
    }
}
if {![llength $samples]} {
    stage_error "no free row area for spare groups"
}

# GRID
# A level may set a regular grid of groups (spare(pitch)), whose nodes over macros are left out.
set core [$block getCoreArea]
set places {}
if {[llength $spare(pitch)]} {
    set pitch_x [expr {round([lindex $spare(pitch) 0] * $dbu)}]
    set pitch_y [expr {round([lindex $spare(pitch) 1] * $dbu)}]
    for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
        for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
            set inside 0
            foreach obstacle $obstacles {
                lassign $obstacle x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set inside 1
                    break
                }
            }
            if {$inside} continue
            set spot [place_group $x $y]
            if {$spot eq ""} continue
            lassign $spot slot row
            take_slot $slot $row
            lappend places [list $slot [lindex $row 0] [lindex $row 4] grid]
        }
    }
}

# REACH
# Open points farther than the reach, less a margin for the sampling, from every group are covered next.
# Candidate places are the nodes of a finer grid (spare(fill_pitch)) next to open points, and each new group
# goes to the candidate that brings the most open points within reach, so that the narrow channels between
# macros take as few groups as their length needs.
proc group_distance {spot x y} {
    global group_width row_height
    lassign $spot x0 y0
    set dx [expr {max(0, max($x0 - $x, $x - $x0 - $group_width))}]
    set dy [expr {max(0, max($y0 - $y, $y - $y0 - $row_height))}]
    expr {hypot($dx, $dy)}
}

proc nearest_group {x y} {
    set best ""
    foreach spot $::places {
        set distance [group_distance $spot $x $y]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set reach [expr {($spare(reach) - $spare(reach_margin)) * $dbu}]
set bucket [expr {int($reach)}]
set open {}
foreach sample $samples {
    lassign $sample x y
    if {[llength $places] && [nearest_group $x $y] <= $reach} continue
    dict lappend open "[expr {$x / $bucket}],[expr {$y / $bucket}]" $sample
}

# Open points within the reach of a place, by their buckets.
proc open_near {x y} {
    global open bucket reach
    set found {}
    set bx [expr {$x / $bucket}]
    set by [expr {$y / $bucket}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $open $key]} continue
            foreach sample [dict get $open $key] {
                if {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $reach} {
                    lappend found $key $sample
                }
            }
        }
    }
    return $found
}

set fill [expr {round($spare(fill_pitch) * $dbu)}]
set candidates {}
dict for {key points} $open {
    foreach sample $points {
        lassign $sample x y
        dict set candidates [list [expr {round(double($x) / $fill) * $fill}] [expr {round(double($y) / $fill) * $fill}]] 1
    }
}
set ranked {}
foreach candidate [dict keys $candidates] {
    lappend ranked [list [expr {[llength [open_near {*}$candidate]] / 2}] $candidate]
}
while {[dict size $open] && [llength $ranked]} {
    set ranked [lsort -integer -decreasing -index 0 $ranked]
    lassign [lindex $ranked 0] stale candidate
    set count [expr {[llength [open_near {*}$candidate]] / 2}]
    if {$count == 0} {
        set ranked [lrange $ranked 1 end]
        continue
    }
    if {[llength $ranked] > 1 && $count < [lindex $ranked 1 0]} {
        lset ranked 0 [list $count $candidate]
        continue
    }
    set ranked [lrange $ranked 1 end]
    set spot [place_group {*}$candidate]
    if {$spot eq ""} continue
    lassign $spot slot row
    take_slot $slot $row
    set spot [list $slot [lindex $row 0] [lindex $row 4] reach]
    lappend places $spot
    set x_mid [expr {$slot + $group_width / 2}]
    set y_mid [expr {[lindex $row 0] + $row_height / 2}]
    set bx [expr {$x_mid / $bucket}]
    set by [expr {$y_mid / $bucket}]
    foreach dx {-2 -1 0 1 2} {
        foreach dy {-2 -1 0 1 2} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $open $key]} continue
            set left [lmap sample [dict get $open $key] {
                expr {[group_distance $spot {*}$sample] <= $reach ? [continue] : $sample}
            }]
            if {[llength $left]} {
                dict set open $key $left
            } else {
                dict unset open $key
            }
        }
    }
}
if {[dict size $open]} {
    set sample [lindex [dict values $open] 0 0]
    stage_error [format "no free place for a spare group within %.0f um of (%.1f, %.1f)" $spare(search) \
        [expr {double([lindex $sample 0]) / $dbu}] [expr {double([lindex $sample 1]) / $dbu}]]
}

# CELLS AND NETS
set clock_net [[$block findBTerm $spare(clock)] getNet]
set scan_enable_net [[$block findBTerm $level(scan_enable)] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    stage_error "no net on $spare(clock) or $level(scan_enable)"
}
set out [open $report_dir/spare_cells.rpt w]
puts $out [format "%-6s %10s %10s %-6s %s" group x_um y_um kind cells]
set count 0
set group 0
foreach spot $places {
    lassign $spot x y orient kind
    set tie_net [odb::dbNet_create $block spare_${group}_tie_low]
    set cursor $x
    set names {}
    foreach {role master} $roles {
        set inst [odb::dbInst_create $block $master spare_${group}_$role]
        $inst setOrient $orient
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        lappend names [$master getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$role eq "tie"} {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            } elseif {[$master findMTerm SI] ne "NULL"} {
                switch -- $pin {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable_net }
                    D { $iterm connect $tie_net }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        # The flops stay free of dont-touch, which would stop the tree builder.
        if {[$master findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
        incr count
    }
    $tie_net setDoNotTouch 1
    puts $out [format "%-6d %10.3f %10.3f %-6s %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind $names]
    incr group
}
set farthest 0
foreach sample $samples {
    set farthest [expr {max($farthest, [nearest_group {*}$sample])}]
}
set placed [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} ? [continue] : $inst}}]]
set summary [format "spare cells: %d groups (%d on the grid), %d cells, %.1f %% of %d placed cells, farthest open row point %.1f um" \
    $group [llength [lsearch -all -index 3 $places grid]] $count [expr {100.0 * $count / $placed}] $placed \
    [expr {$farthest / $dbu}]]
puts $out $summary
close $out
puts $summary
