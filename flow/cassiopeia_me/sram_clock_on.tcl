estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tree_nets [free_running_tree_nets]
puts "clock tree: [llength $tree_nets] nets of the free-running pix_clk tree"

# SRAM BRANCHES
# The SRAMs' write registers sit behind the row clock gates, whose leaves are far from the free-running
# tree, so each SRAM gets a branch of three buffers: a feed buffer beside the driver of a free-running tree
# net, which adds next to no load to that net, a repeater halfway, which halves the long link's wire
# delay for the SRAMs far from the early nets, and a drive buffer in the pin channel beside the SRAM's
# clock pin. The tree net is the one whose arrival, plus the branch's own delay, comes nearest to the mean
# arrival at the SRAM's write registers less the lead, with a small price on distance. Arrivals are the
# early ones of the fast corner, where the SRAM's hold is at stake.
set buffer_master [[ord::get_db] findMaster $clock(sram_buffer)]
if {$buffer_master eq "NULL"} {
    stage_error "no cell $clock(sram_buffer)"
}
set offset [expr {round($clock(sram_buffer_offset) * $dbu)}]

proc new_clock_buffer {name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Branch delay from a tree net's driver to the SRAM, as a straight line in the distance between them,
# fitted to every branch measured so far.
set branch_samples {}
set branch_fit [list $clock(sram_branch_guess) $clock(sram_wire_guess)]

proc fit_branch_delay {} {
    set count [llength $::branch_samples]
    if {$count < 2} return
    set sx 0.0
    set sy 0.0
    set sxx 0.0
    set sxy 0.0
    foreach sample $::branch_samples {
        lassign $sample distance delay
        set sx [expr {$sx + $distance}]
        set sy [expr {$sy + $delay}]
        set sxx [expr {$sxx + $distance * $distance}]
        set sxy [expr {$sxy + $distance * $delay}]
    }
    set spread [expr {$count * $sxx - $sx * $sx}]
    if {$spread < 1.0} return
    set slope [expr {($count * $sxy - $sx * $sy) / $spread}]
    set ::branch_fit [list [expr {($sy - $slope * $sx) / $count}] $slope]
}

# Tries the free-running tree nets on a branch's feed buffer, nearest estimate first, and keeps the one
# whose measured arrival at the SRAM is nearest to the target. The estimate is the net's arrival plus the
# fitted branch delay, with a small price on distance.
proc hang_sram {branch} {
    dict with branch {}
    set candidates {}
    foreach candidate $::tree_nets {
        lassign $candidate net driver driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $::dbu}]
        if {$distance <= $::clock(sram_reach)} {
            lappend candidates [list $net $driver $distance $driver_x $driver_y]
        }
    }
    if {![llength $candidates]} {
        stage_error "no free-running tree net within $::clock(sram_reach) um of [$inst getName]"
    }
    set input [$feed findITerm A]
    set best {}
    for {set trial 0} {$trial < $::clock(sram_trials) && [llength $candidates]} {incr trial} {
        lassign $::branch_fit base slope
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate net driver distance
            set estimate [expr {[get_property $driver arrival_min_rise] + $base + $slope * $distance}]
            lappend ranked [list [expr {abs($estimate - $target) + $::clock(sram_distance_price) * $distance}] $candidate]
        }
        set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 1 end] {lindex $entry 1}]
        lassign [lindex [lsort -real -index 0 $ranked] 0 1] net driver distance driver_x driver_y
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        $feed setLocation $driver_x $driver_y
        $mid setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
        estimate_parasitics -placement
        set arrival [sram_clock_arrival $inst arrival_min_rise]
        lappend ::branch_samples [list $distance [expr {$arrival - [get_property $driver arrival_min_rise]}]]
        fit_branch_delay
        # A late SRAM clock eats into hold at its inputs, an early one only into the read path's setup.
        set error [expr {2 * max(0, $arrival - $target) + max(0, $target - $arrival) + $::clock(sram_distance_price) * $distance}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $driver_x $driver_y]
        }
        if {abs($arrival - $target) <= $::clock(sram_tolerance)} break
    }
    lassign $best error net driver_x driver_y
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        $feed setLocation $driver_x $driver_y
        $mid setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
    }
}

set branches {}
set index 0
foreach inst [sram_instances] {
    set name [$inst getName]
    set writers [sram_write_clock_pins $inst]
    if {![llength $writers]} {
        stage_error "$name has no write registers"
    }
    set target [expr {[writer_reference $writers] - $clock(sram_lead)}]

    # The pins face the channel, on the macro's west edge unless it is mirrored.
    set iterm [$inst findITerm $clock(sram_clock_pin)]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$buffer_master getHeight] / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $offset}]
    }
    set drive [new_clock_buffer sram_clock_drive_$index $x $y]
    set mid [new_clock_buffer sram_clock_mid_$index $x $y]
    set feed [new_clock_buffer sram_clock_feed_$index $x $y]
    set branch [odb::dbNet_create $block sram_clock_$index]
    set link [odb::dbNet_create $block sram_clock_link_$index]
    set mid_link [odb::dbNet_create $block sram_clock_mid_link_$index]
    foreach net [list $branch $link $mid_link] {
        $net setSigType CLOCK
    }
    [$drive findITerm Y] connect $branch
    $iterm connect $branch
    [$feed findITerm Y] connect $link
    [$mid findITerm A] connect $link
    [$mid findITerm Y] connect $mid_link
    [$drive findITerm A] connect $mid_link
    lappend branches [dict create inst $inst target $target x $x y $y feed $feed mid $mid drive $drive]
    incr index
}

# A later branch on the same tree net moves the earlier ones a little, so a second pass takes up those that
# have drifted off their target.
foreach branch $branches {
    hang_sram $branch
}
foreach branch $branches {
    set arrival [sram_clock_arrival [dict get $branch inst] arrival_min_rise]
    if {abs($arrival - [dict get $branch target]) > $clock(sram_tolerance)} {
        hang_sram $branch
    }
}
source flow/cassiopeia_me/planned_cells.tcl
set held {}
foreach branch $branches {
    dict with branch {}
    lappend held $feed sram_feed $mid sram_repeater $drive sram_drive
    set net [[$feed findITerm A] getNet]
    puts [format "clock tree: %s on %s: arrival %.1f ps against %.1f ps" [$inst getName] [$net getName] \
        [sram_clock_arrival $inst arrival_min_rise] $target]
}
write_planned_cells $report_dir/planned_sram_clock_cells.tsv $held
puts [format "clock tree: branch delay %.1f ps plus %.3f ps/um, fitted to %d trials" {*}$branch_fit \
    [llength $branch_samples]]

estimate_parasitics -placement
report_sram_clocks $report_dir/${stage}_sram_clock_tree.rpt
