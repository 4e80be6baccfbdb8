source flow/common/kit.tcl
source $::env(LEVEL_CONFIG)

set stage $::env(STAGE)
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set_thread_count $level(threads)

# Stops the stage with a message that make prints.
proc stage_error {text} {
    puts "ERROR: $::stage: $text"
    exit 1
}

# Level scripts named in a stage's settings, as NAME(hooks), run in the stage's own scope.
proc run_hooks {settings} {
    upvar #0 $settings group
    if {[info exists group(hooks)]} {
        foreach hook $group(hooks) {
            uplevel #0 [list source $hook]
        }
    }
}

# Stages up to placement time the slow corner alone. From the clock tree on they also load the fast one,
# for hold, and a level with macro views then names their fast files in level(libs_fast).
proc read_libraries {{corners slow}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs $::level(libs)
        if {$corner ne "slow" && [llength $libs]} {
            if {![info exists ::level(libs_$corner)]} {
                stage_error "level(libs_$corner) is not set"
            }
            set libs $::level(libs_$corner)
        }
        foreach lib [concat $::env(KIT_LIBS_[string toupper $corner]) $libs] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
    set ::timing_corners $corners
}

proc open_stage {{corners slow}} {
    read_libraries $corners
    if {[file extension $::stage_in] eq ".v"} {
        foreach lef [concat $::env(KIT_LEFS) $::level(lefs)] {
            read_lef $lef
        }
        read_verilog $::stage_in
        link_design $::level(top)
    } else {
        read_db $::stage_in
    }
    read_constraints
    set_kit_rc
    set_dont_use $::env(KIT_DONT_USE)
    # A level may free cells of the kit's dont-use list for its repairs, in level(free_cells).
    if {[info exists ::level(free_cells)]} {
        unset_dont_use [get_lib_cells $::level(free_cells)]
    }
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)
    }
}

# Behind the clock tree the port budgets count from the mean clock arrival, which the SDC finds only
# when clock_tree_built is set, so a stage reads the SDC again once it has built or loaded a tree.
proc read_constraints {} {
    read_sdc $::level(sdc)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc close_stage {} {
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
        global_connect
    }
    write_db $::stage_out.odb.tmp
    write_def $::stage_out.def
    write_verilog -remove_cells [physical_masters] $::stage_out.v
    report_stage
    file rename -force $::stage_out.odb.tmp $::stage_out.odb
}

# Cells without a timing view (taps, fill) stay out of the stage netlists.
proc physical_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            dict set masters $name [expr {[get_lib_cells -quiet */$name] eq ""}]
        }
    }
    dict keys [dict filter $masters value 1]
}

# SCAN ENABLE
# The walk from the scan enable port through buffers and inverters to the scan and clock gate pins:
# loads, {fanout level net} of each net, and the buffers.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set port [$block findBTerm [get_full_name [get_ports $::level(scan_enable)]]]
    set tree {loads 0 nets {} buffers {}}
    set front [list [$port getNet] 0]
    while {[llength $front]} {
        set front [lassign $front net level]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                dict incr tree loads
                continue
            }
            dict lappend tree buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet] [expr {$level + 1}]
                }
            }
        }
        dict lappend tree nets [list $fanout $level [$net getName]]
    }
    return $tree
}

# The scan enable is a constant in function mode, so its tree is untimed there and setup repair would
# take its buffers out. Stages that repair timing keep them.
proc keep_scan_enable_tree {} {
    foreach inst [dict get [scan_enable_tree] buffers] {
        $inst setDoNotTouch 1
    }
}

# LAYOUT CHECKS
# Markers in a router report. A missing report counts as a failure, not as a clean route.
proc count_route_markers {report} {
    if {![file exists $report]} {
        stage_error "no router report $report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# Sites in the rows that no cell covers. A row may be cut into pieces around macros, so each piece counts
# only the cells within its own span.
proc count_row_gaps {} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [$box xMin]
        set cells [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}]
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell left right
            if {$right <= [$box xMin] || $left >= [$box xMax]} continue
            if {$left > $x} {
                incr gaps [expr {($left - $x) / $site}]
            }
            set x [expr {max($x, $right)}]
        }
        if {[$box xMax] > $x} {
            incr gaps [expr {([$box xMax] - $x) / $site}]
        }
    }
    return $gaps
}

# REPORTS
proc placed {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
            return 0
        }
    }
    return 1
}

# Endpoints are grouped by the pipeline stage in the register's name (s1_ to s10_). Clock gate
# enables, scan inputs and output ports have groups of their own.
proc endpoint_group {pin} {
    set name [get_full_name $pin]
    set leaf [lindex [split $name /] end]
    if {$leaf in {SI SE}} {
        return scan
    }
    if {[regexp {(?:^|[./])(s[0-9]+)_[^./]*/[A-Z]+$} $name -> group]} {
        return $group
    }
    return other
}

proc add_endpoint {groups_name group pin} {
    upvar $groups_name groups
    set slack [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || abs($hold) >= 1e6} {
        set hold Inf
    }
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict lappend groups $group [list $slack $pin $hold]
    }
}

proc report_stage_table {} {
    set groups {}
    foreach pin [all_registers -data_pins] {
        add_endpoint groups [endpoint_group $pin] $pin
    }
    foreach gate [get_cells -hierarchical -quiet -filter "is_clock_gate==1"] {
        foreach pin [get_pins -of_objects $gate -filter "direction==input"] {
            if {![get_property $pin is_clock]} {
                add_endpoint groups clock_gates $pin
            }
        }
    }
    foreach port [all_outputs] {
        add_endpoint groups ports $port
    }
    puts [format "%-12s %9s %9s %9s %8s %9s  %s" group endpoints failing "wns ps" "tns ps" "hold ps" "worst endpoint"]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set ends [lsort -real -index 0 [dict get $groups $group]]
        set failing 0
        set tns 0.0
        foreach end $ends {
            set slack [lindex $end 0]
            if {$slack < 0} {
                incr failing
                set tns [expr {$tns + $slack}]
            }
        }
        lassign [lindex $ends 0] worst pin
        set hold [tcl::mathfunc::min {*}[lmap end $ends {lindex $end 2}]]
        puts [format "%-12s %9d %9d %9.1f %8.1f %9.1f  %s" $group [llength $ends] $failing $worst $tns $hold [get_full_name $pin]]
    }
    puts ""
    foreach group [lsort -dictionary [dict keys $groups]] {
        set pin [lindex [lsort -real -index 0 [dict get $groups $group]] 0 1]
        puts "WORST PATH OF GROUP $group"
        report_checks -path_delay max -to $pin -fields {fanout cap slew} -digits 1
    }
}

proc report_design_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "cells                %d (taps and fill aside)" $cells]
    puts [format "cell area            %.1f um2" $area]
    puts [format "SLVT share           %.1f %%" [expr {100.0 * $slvt / max($cells, 1)}]]
    set core [$block getCoreArea]
    if {[$core dx] > 0} {
        set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
        puts [format "core                 %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
        puts [format "utilization          %.1f %% (cells over core, taps and fill aside)" [expr {100.0 * $area / $core_area}]]
    }
}

# Setup slack that a stage's hold repair must leave, where the level sets STAGE(hold_setup_floor).
proc setup_floor {settings} {
    upvar #0 $settings group
    if {[info exists group(hold_setup_floor)]} {
        return [list -setup_margin $group(hold_setup_floor)]
    }
    return {}
}

# Wire parasitics of the stage report. A stage script sets ::wires to global_routing or extracted once
# it has those wires; extracted parasitics are also written as the stage's SPEF.
proc stage_parasitics {} {
    if {![placed]} {
        return "none (cells unplaced)"
    }
    set wires [expr {[info exists ::wires] ? $::wires : "placement"}]
    switch $wires {
        placement {
            estimate_parasitics -placement
            return "placement estimate"
        }
        global_routing {
            estimate_parasitics -global_routing
            return "global route estimate"
        }
        extracted {
            set_kit_via_resistance
            extract_parasitics -ext_model_file $::kit(rcx_rules)
            write_spef $::stage_out.spef
            read_spef $::stage_out.spef
            return "extracted ($::stage_out.spef)"
        }
    }
    stage_error "unknown wire model $wires"
}

proc report_clock_figures {} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return
    }
    puts ""
    foreach corner $::timing_corners {
        puts "clock at the $corner corner"
        report_clock_latency -corner $corner -digits 1
        report_clock_skew -setup -corner $corner -digits 1
        report_clock_skew -hold -corner $corner -digits 1
    }
}

proc report_stage {} {
    set wires [stage_parasitics]
    set clock [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clock" : "ideal clock"}]
    with_output_to_variable text {
        puts "stage $::stage, corners [join $::timing_corners {, }], $clock, wire parasitics: $wires\n"
        report_design_figures
        puts ""
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        report_clock_figures
        puts ""
        report_stage_table
    }
    set out [open $::report_dir/$::stage.rpt w]
    puts $out $text
    close $out
    puts $text
}
