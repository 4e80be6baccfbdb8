# A cell with one signal input and one output, which placement adds as a buffer.
proc buffer_like {inst} {
    set inputs 0
    set outputs 0
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { incr inputs }
        if {[$pin isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm CLK] eq "NULL"}
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate_clock [$driver findITerm CLK]
        if {$gate_clock ne "NULL"} {
            set net [$gate_clock getNet]
            continue
        }
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc is_first_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    expr {1 in [lmap pattern $::stitch(first_stages) {string match $pattern $name}]}
}

# Flops on each tile chain, from the tile's own stitching report: a dict of chain and length.
proc tile_chain_lengths {file} {
    if {![file exists $file]} {
        stage_error "no tile scan report $file"
    }
    set in [open $file]
    set lengths {}
    while {[gets $in line] >= 0} {
        if {[regexp {^chain (\d+): scan_in\[\d+\] -> (\d+) flops -> scan_out\[\d+\]} $line -> chain length]} {
            dict set lengths $chain $length
        }
    }
    close $in
    if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3}} {
        stage_error "$file does not give tile chains 0 to 3"
    }
    return $lengths
}

# Tile instances by index: tile t of row r is 2r for the even lane and 2r + 1 for the odd one.
proc tiles_by_index {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "me_tile"} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {g_row\[(\d+)\]\W+u_tile_(even|odd)$} $name -> row lane]} {
            stage_error "tile $name has no row and lane in its name"
        }
        dict set tiles [expr {2 * $row + ($lane eq "odd")}] $inst
    }
    if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
        stage_error "expected tiles 0 to 7, found [lsort -integer [dict keys $tiles]]"
    }
    return $tiles
}

proc is_inverter {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_inverter]}
}

# The scan terminals that a net reaches through buffers and inverters: SI pins of scan flops, tile scan
# inputs and scan output ports, each as {kind object inversions}.
proc scan_loads {net} {
    set found {}
    set front [list $net 0]
    while {[llength $front]} {
        set front [lassign $front net inversions]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set name [[$pin getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $name]} {
                    lappend found [list tile $pin $inversions]
                }
            } elseif {$name eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[buffer_like $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [$output getNet] [expr {$inversions + [is_inverter $inst]}]
                    }
                }
            }
        }
    }
    return $found
}
