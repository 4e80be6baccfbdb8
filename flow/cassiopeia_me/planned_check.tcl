# PLANNED CELLS
# Every cell that the clock plan made or chose (planned_cells.tcl) must still be there with its planned
# master, held, and within planned(max_move) of its planned place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $report_dir/planned_cells.rpt w]
set checked 0
set faults {}
set worst_move 0.0
foreach list $planned(lists) {
    set file $report_dir/$list
    if {![file isfile $file]} {
        stage_error "no list of planned cells $file"
    }
    set in [open $file]
    set rows [split [string trim [read $in]] \n]
    close $in
    if {![llength $rows]} {
        stage_error "$file lists no cells"
    }
    foreach row $rows {
        if {[llength [split $row \t]] != 5} {
            stage_error "$file: unreadable line '$row'"
        }
        lassign [split $row \t] name master x y role
        incr checked
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name ($role) is gone"
            continue
        }
        set now [[$inst getMaster] getName]
        if {$now ne $master} {
            lappend faults "$name ($role) is $now, planned $master"
        }
        if {![$inst isDoNotTouch]} {
            lappend faults "$name ($role) is no longer held"
        }
        lassign [$inst getLocation] now_x now_y
        set move [expr {abs($now_x / double($dbu) - $x) + abs($now_y / double($dbu) - $y)}]
        set worst_move [expr {max($worst_move, $move)}]
        if {$move > $planned(max_move)} {
            lappend faults [format "%s (%s) moved %.1f um" $name $role $move]
        }
    }
}
puts $out [format "%d planned cells in %d lists, %d faults, largest move %.1f um (limit %.1f)" $checked \
    [llength $planned(lists)] [llength $faults] $worst_move $planned(max_move)]
foreach fault $faults {
    puts $out $fault
}
close $out
if {[llength $faults]} {
    stage_error "[llength $faults] planned cells changed: [lrange $faults 0 9]"
}
puts [format "planned cells: %d at their planned masters, held, largest move %.1f um" $checked $worst_move]
