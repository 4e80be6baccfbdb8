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
# The register copying stage names each copy ORIGINAL_cloneN. Every original with copies is reported
# with each copy on a line of its own (copy 0 is the original).
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_clone([0-9]+)$} [$inst getName] -> original number]} {
        dict lappend groups $original [list $number $inst]
    }
}
set out [open $report_dir/clones.rpt w]
puts $out "[dict size $groups] registers with copies"
puts $out [format "%-48s %4s %12s %11s %9s  %s" register copy "direct loads" "logic loads" "slack ps" "worst endpoint"]
foreach original [lsort -dictionary [dict keys $groups]] {
    set inst [$block findInst $original]
    if {$inst eq "NULL"} {
        stage_error "copy of $original without its original"
    }
    foreach entry [concat [list [list 0 $inst]] [lsort -integer -index 0 [dict get $groups $original]]] {
        lassign $entry number flop
        set net [output_net $flop]
        set path [lindex [find_timing_paths -from [sta::find_pin "[$flop getName]/CLK"] -path_delay max -group_path_count 1] 0]
        puts $out [format "%-48s %4d %12d %11d %9.1f  %s" $original $number [direct_loads $net] [logic_loads $net] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $out
