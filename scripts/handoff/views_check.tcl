proc setting {name {default ""}} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        if {$default ne ""} { return $default }
        error "views_check.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

proc fail {text} {
    error "views_check.tcl: $text"
}

# Fails with the first names that only one side has.
proc differ {what ours theirs} {
    set missing {}
    foreach name $ours {
        if {$name ni $theirs} { lappend missing $name }
    }
    set extra {}
    foreach name $theirs {
        if {$name ni $ours} { lappend extra $name }
    }
    if {[llength $missing] || [llength $extra]} {
        fail "$what: [llength $missing] ports missing ([lrange $missing 0 3]), [llength $extra] not in the netlist ([lrange $extra 0 3])"
    }
}

set cell [setting HANDOFF_CELL]
set lines {}

# EXPECTED PORTS
# Every bit of every port of the block's module in its own netlist.
set source [setting HANDOFF_PORTS]
if {![file isfile $source]} { fail "missing netlist $source" }
set file [open $source]
set text [read $file]
close $file
if {![regexp -indices "module\\s+[string map {\\ \\\\} $cell]\\s*\\(" $text start]} {
    fail "no module $cell in $source"
}
set ports {}
foreach line [split [string range $text [lindex $start 0] [string first endmodule $text [lindex $start 0]]] "\n"] {
    if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction high low names]} continue
    foreach name [split $names ,] {
        set name [string trim $name]
        if {$high eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend ports "$name\[$bit\]" }
        }
    }
}
if {![llength $ports]} { fail "module $cell in $source has no ports" }
lappend lines "ports [llength $ports] from $source"

# LEF
foreach lef [setting HANDOFF_LEFS] {
    if {![file isfile $lef]} { fail "missing LEF $lef" }
    read_lef $lef
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} { fail "no macro $cell in the LEFs" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {$width <= 0 || $height <= 0} { fail "macro $cell has no size" }
set pins {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    } elseif {![llength [$term getMPins]]} {
        fail "LEF pin [$term getName] of $cell has no shape"
    } else {
        lappend pins [$term getName]
    }
}
differ "LEF of $cell" $ports $pins
if {![llength $supplies]} { fail "LEF of $cell has no supply pin" }
lappend lines [format "lef %s %.3f x %.3f um, %d signal pins, supplies %s" $cell $width $height [llength $pins] [lsort $supplies]]

# LIBERTY
set libs [setting HANDOFF_LIBS -]
if {$libs ne "-"} {
    foreach lib $libs {
        if {![file isfile $lib]} { fail "missing Liberty $lib" }
        read_liberty $lib
    }
    set lib_cells [get_lib_cells -quiet */$cell]
    if {[llength $lib_cells] != 1} { fail "[llength $lib_cells] Liberty cells named $cell, not one" }
    differ "Liberty of $cell" $ports [lmap pin [get_lib_pins -of_objects $lib_cells] { get_name $pin }]
    lappend lines "liberty [get_full_name $lib_cells], [llength $ports] pins"
}

# LINK
# Without a netlist of its own, the block is placed once in a wrapper of no ports.
set netlist [setting HANDOFF_NETLIST -]
if {$netlist eq "-"} {
    set netlist [file join [file dirname [setting HANDOFF_REPORT]] ${cell}_wrapper.v]
    set file [open $netlist w]
    puts $file "module ${cell}_wrapper ();\n  $cell u_block ();\nendmodule"
    close $file
    set top ${cell}_wrapper
} else {
    set top [setting HANDOFF_TOP]
}
read_verilog $netlist
link_design $top
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} { lappend placed [$inst getName] }
}
set count [setting HANDOFF_COUNT]
if {[llength $placed] != $count} { fail "$top holds [llength $placed] instances of $cell, not $count" }
lappend lines "linked $top with [llength $placed] instances of $cell"

# TIMING
# Paths must end at the block's inputs and start behind its outputs, through the model's arcs.
set sdc [setting HANDOFF_SDC -]
if {$sdc ne "-"} {
    read_sdc $sdc
    set instance [lindex $placed 0]
    set inputs [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
    foreach {side delay} {setup max hold min} {
        set into [find_timing_paths -to $inputs -path_delay $delay -sort_by_slack]
        set out_of [find_timing_paths -through $outputs -path_delay $delay -sort_by_slack]
        if {![llength $into]} { fail "no $side path ends at an input of $instance" }
        if {![llength $out_of]} { fail "no $side path leaves an output of $instance" }
        lappend lines [format "%s into %s %.3f ps, out of it %.3f ps" $side $instance \
            [get_property [lindex $into 0] slack] [get_property [lindex $out_of 0] slack]]
    }
}
lappend lines "done"

# REPORT
set out [setting HANDOFF_REPORT]
file mkdir [file dirname $out]
set file [open $out.tmp w]
puts $file [join $lines "\n"]
close $file
file rename -force $out.tmp $out
puts [join $lines "\n"]
