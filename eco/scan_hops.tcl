source flow/common/setup.tcl
set ::clock_tree_built 1
set level(sdc) $::env(HOP_SDC)
open_stage $::env(HOP_CORNER)
read_spef $::env(HOP_SPEF)

# HOPS
# Hold slack of each scan hop, from a flop's clock pin to the next flop's scan input or a scan output.
set out [open $::env(HOP_OUT) w]
puts $out "layout\tcorner\tfrom\tto\thold_slack_ps"
foreach hop $::env(HOP_PAIRS) {
    lassign [split $hop ,] from to
    set target [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
    set paths [find_timing_paths -from [get_pins $from] -to $target -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        stage_error "no timed path from $from to $to"
    }
    set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
    puts $out "$::env(HOP_LAYOUT)\t$::env(HOP_CORNER)\t$from\t$to\t[format %.1f $slack]"
}
close $out
puts [read [open $::env(HOP_OUT)]]
