source flow/common/setup.tcl
open_stage
set block [ord::get_db_block]

if {![info exists clone(enable)]} {
    stage_error "the level does not set clone(enable)"
}
# A level that copies no register passes its placement on unchanged.
if {!$clone(enable)} {
    close_stage
    exit
}

# LOADS
# A register's loads are the logic inputs on its output net and behind any buffers there, each with
# the net that now drives it. Scan inputs stay with the original, since the chains are stitched.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc register_loads {inst} {
    set loads {}
    set front [list [[output_iterm $inst] getNet]]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set load [$iterm getInst]
            if {[is_buffer $load] && [output_iterm $load] ne "NULL"} {
                lappend front [[output_iterm $load] getNet]
            } else {
                lappend loads [list $iterm $net]
            }
        }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_slack {inst} {
    get_property [sta::find_pin "[$inst getName]/[[[output_iterm $inst] getMTerm] getName]"] slack_max
}

# CLUSTERS
# k-means on the load positions, seeded along the wider side of their bounding box.
proc cluster_loads {loads count} {
    set points [lmap load $loads {centre [[lindex $load 0] getInst]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {(2 * $k + 1) * [llength $sorted] / (2 * $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            set best 0
            set best_distance Inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] x y
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set moved {}
        for {set k 0} {$k < $count} {incr k} {
            set group [lindex $members $k]
            if {![llength $group]} {
                lappend moved [lindex $centres $k]
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap i $group {lindex $points $i 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap i $group {lindex $points $i 1}]] / [llength $group]}]
            lappend moved [list $x $y]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    lmap group $members centre $centres {
        expr {[llength $group] ? [list $centre [lmap i $group {lindex $loads $i}]] : [continue]}
    }
}

# SPLIT AND UNDO
# Copies are named ORIGINAL_cloneN and their nets NET_cloneN. A copy shares D, clock, scan input and
# scan enable with its original, so both hold the same value from the first clock on, in either mode.
proc split_register {inst clusters fraction} {
    set block [ord::get_db_block]
    lassign [centre $inst] x y
    set order [lsort -real -index 0 [lmap cluster $clusters {
        lassign [lindex $cluster 0] cx cy
        list [expr {abs($cx - $x) + abs($cy - $y)}] $cluster
    }]]
    set copies {}
    set moves {}
    set number 0
    foreach entry [lrange $order 1 end] {
        lassign [lindex $entry 1] position loads
        incr number
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$number"]
        set net [odb::dbNet_create $block "[[[output_iterm $inst] getNet] getName]_clone$number"]
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm $name] connect $net
            } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm $name] connect [$iterm getNet]
            }
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $copy setOrient R0
        lassign $position cx cy
        set cx [expr {$x + $fraction * ($cx - $x)}]
        set cy [expr {$y + $fraction * ($cy - $y)}]
        $copy setLocation [expr {round($cx - $width / 2)}] [expr {round($cy - $height / 2)}]
        $copy setPlacementStatus PLACED
        foreach load $loads {
            lassign $load iterm old
            $iterm disconnect
            $iterm connect $net
            lappend moves $iterm $old
        }
        lappend copies $copy $net
    }
    list $copies $moves
}

proc undo_split {split} {
    lassign $split copies moves
    foreach {iterm net} $moves {
        $iterm disconnect
        $iterm connect $net
    }
    foreach {copy net} $copies {
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
    }
}

# CANDIDATES
# Every register whose output pin lies on a path within clone(margin) ps of the worst slack at the
# slow corner, with at least clone(min_loads) logic loads, worst first. Registers in clone(exclude)
# are left out.
estimate_parasitics -placement
set worst [sta::worst_slack -max]
set candidates {}
foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[output_iterm $inst] eq "NULL"} continue
    set slack [pin_slack $inst]
    if {$slack > $worst + $clone(margin)} continue
    set skip 0
    foreach pattern $clone(exclude) {
        if {[string match $pattern [$inst getName]]} {
            set skip 1
        }
    }
    if {$skip} continue
    set loads [register_loads $inst]
    if {[llength $loads] < $clone(min_loads)} continue
    lappend candidates [list $slack $inst $loads]
}
puts [format "worst slack %.1f ps, %d candidates within %.1f ps" $worst [llength $candidates] $clone(margin)]

# TRIAL
# Each candidate is split and timed again on the same placement, with each copy at each fraction in
# clone(places) of the way from the original to the centre of its loads, since a copy far from the
# original lengthens the nets into its D and scan input. The scan input net is the output of the
# chain's previous flop, which can itself be on the worst path. The place with the best gain stays if
# the worst slack through the register and its copies gains at least clone(min_gain) ps and the tile's
# worst slack does not fall. Otherwise the split is undone.
proc try_split {inst clusters fraction} {
    set split [split_register $inst $clusters $fraction]
    estimate_parasitics -placement
    set copies [concat $inst [dict keys [lindex $split 0]]]
    set slack [tcl::mathfunc::min {*}[lmap copy $copies {pin_slack $copy}]]
    list $split $slack [sta::worst_slack -max]
}

set results {}
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate detail_slack inst loads
    set before_slack [pin_slack $inst]
    set before_worst [sta::worst_slack -max]
    set clusters [cluster_loads $loads $clone(clusters)]
    if {[llength $clusters] < 2} {
        lappend results [list [$inst getName] [llength $loads] - $detail_slack $before_slack - $before_worst - "loads in one place"]
        continue
    }
    set fanout [join [lmap cluster $clusters {llength [lindex $cluster 1]}] /]
    set best {}
    foreach fraction $clone(places) {
        lassign [try_split $inst $clusters $fraction] split slack tile_slack
        undo_split $split
        set score [expr {min($slack - $before_slack, $tile_slack - $before_worst)}]
        if {![llength $best] || $score > [lindex $best 0]} {
            set best [list $score $fraction $slack $tile_slack]
        }
    }
    lassign $best - fraction after_slack after_worst
    if {$after_slack >= $before_slack + $clone(min_gain) && $after_worst >= $before_worst - 0.05} {
        split_register $inst $clusters $fraction
        set verdict "kept at $fraction"
    } else {
        set verdict rejected
    }
    estimate_parasitics -placement
    lappend results [list [$inst getName] [llength $loads] $fanout $detail_slack $before_slack $after_slack $before_worst $after_worst \
        $verdict]
}

# SCAN ENABLE
# Copies add pins to their originals' scan enable nets, and a net of the tree can already stand one
# over the fanout that the clock tree stage allows. The copies, and the pins farthest from the driver
# of any net over clone(scan_enable_fanout), move to the nearest net of the tree with room. The tree
# holds only buffers, so every net of it carries the enable in its true polarity.
set enable_nets {}
foreach entry [dict get [scan_enable_tree] nets] {
    lassign $entry fanout - name
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![is_buffer [$iterm getInst]]} {
            stage_error "the scan enable tree holds [[[$iterm getInst] getMaster] getName], not a buffer"
        }
        dict set enable_nets $name [list $fanout {*}[centre [$iterm getInst]]]
    }
}

proc move_scan_enable {iterm} {
    global enable_nets clone block
    lassign [centre [$iterm getInst]] x y
    set best {}
    dict for {name entry} $enable_nets {
        lassign $entry fanout nx ny
        if {$fanout >= $clone(scan_enable_fanout)} continue
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    if {![llength $best]} {
        stage_error "no scan enable net has room for [[$iterm getInst] getName]"
    }
    set old [[$iterm getNet] getName]
    set new [lindex $best 1]
    $iterm disconnect
    $iterm connect [$block findNet $new]
    if {[dict exists $enable_nets $old]} {
        dict set enable_nets $old [lreplace [dict get $enable_nets $old] 0 0 [expr {[lindex [dict get $enable_nets $old] 0] - 1}]]
    }
    dict set enable_nets $new [lreplace [dict get $enable_nets $new] 0 0 [expr {[lindex [dict get $enable_nets $new] 0] + 1}]]
}

set moved_enables 0
foreach inst [$block getInsts] {
    if {[string match *_clone* [$inst getName]]} {
        move_scan_enable [$inst findITerm SE]
        incr moved_enables
    }
}
dict for {name entry} $enable_nets {
    lassign $entry fanout nx ny
    if {$fanout <= $clone(scan_enable_fanout)} continue
    set pins {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
            lassign [centre [$iterm getInst]] x y
            lappend pins [list [expr {abs($nx - $x) + abs($ny - $y)}] $iterm]
        }
    }
    foreach pin [lrange [lsort -integer -decreasing -index 0 $pins] 0 [expr {$fanout - $clone(scan_enable_fanout) - 1}]] {
        move_scan_enable [lindex $pin 1]
        incr moved_enables
    }
}
puts "scan enable pins moved: $moved_enables"

# DEAD BUFFERS
# A buffer whose loads all moved to a copy drives nothing and is removed.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [output_iterm $inst] eq "NULL"} continue
        set net [[output_iterm $inst] getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set removed 1
        }
    }
}

# LEGALIZATION
detailed_placement -max_displacement $clone(max_displacement)
optimize_mirroring
check_placement -verbose

# REPORT
# Loads are the logic loads before the split and split those of each part. Slack is the worst through
# the register and its copies at detailed placement, just before the trial, with the split, and after
# legalization, and tile the tile's worst slack before and with the split, in ps at the slow corner on
# the placement estimate.
estimate_parasitics -placement
set out [open $report_dir/clone_trial.rpt w]
puts $out [format "worst slack before %.1f ps, margin %.1f ps, at least %d loads, gain at least %.1f ps" \
    $worst $clone(margin) $clone(min_loads) $clone(min_gain)]
puts $out [format "%-48s %6s %7s %8s %8s %8s %8s %8s %9s  %s" "" "" "" slack slack slack tile tile slack ""]
puts $out [format "%-48s %6s %7s %8s %8s %8s %8s %8s %9s  %s" register loads split detail before split before split legalized verdict]
foreach result $results {
    lassign $result name fanout split at_detail before after worst_before worst_after verdict
    set placed -
    if {[string match kept* $verdict]} {
        set copies [list [$block findInst $name]]
        for {set number 1} {[$block findInst ${name}_clone$number] ne "NULL"} {incr number} {
            lappend copies [$block findInst ${name}_clone$number]
        }
        set placed [format %.1f [tcl::mathfunc::min {*}[lmap copy $copies {pin_slack $copy}]]]
    }
    puts $out [format "%-48s %6s %7s %8.1f %8.1f %8s %8.1f %8s %9s  %s" $name $fanout $split $at_detail $before \
        [expr {$after eq "-" ? "-" : [format %.1f $after]}] $worst_before \
        [expr {$worst_after eq "-" ? "-" : [format %.1f $worst_after]}] $placed $verdict]
}
puts $out [format "worst slack after legalization %.1f ps" [sta::worst_slack -max]]
close $out

close_stage
