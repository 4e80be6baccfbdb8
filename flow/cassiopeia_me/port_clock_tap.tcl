# CLOCK TAPS
# The input port budgets count from the mean clock arrival, and the tree builder leaves the port registers at
# or after it, so every port bit took hold cells. The clock pins of chosen clock gates, and the inputs of the
# leaf buffers whose registers are mostly the chosen port registers, are hung on earlier nets of the
# free-running tree through a feed buffer, so that their registers arrive a set lead ahead of the mean at the
# fast corner, the mean taken with the moved banks in it. Arrivals are the early ones of the fast corner.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feed_master [[ord::get_db] findMaster $clock(port_tap_buffer)]
if {$feed_master eq "NULL"} {
    stage_error "no cell $clock(port_tap_buffer)"
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# Mean arrival over the pins that have one: a register that the clock does not reach reads as infinite.
proc arrival_mean {pins property} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        stage_error "no clock arrival at [llength $pins] register clock pins"
    }
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc early_mean {pins} {
    arrival_mean $pins arrival_min_rise
}

proc late_mean {pins} {
    arrival_mean $pins arrival_max_rise
}

# TAP POINTS
# {name input_iterm output_net lead}: the clock pin of each chosen gate with its own lead, and the input of each
# leaf buffer whose registers are mostly the chosen port registers, at clock(port_lead).
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set name [plain_name $inst]
    set lead ""
    foreach {pattern gate_lead} $clock(port_tap_gates) {
        if {[string match $pattern $name]} {
            set lead $gate_lead
        }
    }
    if {$lead eq ""} continue
    lappend taps [list $name [$inst findITerm CLK] [[$inst findITerm GCLK] getNet] $lead]
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match $clock(port_tap_registers) [plain_name $inst]]} continue
    dict incr leaves [[$inst findITerm CLK] getNet]
}
dict for {net count} $leaves {
    set sinks [llength [registers_behind $net]]
    if {$count < $clock(port_tap_share) * $sinks} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm GCLK] ne "NULL"} continue
    set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    lappend taps [list [plain_name $driver] [lindex $inputs 0] $net $clock(port_lead)]
}
if {![llength $taps]} {
    stage_error "no clock gate matches $clock(port_tap_gates) and no leaf $clock(port_tap_registers)"
}

# TARGET
# Moving the banks moves the mean with them: with M the mean over all N registers and the banks' n registers
# summing to S, the mean after the move is M' = (M - S/N - n lead/N) / (1 - n/N).
set all_registers [registers_behind [[$block findBTerm [get_full_name [get_ports pix_clk]]] getNet]]
set total [llength $all_registers]
set mean [early_mean $all_registers]
set mean_late [late_mean $all_registers]
set moved 0
set moved_sum 0.0
set lead_sum 0.0
set banks {}
foreach tap $taps {
    set registers [registers_behind [lindex $tap 2]]
    lappend banks $registers
    incr moved [llength $registers]
    set moved_sum [expr {$moved_sum + [llength $registers] * [early_mean $registers]}]
    set lead_sum [expr {$lead_sum + [llength $registers] * [lindex $tap 3]}]
}
set mean_after [expr {($mean - $moved_sum / $total - $lead_sum / $total) / (1.0 - double($moved) / $total)}]
set target [expr {$mean_after - $clock(port_lead)}]
# The clock check bounds the port registers' distance from the mean at the slow corner too, where a move
# comes out about 1.7 times as long. No bank goes later than this floor on its late arrivals.
set late_floor [expr {$mean_late - 1.7 * ($mean - $mean_after) - $clock(port_lead_late_max)}]
puts [format "port taps: %d taps, %d of %d registers, mean early arrival %.1f ps now, %.1f ps after, target %.1f ps" \
    [llength $taps] $moved $total $mean $mean_after $target]

# HANGING
# Each tap tries the tree nets whose driver, plus the feed buffer and a wire fitted to the trials so far,
# comes nearest to the arrival it needs, and keeps the one whose registers come nearest to the target.
set tree_nets [free_running_tree_nets]
set samples {}
set fit {15.0 0.1}

proc fit_feed_delay {} {
    set count [llength $::samples]
    if {$count < 2} return
    set sx 0.0
    set sy 0.0
    set sxx 0.0
    set sxy 0.0
    foreach sample $::samples {
        lassign $sample distance delay
        set sx [expr {$sx + $distance}]
        set sy [expr {$sy + $delay}]
        set sxx [expr {$sxx + $distance * $distance}]
        set sxy [expr {$sxy + $distance * $delay}]
    }
    set spread [expr {$count * $sxx - $sx * $sx}]
    if {$spread < 1.0} return
    set slope [expr {($count * $sxy - $sx * $sy) / $spread}]
    set ::fit [list [expr {($sy - $slope * $sx) / $count}] $slope]
}

# Buffers left driving nothing once their load has moved, back to a net that still has a load.
proc drop_unloaded_clock {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || $driver eq ""} return
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1 || [[$driver getMaster] findMTerm GCLK] ne "NULL"} return
        set upstream [[lindex $inputs 0] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set old_nets {}
set out [open $report_dir/${stage}_port_taps.rpt w]
puts $out [format "%-52s %6s %9s %9s %9s %9s %9s" tap registers "before" "after" "late" "distance" "trials"]
set index 0
foreach tap $taps registers $banks {
    lassign $tap name input output lead
    set target [expr {$mean_after - $lead}]
    set before [early_mean $registers]
    set late_before [late_mean $registers]
    if {$before - $target < $clock(port_tap_tolerance)} {
        puts $out [format "%-52s %6d %9.1f %9s %9.1f %9s %9d" $name [llength $registers] $before - $late_before - 0]
        continue
    }
    set old_net [$input getNet]
    set pin_arrival [get_property [get_pins $name/[[$input getMTerm] getName]] arrival_min_rise]
    if {![string is double -strict $pin_arrival] || abs($pin_arrival) > 1e6} {
        puts "port taps: $name has no clock arrival at its input ($pin_arrival), left as it is"
        continue
    }
    set wanted [expr {$pin_arrival - ($before - $target)}]
    set location [[$input getInst] getLocation]
    set candidates {}
    foreach candidate $tree_nets {
        lassign $candidate net driver x y
        if {$net eq $old_net || $net eq $output} continue
        set arrival [get_property $driver arrival_min_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set distance [expr {double(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / $dbu}]
        if {$distance <= $clock(port_tap_reach)} {
            lappend candidates [list $net $driver $distance $x $y]
        }
    }
    if {![llength $candidates]} {
        stage_error "no free-running tree net within $clock(port_tap_reach) um of $name"
    }

    set feed [odb::dbInst_create $block $feed_master port_tap_feed_$index]
    set link [odb::dbNet_create $block port_tap_$index]
    $link setSigType CLOCK
    [$feed findITerm Y] connect $link
    $input disconnect
    $input connect $link
    set feed_input [$feed findITerm A]
    set best {}
    for {set trial 0} {$trial < $clock(port_tap_trials) && [llength $candidates]} {incr trial} {
        lassign $fit base slope
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate net driver distance
            set estimate [expr {[get_property $driver arrival_min_rise] + $base + $slope * $distance}]
            lappend ranked [list [expr {abs($estimate - $wanted) + $clock(port_tap_distance_price) * $distance}] $candidate]
        }
        set ranked [lsort -real -index 0 $ranked]
        set candidates [lmap entry [lrange $ranked 1 end] {lindex $entry 1}]
        lassign [lindex $ranked 0 1] net driver distance x y
        if {[$feed_input getNet] ne "NULL"} {
            $feed_input disconnect
        }
        $feed_input connect $net
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/[[$input getMTerm] getName]] arrival_min_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "port taps: $name gets no clock from [get_full_name $driver], which is left out"
            continue
        }
        lappend samples [list $distance [expr {$arrival - [get_property $driver arrival_min_rise]}]]
        fit_feed_delay
        set mean_now [early_mean $registers]
        set error [expr {abs($mean_now - $target) + $clock(port_tap_distance_price) * $distance}]
        # A net that takes the bank past the slow corner's floor is never kept.
        if {[late_mean $registers] < $late_floor} continue
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $x $y $distance]
        }
        if {$error <= $clock(port_tap_tolerance) + $clock(port_tap_distance_price) * $distance} break
    }
    # Where every net tried went past the floor, or none came nearer to the target than the tree builder's
    # own net, the tap stays where the tree builder put it. Without the second test three pass leaves took
    # a net that put them 13 to 19 ps later than before, 30 ps after the slow corner's mean (R18).
    if {$best ne "" && [lindex $best 0] >= abs($before - $target)} {
        set best ""
    }
    if {$best eq ""} {
        $input disconnect
        $input connect $old_net
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $link
        estimate_parasitics -placement
        puts $out [format "%-52s %6d %9.1f %9s %9.1f %9s %9d" $name [llength $registers] $before - $late_before - \
            [expr {$trial + 1}]]
        continue
    }
    lassign $best error net x y distance
    if {[$feed_input getNet] ne $net} {
        $feed_input disconnect
        $feed_input connect $net
        $feed setLocation $x $y
    }
    lappend old_nets $old_net
    estimate_parasitics -placement
    puts $out [format "%-52s %6d %9.1f %9.1f %9.1f %9.1f %9d" $name [llength $registers] $before [early_mean $registers] \
        [late_mean $registers] $distance [expr {$trial + 1}]]
    incr index
}

# Tree buffers left without a load go once every tap is hung, since later taps may still try their nets.
foreach net [lsort -unique $old_nets] {
    drop_unloaded_clock $net
}
estimate_parasitics -placement

# PLANNED CELLS
source flow/cassiopeia_me/planned_cells.tcl
set feeds {}
foreach inst [$block getInsts] {
    if {[string match port_tap_feed_* [$inst getName]]} {
        lappend feeds $inst tap_feed
    }
}
write_planned_cells $report_dir/planned_tap_cells.tsv $feeds

# Banks and their leads, for the window check once the stage has repaired (port_tap_check.tcl).
set ::port_tap_banks [lmap tap $taps {list [lindex $tap 0] [[lindex $tap 2] getName] [lindex $tap 3]}]

# RESULT
# The sign-off clock check holds port registers within its skew limit of the mean at every corner, so the
# late arrivals of the slow corner are shown beside the fast corner's early ones.
set mean_now [early_mean $all_registers]
set mean_late_now [late_mean $all_registers]
set leads {}
set late_leads {}
foreach registers $banks {
    lappend leads [expr {$mean_now - [early_mean $registers]}]
    lappend late_leads [expr {$mean_late_now - [late_mean $registers]}]
}
set summary [format "port taps: %d feed buffers, mean early arrival %.1f ps (target %.1f); banks lead the mean by %.1f to %.1f ps early at the fast corner and %.1f to %.1f ps late at the slow one" \
    $index $mean_now $target [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [tcl::mathfunc::min {*}$late_leads] [tcl::mathfunc::max {*}$late_leads]]
puts $out $summary
close $out
puts $summary
