proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "path_arcs.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

# INPUTS
foreach file [concat [setting COMPARE_LEFS] [setting COMPARE_LIBS] [setting COMPARE_NETLIST] [setting COMPARE_SPEF] \
        [setting COMPARE_SDC]] {
    if {![file isfile $file]} {
        error "path_arcs.tcl: missing $file"
    }
}

# DESIGN
# The LEF views carry no timing. They are read because the open timer links a netlist only onto them.
foreach lef [setting COMPARE_LEFS] {
    read_lef $lef
}
foreach lib [setting COMPARE_LIBS] {
    read_liberty $lib
}
read_verilog [setting COMPARE_NETLIST]
link_design [setting COMPARE_TOP]
read_spef [setting COMPARE_SPEF]
read_sdc [setting COMPARE_SDC]

# An optional script run after the constraints, for a trial setting of one timer.
if {[info exists ::env(COMPARE_HOOK)] && [string trim $::env(COMPARE_HOOK)] ne ""} {
    source [string trim $::env(COMPARE_HOOK)]
}
set_cmd_units -time ps -capacitance fF

# A setup path (max) unless COMPARE_DELAY asks for the hold path (min).
set delay max
if {[info exists ::env(COMPARE_DELAY)] && [string trim $::env(COMPARE_DELAY)] ne ""} {
    set delay [string trim $::env(COMPARE_DELAY)]
}
if {$delay ni {max min}} {
    error "path_arcs.tcl: COMPARE_DELAY is $delay, where max or min is read"
}

set lines {}
lappend lines "timer [setting COMPARE_TIMER]" "units ps fF" "netlist [setting COMPARE_NETLIST]" \
    "spef [setting COMPARE_SPEF]" "sdc [setting COMPARE_SDC]" "delay $delay"

# PATH
set start [get_cells -quiet [setting COMPARE_FROM]]
set finish [get_pins -quiet [setting COMPARE_TO]]
if {$start eq "" || $finish eq ""} {
    error "path_arcs.tcl: no register [setting COMPARE_FROM] or no pin [setting COMPARE_TO]"
}
set ends [find_timing_paths -from $start -to $finish -path_delay $delay]
if {[llength $ends] != 1} {
    error "path_arcs.tcl: [llength $ends] $delay paths from [setting COMPARE_FROM] to [setting COMPARE_TO]"
}
set end [lindex $ends 0]
set first [lindex [get_property $end points] 0]
lappend lines "from [setting COMPARE_FROM]" "to [setting COMPARE_TO]" \
    "data_start [get_full_name [get_property $first pin]]" [format "slack_ps %.4f" [get_property $end slack]]

# The pins are taken as names before any report, because a new search frees the path objects.
set launch {}
foreach pin [lreverse [[$end path] pins]] {
    lappend launch [get_full_name $pin]
}
set capture {}
foreach pin [lreverse [[$end target_clk_path] pins]] {
    lappend capture [get_full_name $pin]
}

proc path_text {} {
    with_output_to_variable text {
        report_checks -from $::start -to $::finish -path_delay $::delay -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 4
    }
    return $text
}
lappend lines "== path derated" [string trimright [path_text]]

# CELL ARCS
# Each cell arc of the launch clock and data path at its late delay, and of the capture clock path at its
# early one, as the delay calculator reads it from the Liberty tables. A hold path takes the other two.
set other [expr {$delay eq "max" ? "min" : "max"}]
foreach {side names} [list $delay $launch $other $capture] {
    foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
        set from_cell [string range $from 0 [expr {[string last / $from] - 1}]]
        set to_cell [string range $to 0 [expr {[string last / $to] - 1}]]
        if {$from_cell eq "" || $from_cell ne $to_cell} {
            continue
        }
        # The open timer runs the body in a frame of its own, so it gets the pins as values.
        with_output_to_variable text [list report_dcalc -from [get_pins $from] -to [get_pins $to] -$side -digits 4]
        lappend lines "== dcalc $side $from $to" [string trimright $text]
    }
}

# WITHOUT DERATES
# The same path with every derate taken off, so that each arc's derate reads as the ratio of its two delays.
unset_timing_derate
lappend lines "== path underated" [string trimright [path_text]] "done"

# REPORT
# Written whole at the end, so that a session that stops leaves no report behind.
set out [setting COMPARE_REPORT]
file mkdir [file dirname $out]
set file [open $out.tmp w]
puts $file [join $lines "\n"]
close $file
file rename -force $out.tmp $out
puts "[setting COMPARE_TIMER]: [lsearch -inline $lines slack_ps*] on the path to [setting COMPARE_TO]"
