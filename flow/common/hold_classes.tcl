source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL hold classes: $text"
}

# CELL KINDS
# Hold repair names each cell it inserts hold followed by a number, and the top's own delay cells behind its
# key ports are named hold_port followed by a number. A macro whose master is the level's
# SRAM counts as an SRAM, and every other macro as a tile.
set sram_master [expr {[info exists clock(sram_master)] ? $clock(sram_master) : ""}]
set kinds [dict create]
proc master_kind {master} {
    set name [$master getName]
    if {[dict exists $::kinds $name]} {
        return [dict get $::kinds $name]
    }
    if {[$master isBlock]} {
        set kind [expr {$name eq $::sram_master ? "sram" : "tile"}]
    } elseif {[$master findMTerm CLK] ne "NULL"} {
        set kind flop
    } else {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            set kind physical
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind repeater
        } else {
            set kind gate
        }
    }
    dict set ::kinds $name $kind
    return $kind
}

proc single_input {inst} {
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc single_output {inst} {
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}
}

# DRIVER BEHIND A NET
# Through buffers and inverters: {port NAME}, {KIND INSTANCE PIN}, or {} where the net has no driver.
proc source_of {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set kind [master_kind [$inst getMaster]]
        if {$kind ne "repeater"} {
            return [list $kind [$inst getName] [[$driver getMTerm] getName]]
        }
        set input [single_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# LOADS BEHIND A NET
# Through buffers and inverters: a list of {port NAME} and {KIND INSTANCE PIN}.
proc loads_of {net} {
    set loads {}
    set front [list $net]
    set seen [dict create]
    while {[llength $front]} {
        set front [lassign $front net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set kind [master_kind [$inst getMaster]]
            if {$kind eq "repeater"} {
                set output [single_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
                continue
            }
            lappend loads [list $kind [$inst getName] [[$pin getMTerm] getName]]
        }
    }
    return $loads
}

proc leaf_of {inst_name} {
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc port_group {name} {
    regsub {\[\d+\]$} $name {} base
    regsub {_[^_]*$} $base {_*} group
    expr {[string match scan_* $name] ? $base : $group}
}

# CLASSES
# The first rule that matches a hold cell's driver and loads takes it: SRAM, tile, input port, output
# port, scan hop, other. The detail column tells the paths of one class apart.
proc classify {driver loads} {
    set load_kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
    set load_pins [lsort -unique [lmap load $loads {lindex $load 2}]]
    lassign $driver driver_kind driver_name driver_pin
    if {$driver_kind eq "sram"} {
        return [list SRAM "from an SRAM output"]
    }
    if {"sram" in $load_kinds} {
        return [list SRAM "into an SRAM input"]
    }
    if {$driver_kind eq "tile"} {
        set what [expr {[string match scan_out* $driver_pin] ? "scan" : "data"}]
        return [list tile "out of a tile, $what"]
    }
    if {"tile" in $load_kinds} {
        set pins [lmap load $loads {expr {[lindex $load 0] eq "tile" ? [lindex $load 2] : [continue]}}]
        set what [expr {[llength [lsearch -all -inline -not $pins scan_in*]] ? "data" : "scan"}]
        set from [expr {$driver_kind eq "port" ? "from a port" : "from the top"}]
        return [list tile "into a tile, $what, $from"]
    }
    if {$driver_kind eq "port"} {
        set into [expr {$load_pins eq "SI" ? "scan input" : "data"}]
        return [list "input port" "[port_group $driver_name], $into"]
    }
    if {"port" in $load_kinds} {
        if {$driver_kind eq "flop" && $load_kinds eq "port"} {
            set ports [lsort -unique [lmap load $loads {port_group [lindex $load 1]}]]
            return [list "output port" "[join $ports {, }], from a register"]
        }
        return {}
    }
    if {$driver_kind eq "flop" && $load_kinds eq "flop" && $load_pins eq "SI"} {
        set leaves [lsort -unique [lmap load $loads {leaf_of [lindex $load 1]}]]
        set hop [expr {$leaves eq [list [leaf_of $driver_name]] ? "same clock leaf" : "between clock leaves"}]
        return [list "scan hop" $hop]
    }
    if {$driver_kind in {flop gate} && [llength $load_kinds] && [llength [lsearch -all -inline -not -regexp $load_kinds {^(flop|gate)$}]] == 0} {
        set into [expr {"SI" in $load_pins ? "scan and data" : ($load_kinds eq "flop" ? "register" : "logic")}]
        return [list other "from a [expr {$driver_kind eq {flop} ? {register} : {gate}}] into $into"]
    }
    return {}
}

# COUNT
set counts [dict create]
set details [dict create]
set hold_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^hold(_port_)?\d+$} [$inst getName]]} continue
    incr hold_cells
    set name [$inst getName]
    if {[master_kind [$inst getMaster]] ne "repeater"} {
        fail "$name ([[$inst getMaster] getName]) is no buffer or delay cell"
        continue
    }
    set input [single_input $inst]
    set output [single_output $inst]
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        fail "$name is not connected on one input and one output"
        continue
    }
    set driver [source_of [$input getNet]]
    set loads [loads_of [$output getNet]]
    if {![llength $driver]} {
        fail "$name has no driver behind its input"
        continue
    }
    if {![llength $loads]} {
        fail "$name drives no load"
        continue
    }
    set class [classify $driver $loads]
    if {![llength $class]} {
        fail "$name from [join $driver /] into [join [lmap load [lrange $loads 0 2] {join $load /}] {, }] fits no class"
        continue
    }
    lassign $class class_name class_detail
    dict incr counts $class_name
    dict incr details [list $class_name $class_detail]
}

# REPORT
set classes {{scan hop} tile {input port} {output port} SRAM other}
set out [open $report_dir/hold_classes.rpt w]
puts $out "hold cells of $stage_in by the path that they delay"
puts $out [format "%-12s %7s" class cells]
foreach group $classes {
    puts $out [format "%-12s %7d" $group [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]]
}
set classified [tcl::mathop::+ 0 {*}[dict values $counts]]
puts $out [format "%-12s %7d" total $classified]
puts $out ""
puts $out [format "%-12s %-44s %7s" class detail cells]
foreach group $classes {
    foreach key [lsort [dict keys $details]] {
        lassign $key key_class key_detail
        if {$key_class ne $group} continue
        puts $out [format "%-12s %-44s %7d" $group $key_detail [dict get $details $key]]
    }
}
puts $out ""
foreach text $failures {
    puts $out "FAIL $text"
}
if {$classified + [llength $failures] != $hold_cells} {
    fail "$classified classified and [llength $failures] failed of $hold_cells hold cells"
    puts $out "FAIL [lindex $failures end]"
}
if {$hold_cells == 0} {
    fail "no cell named hold<N> in $stage_in"
    puts $out "FAIL [lindex $failures end]"
}
puts $out [expr {[llength $failures] ? "hold classes: [llength $failures] of $hold_cells hold cells fit no class" : "hold classes: $hold_cells hold cells, every one classified"}]
close $out
puts [exec cat $report_dir/hold_classes.rpt]
if {[llength $failures]} {
    exit 1
}
