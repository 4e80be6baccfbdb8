# Lists of planned cells taken from an earlier build, for the final stage's check of that build's layout:
# the port buffers and key delay cells as the detailed placement stage left them, and the clock stage's
# tap feeds and SRAM branch buffers. The held flag is not set here, since the build's own flow never set it.
source flow/common/setup.tcl
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc write_rows {file rows} {
    set out [open $file w]
    foreach row $rows {
        puts $out [join $row \t]
    }
    close $out
}

proc row {inst role} {
    lassign [$inst getLocation] x y
    list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $::dbu}]] \
        [format %.3f [expr {double($y) / $::dbu}]] $role
}

if {$::env(PLANNED_PART) eq "delay"} {
set rows {}
foreach port [get_ports $port_delay(buffered)] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        lappend rows [row [$block findInst [get_full_name [get_cells -of_objects $pin]]] port_buffer]
    }
}
foreach inst [$block getInsts] {
    if {[string match hold_port_* [$inst getName]]} {
        lappend rows [row $inst key_delay]
    }
}
write_rows $report_dir/planned_delay_cells.tsv $rows
puts "planned lists: [llength $rows] delay cells from $::stage_in"

} else {
set taps {}
set branches {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match port_tap_feed_* $name]} {
        lappend taps [row $inst tap_feed]
    } elseif {[regexp {^sram_clock_(feed|mid|drive)_} $name -> kind]} {
        lappend branches [row $inst [dict get {feed sram_feed mid sram_repeater drive sram_drive} $kind]]
    }
}
write_rows $report_dir/planned_tap_cells.tsv $taps
write_rows $report_dir/planned_sram_clock_cells.tsv $branches
puts "planned lists: [llength $taps] tap feeds and [llength $branches] SRAM branch buffers from $::stage_in"
}
