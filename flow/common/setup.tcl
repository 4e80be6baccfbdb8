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

proc read_libraries {} {
    foreach lib [concat $::env(KIT_LIBS_SLOW) $::level(libs)] {
        read_liberty $lib
    }
}

proc open_stage {} {
    read_libraries
    if {[file extension $::stage_in] eq ".v"} {
        foreach lef [concat $::env(KIT_LEFS) $::level(lefs)] {
            read_lef $lef
        }
        read_verilog $::stage_in
        link_design $::level(top)
    } else {
        read_db $::stage_in
    }
    read_sdc $::level(sdc)
    set_kit_rc
    set_dont_use $::env(KIT_DONT_USE)
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)
    }
}

proc close_stage {} {
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
        global_connect
    }
    write_db $::stage_out.odb.tmp
    write_def $::stage_out.def
    write_verilog $::stage_out.v
    report_stage
    file rename -force $::stage_out.odb.tmp $::stage_out.odb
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
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict lappend groups $group [list $slack $pin]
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
    puts [format "%-12s %9s %9s %9s %8s  %s" group endpoints failing "wns ps" "tns ps" "worst endpoint"]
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
        puts [format "%-12s %9d %9d %9.1f %8.1f  %s" $group [llength $ends] $failing $worst $tns [get_full_name $pin]]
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
        if {![$master isCore] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "cells (taps aside)   %d" $cells]
    puts [format "cell area            %.1f um2" $area]
    puts [format "SLVT share           %.1f %%" [expr {100.0 * $slvt / max($cells, 1)}]]
    set core [$block getCoreArea]
    if {[$core dx] > 0} {
        set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
        puts [format "core                 %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
        puts [format "utilization          %.1f %% (cells over core, taps aside)" [expr {100.0 * $area / $core_area}]]
    }
}

proc report_stage {} {
    if {[placed]} {
        estimate_parasitics -placement
        set wires "placement estimate"
    } else {
        set wires "none (cells unplaced)"
    }
    with_output_to_variable text {
        puts "stage $::stage, slow corner, ideal clock, wire parasitics: $wires\n"
        report_design_figures
        puts ""
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
        puts ""
        report_stage_table
    }
    set out [open $::report_dir/$::stage.rpt w]
    puts $out $text
    close $out
    puts $text
}
