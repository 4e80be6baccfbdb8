# PLANNED CELLS
# The clock plan's delay cells and clock buffers are written to a list with their master and place when
# they are made, and held against the repairs. The final stage finds each again (planned_check.tcl).

proc write_planned_cells {file roles} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $file w]
    foreach {inst role} $roles {
        $inst setDoNotTouch 1
        lassign [$inst getLocation] x y
        puts $out [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
            [format %.3f [expr {double($y) / $dbu}]] $role] \t]
    }
    close $out
}

# Pins of the nets that the held cells drive, as the timer names them.
proc planned_output_pins {insts} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach pin [[$iterm getNet] getITerms] {
                dict set pins [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] [$inst getName]
            }
        }
    }
    return $pins
}

# A held cell can't be resized, so a slew or capacitance miss on its net must be buffered away. Any left
# stops the stage with the cells' names.
proc check_planned_drive {insts report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set pins [planned_output_pins $insts]
    set in [open $report]
    set failing {}
    foreach line [split [read $in] \n] {
        set pin [string map {\\ {}} [lindex [split [string trim $line]] 0]]
        if {[dict exists $pins $pin]} {
            dict set failing [dict get $pins $pin] 1
        }
    }
    close $in
    if {[dict size $failing]} {
        stage_error "[dict size $failing] held cells break a slew or capacitance limit: [lrange [dict keys $failing] 0 19]"
    }
    puts "planned cells: [llength $insts] held, none breaks a slew or capacitance limit"
}
