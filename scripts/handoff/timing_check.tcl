proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "timing_check.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
    if {![file isfile [setting $name]]} {
        error "timing_check.tcl: missing [setting $name]"
    }
}

# DESIGN
foreach lib [setting HANDOFF_LIBS] {
    read_liberty $lib
}
read_verilog [setting HANDOFF_NETLIST]
link_design [setting HANDOFF_TOP]
read_spef [setting HANDOFF_SPEF]
read_sdc [setting HANDOFF_SDC]

set lines {}
lappend lines "netlist [setting HANDOFF_NETLIST]" "spef [setting HANDOFF_SPEF]" "sdc [setting HANDOFF_SDC]"

# ANNOTATION
# A driver without parasitics counts only where its net has a load: the full adders' unused carry outputs
# have no wire at all.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
set found(unannotated) -1
set found(partial) -1
set listed(unannotated) {}
set listed(partial) {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set kind unannotated
        set found($kind) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set kind partial
        set found($kind) $count
    } elseif {[string trim $line] ne ""} {
        if {$kind eq ""} { error "timing_check.tcl: unread annotation line: $line" }
        lappend listed($kind) [string trim $line]
    }
}
foreach kind {unannotated partial} {
    if {$found($kind) != [llength $listed($kind)]} {
        error "timing_check.tcl: the annotation report does not list its $kind drivers"
    }
    set loaded {}
    foreach name $listed($kind) {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        if {$driver eq ""} { error "timing_check.tcl: the annotation report names $name, which is no pin or port" }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend loaded $name }
    }
    lappend lines "${kind}_loaded [llength $loaded] of [llength $listed($kind)] [lrange $loaded 0 4]"
}

# SLACK
set paths 0
foreach {side delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} { error "timing_check.tcl: no $side path" }
    set worst [lindex $worst 0]
    set slack [get_property $worst slack]
    if {![string is double -strict $slack]} { error "timing_check.tcl: unread $side slack '$slack'" }
    lappend lines [format "%s_wns_ps %.3f %s %s" $side $slack [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}
lappend lines "done"

# REPORT
# Written whole at the end, so that a session that stops leaves no report behind.
set out [setting HANDOFF_REPORT]
file mkdir [file dirname $out]
set file [open $out.tmp w]
puts $file [join $lines "\n"]
close $file
file rename -force $out.tmp $out
puts [join $lines "\n"]
