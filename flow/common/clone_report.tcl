source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage slow
read_spef [file rootname $stage_in].spef
set block [ord::get_db_block]

# LOADS
# Input pins on a flop's output net, and the logic inputs behind any buffers and inverters that
# repair put there. Scan inputs are left out of both.
proc direct_loads {net} {
    llength [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
    }]
}

proc logic_loads {net} {
    set loads 0
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        incr loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                incr loads
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    stage_error "[$inst getName] drives no net"
}

# COPIES
# Each group is a register name and its bits a copy. The flops are found with or without the _copy
# suffix, so a variant that holds the group in one register reads the same. Database names keep
# the escapes of the bit index.
if {![info exists clones(groups)]} {
    stage_error "the level lists no copied registers in clones(groups)"
}
set out [open $report_dir/clones.rpt w]
puts $out [format "%-30s %4s %4s %13s %13s %6s %9s  %s" register copy bits "direct loads" "logic loads" total "slack ps" "worst endpoint"]
foreach {name bits} $clones(groups) {
    set pattern "^[string map {. \\.} $name](?:_copy)?\\\\?\\\[(\[0-9\]+)\\\\?\\\]"
    set copies {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName] -> index]} {
            dict lappend copies [expr {$index / $bits}] $inst
        }
    }
    if {![dict size $copies]} {
        stage_error "no flop of $name"
    }
    foreach copy [lsort -integer [dict keys $copies]] {
        set flops [dict get $copies $copy]
        set direct [lmap inst $flops {direct_loads [output_net $inst]}]
        set logic [lmap inst $flops {logic_loads [output_net $inst]}]
        set clocks [get_pins [lmap inst $flops {expr {"[$inst getName]/CLK"}}]]
        set path [lindex [find_timing_paths -from $clocks -path_delay max -group_path_count 1] 0]
        puts $out [format "%-30s %4d %4d %6d to %-3d %6d to %-3d %6d %9.1f  %s" $name $copy [llength $flops] \
            [tcl::mathfunc::min {*}$direct] [tcl::mathfunc::max {*}$direct] \
            [tcl::mathfunc::min {*}$logic] [tcl::mathfunc::max {*}$logic] [expr [join $logic +]] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $out
