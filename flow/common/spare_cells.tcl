# SPARE CELLS
# Groups of spare gates and flops, fixed after global placement so that a later metal-only change finds a
# gate of each kind within spare(reach) um of every cell. A level may set a regular grid of groups, and
# groups are then added on a finer grid of candidate places, the one that brings the most cells within
# reach first. The flops clock from the level's clock port, so that the tree builder makes them sinks of
# their nearest leaf, and stitching puts them on the chains.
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
# The group takes two rows, its cells split by width, so that it also fits the channels between macros.
set total_width 0
set tie_master ""
foreach {role master} $roles {
    incr total_width [$master getWidth]
    if {$role eq "tie"} {
        set tie_master $master
    }
}
if {$tie_master eq ""} {
    stage_error "$spare(groups) has no tie cell"
}
set lower_roles {}
set upper_roles {}
set lower_width 0
foreach {role master} $roles {
    if {2 * $lower_width < $total_width} {
        lappend lower_roles $role $master
        incr lower_width [$master getWidth]
    } else {
        lappend upper_roles $role $master
    }
}
set group_width [expr {max($lower_width, $total_width - $lower_width)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_height [expr {2 * $row_height}]

# OBSTACLES
# Macros with a halo, fixed cells such as taps, hard placement blockages and fenced regions, as boxes in DBU.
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
# Soft blockages keep only global placement out, and repair still puts cells there, so they stay open.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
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

# Free spans of a row as {start end}, between its obstacles.
proc row_gaps {row} {
    lassign $row y x_min x_max step orient intervals
    set gaps {}
    set start $x_min
    foreach interval [concat $intervals [list [list $x_max $x_max]]] {
        lassign $interval x0 x1
        set end [expr {min($x0, $x_max)}]
        if {$end > $start} {
            lappend gaps [list $start $end]
        }
        set start [expr {max($start, $x1)}]
    }
    return $gaps
}

# Rows by their lower edge, for the row above a given one.
proc index_rows {} {
    global rows rows_at
    set rows_at {}
    set index 0
    foreach row $rows {
        dict lappend rows_at [lindex $row 0] $index
        incr index
    }
}

# Nearest free place to (x, y) within spare(search) um for a group over a row and the one above it, as
# {cost x lower_index upper_index}, or "" where none is free. x is on the site grid of both rows.
proc place_group {x y} {
    global rows rows_at group_width row_height dbu spare
    set limit [expr {$spare(search) * $dbu}]
    set want [expr {$x - $group_width / 2}]
    set best ""
    set index 0
    foreach lower $rows {
        set lower_index $index
        incr index
        lassign $lower y0 x_min x_max step
        if {abs($y0 + $row_height - $y) > $limit} continue
        set above [expr {$y0 + $row_height}]
        if {![dict exists $rows_at $above]} continue
        foreach upper_index [dict get $rows_at $above] {
            set upper [lindex $rows $upper_index]
            if {([lindex $upper 1] - $x_min) % $step} continue
            foreach gap [row_gaps $lower] {
                foreach other [row_gaps $upper] {
                    set start [expr {max([lindex $gap 0], [lindex $other 0])}]
                    set end [expr {min([lindex $gap 1], [lindex $other 1])}]
                    set first [expr {$x_min + (($start - $x_min + $step - 1) / $step) * $step}]
                    set last [expr {$x_min + (($end - $group_width - $x_min) / $step) * $step}]
                    if {$last < $first} continue
                    set slot [expr {max($first, min($last, $x_min + (($want - $x_min) / $step) * $step))}]
                    set cost [expr {abs($y0 + $row_height - $y) + abs($slot + $group_width / 2 - $x)}]
                    if {$cost <= $limit && ($best eq "" || $cost < [lindex $best 0])} {
                        set best [list $cost $slot $lower_index $upper_index]
                    }
                }
            }
        }
    }
    return $best
}

# Marks a placed group as an obstacle in both of its rows.
proc take_slot {x lower_index upper_index} {
    global rows group_width
    foreach index [list $lower_index $upper_index] {
        lassign [lindex $rows $index] y x_min x_max step orient intervals
        lappend intervals [list $x [expr {$x + $group_width}]]
        lset rows $index [list $y $x_min $x_max $step $orient [lsort -integer -index 0 $intervals]]
    }
}

# Adds a group at a place that place_group found.
proc add_group {spot kind} {
    global rows places
    lassign $spot cost x lower_index upper_index
    take_slot $x $lower_index $upper_index
    set lower [lindex $rows $lower_index]
    set upper [lindex $rows $upper_index]
    set place [list $x [lindex $lower 0] [lindex $lower 4] [lindex $upper 4] $kind]
    lappend places $place
    return $place
}

# CELLS TO REACH
# The placed cells, the pins, where port buffers go later, and points every spare(sample) um on the free
# rows under soft blockages and in the edge bands, where global placement puts nothing but repair later puts
# buffers. A cell that global placement left over a macro is
# taken at the macro's nearest edge, where legalizing will move it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set samples {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
    if {[lindex [get_lib_cells -quiet */[$master getName]] 0] eq ""} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
        }
    }
    lappend samples [list $x $y]
}
# Each input and output gets a port buffer next to its pin at detailed placement.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend samples [list $x $y]
}
# Repair puts buffers where placement left nothing, along long wires, so a level may have every free row
# count (spare(open_rows)), or only bands of spare(edge_bands) um at the south and north edges.
set step [expr {round($spare(sample) * $dbu)}]
set covered {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[info exists spare(open_rows)] && $spare(open_rows)} {
    lappend covered [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
if {[info exists spare(edge_bands)] && $spare(edge_bands) > 0} {
    set band [expr {round($spare(edge_bands) * $dbu)}]
    lappend covered [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]]
    lappend covered [list [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]]
}
foreach box $covered {
    lassign $box box_x0 box_y0 box_x1 box_y1
    foreach row $rows {
        lassign $row y x_min x_max site orient intervals
        if {$y < $box_y0 || $y >= $box_y1 || (($y - $row_base) / $row_height) % max(1, $step / $row_height)} continue
        for {set x [expr {max($x_min, $box_x0) + $step / 2}]} {$x < min($x_max, $box_x1)} {incr x $step} {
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
}
if {![llength $samples]} {
    stage_error "no placed cells for spare groups"
}

# GRID
# A level may set a regular grid of groups (spare(pitch)), whose nodes over macros are left out.
index_rows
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
            add_group $spot grid
        }
    }
}

# REACH
# Open points farther than the reach, less a margin for the sampling, from every group are covered next.
# Candidate places are the nodes of a finer grid (spare(fill_pitch)) next to open points, and each new group
# goes to the candidate that brings the most open points within reach, so that the narrow channels between
# macros take as few groups as their length needs.
proc group_distance {spot x y} {
    global group_width group_height
    lassign $spot x0 y0
    set dx [expr {max(0, max($x0 - $x, $x - $x0 - $group_width))}]
    set dy [expr {max(0, max($y0 - $y, $y - $y0 - $group_height))}]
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
    set spot [add_group $spot reach]
    set x_mid [expr {[lindex $spot 0] + $group_width / 2}]
    set y_mid [expr {[lindex $spot 1] + $row_height}]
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
# Cells that no free place near them can serve lie off the rows, such as port buffers at the die's edge
# beside a macro, and legalizing moves them. They are named here, and the spare cell check of the final
# layout judges where they end up.
set unserved [concat {*}[dict values $open]]
foreach sample [lrange $unserved 0 9] {
    puts [format "spare cells: no free place within %.0f um of a cell at (%.1f, %.1f)" $spare(search) \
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
    lassign $spot x y lower_orient upper_orient kind
    set tie_net [odb::dbNet_create $block spare_${group}_tie_low]
    set names {}
    foreach half [list $lower_roles $upper_roles] row_y [list $y [expr {$y + $row_height}]] orient [list $lower_orient $upper_orient] {
        set cursor $x
        foreach {role master} $half {
            set inst [odb::dbInst_create $block $master spare_${group}_$role]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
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
    }
    $tie_net setDoNotTouch 1
    puts $out [format "%-6d %10.3f %10.3f %-6s %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind $names]
    incr group
}
set farthest 0
foreach sample $samples {
    if {$sample in $unserved} continue
    set farthest [expr {max($farthest, [nearest_group {*}$sample])}]
}
set placed [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} ? [continue] : $inst}}]]
set summary [format "spare cells: %d groups (%d on the grid), %d cells, %.1f %% of %d placed cells, farthest cell or channel point %.1f um, %d off the rows" \
    $group [llength [lsearch -all -index 4 $places grid]] $count [expr {100.0 * $count / $placed}] $placed \
    [expr {$farthest / $dbu}] [llength $unserved]]
puts $out $summary
close $out
puts $summary
