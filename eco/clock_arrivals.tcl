source flow/common/setup.tcl
set ::clock_tree_built 1
set corner $::env(ARRIVAL_CORNER)
open_stage $corner
read_spef $::env(ARRIVAL_SPEF)
set block [ord::get_db_block]

# SINKS
# Every register clock pin on the named clock nets, and the pins that the change moved.
set pins {}
foreach name $::env(ARRIVAL_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stage_error "no clock net $name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name]
        }
    }
}
foreach pin $::env(ARRIVAL_PINS) {
    if {[lsearch -exact -index 0 $pins $pin] < 0} {
        lappend pins [list $pin -]
    }
}

# ARRIVALS
# The clock network delay of the path that each register launches, late and early.
proc clock_arrival {pin delay} {
    set text [with_output_to_variable report {
        report_checks -from [get_pins $pin] -path_delay $delay -format full -digits 1
    }]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay \(propagated\)} $report -> delta total]} {
        stage_error "no propagated clock arrival at $pin ($delay)"
    }
    return $total
}
set out [open $::env(ARRIVAL_OUT) w]
puts $out "layout\tcorner\tpin\tnet\tlate_ps\tearly_ps"
foreach item $pins {
    lassign $item pin net
    set iterm_net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
    set net [expr {$iterm_net eq "NULL" ? "-" : [$iterm_net getName]}]
    puts $out "$::env(ARRIVAL_LAYOUT)\t$corner\t$pin\t$net\t[clock_arrival $pin max]\t[clock_arrival $pin min]"
}
close $out
puts "clock arrivals of [llength $pins] pins at $corner: $::env(ARRIVAL_OUT)"
