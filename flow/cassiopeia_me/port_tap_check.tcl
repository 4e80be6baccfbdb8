# TAP WINDOWS
# The tree builder lands the port banks at a different arrival with each placement, so the taps' result is
# checked once the stage has repaired: each bank's early arrival at the fast corner must lead the mean by
# its planned lead within clock(port_tap_window), and its late arrival at the slow corner must stay within
# clock(port_tap_window_slow) of that corner's mean.
if {![info exists ::port_tap_banks]} {
    stage_error "no port taps were hung in this stage"
}
set block [ord::get_db_block]
set all_registers [registers_behind [[$block findBTerm [get_full_name [get_ports pix_clk]]] getNet]]
set mean_early [arrival_mean $all_registers arrival_min_rise]
set mean_late [arrival_mean $all_registers arrival_max_rise]
lassign $clock(port_tap_window) after before

set out [open $report_dir/${stage}_port_tap_check.rpt w]
puts $out [format "mean arrival %.1f ps early at the fast corner, %.1f ps late at the slow one" $mean_early $mean_late]
puts $out [format "%-44s %6s %9s %9s %9s %9s  %s" bank registers planned "lead FF" "window" "lead SS" result]
set outside {}
foreach bank $::port_tap_banks {
    lassign $bank name net_name lead
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stage_error "bank $name: its clock net $net_name is gone"
    }
    set registers [registers_behind $net]
    set lead_fast [expr {$mean_early - [arrival_mean $registers arrival_min_rise]}]
    set lead_slow [expr {$mean_late - [arrival_mean $registers arrival_max_rise]}]
    set low [expr {$lead - $after}]
    set high [expr {$lead + $before}]
    set result ok
    if {$lead_fast < $low || $lead_fast > $high || abs($lead_slow) > $clock(port_tap_window_slow)} {
        set result OUTSIDE
        lappend outside $name
    }
    puts $out [format "%-44s %6d %9.1f %9.1f %4.0f..%-4.0f %9.1f  %s" $name [llength $registers] $lead $lead_fast \
        $low $high $lead_slow $result]
}
close $out
if {[llength $outside]} {
    stage_error "[llength $outside] port banks outside their tap windows: $outside"
}
puts "port taps: [llength $::port_tap_banks] banks inside their windows"
