# SRAMS AND THEIR WRITE REGISTERS
proc sram_instances {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::clock(sram_master)} {
            lappend srams $inst
        }
    }
    return $srams
}

# Clock pins of the registers that drive an SRAM's address, control and write data.
proc sram_write_clock_pins {inst} {
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $name/$::clock(sram_clock_pin)]]
    set clock_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        if {[get_property $start is_register_clock]} {
            lappend clock_pins $start
        }
    }
    return $clock_pins
}

proc mean_arrival {pins property} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $property]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

proc earliest_arrival {pins property} {
    tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin $property}]
}

# The fast corner's early arrival that an SRAM's lead counts from: its earliest write register, or their mean.
proc writer_reference {pins} {
    if {$::clock(sram_lead_from) eq "earliest"} {
        return [earliest_arrival $pins arrival_min_rise]
    }
    return [mean_arrival $pins arrival_min_rise]
}

# Clock arrival at an SRAM, read at the output of the cell that drives its clock pin, a few microns away,
# because the timer's arrival property at a macro's clock pin also counts data arrivals.
proc sram_clock_arrival {inst property} {
    set net [[$inst findITerm $::clock(sram_clock_pin)] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property]
        }
    }
    stage_error "the clock net of [$inst getName] has no driver"
}

# LEAD OF EACH SRAM CLOCK
# Late arrivals are those of the slow corner and early ones those of the fast corner. The lead is the arrival
# at the write registers (their mean, and at the fast corner also the earliest) less the arrival at the SRAM.
proc report_sram_clocks {file} {
    set out [open $file w]
    puts $out [format "%-44s %9s %9s %9s %9s %9s %9s %9s %9s  %s" SRAM "writers" "reg late" "sram late" "lead late" \
        "reg early" "lead early" "earliest" "lead min" "clock net"]
    set leads {}
    foreach inst [sram_instances] {
        set name [$inst getName]
        set writers [sram_write_clock_pins $inst]
        set clock_pin [get_pins $name/$::clock(sram_clock_pin)]
        set register_late [mean_arrival $writers arrival_max_rise]
        set register_early [mean_arrival $writers arrival_min_rise]
        set sram_late [sram_clock_arrival $inst arrival_max_rise]
        set sram_early [sram_clock_arrival $inst arrival_min_rise]
        set lead_late [expr {$register_late - $sram_late}]
        set lead_early [expr {$register_early - $sram_early}]
        set register_first [earliest_arrival $writers arrival_min_rise]
        set lead_first [expr {$register_first - $sram_early}]
        lappend leads [expr {$::clock(sram_lead_from) eq "earliest" ? $lead_first : $lead_early}]
        puts $out [format "%-44s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $name [llength $writers] $register_late \
            $sram_late $lead_late $register_early $lead_early $register_first $lead_first \
            [get_full_name [get_nets -of_objects $clock_pin]]]
    }
    puts $out [format "lead at the fast corner from the %s write register: %.1f to %.1f ps, aim %.1f ps" \
        [expr {$::clock(sram_lead_from) eq "earliest" ? "earliest" : "mean"}] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $::clock(sram_lead)]
    close $out
}

# FREE-RUNNING TREE
# Nets of the pix_clk tree ahead of any clock gate, found from the port through buffers and inverters, as
# {net driver_pin x y} of the driver of each net that carries the clock upright.
proc free_running_tree_nets {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm [get_full_name [get_ports pix_clk]]] getNet]
    set tree_nets {}
    set front [list $clock_net 0]
    while {[llength $front]} {
        set front [lassign $front net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq ""} continue
            set buffer [get_property $cell is_buffer]
            if {!$buffer && ![get_property $cell is_inverter]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                set child [$output getNet]
                set child_inverted [expr {$buffer ? $inverted : !$inverted}]
                if {!$child_inverted} {
                    lappend tree_nets [list $child [get_pins [$inst getName]/[[$output getMTerm] getName]] \
                        {*}[$inst getLocation]]
                }
                lappend front $child $child_inverted
            }
        }
    }
    if {![llength $tree_nets]} {
        stage_error "the pix_clk tree has no buffers"
    }
    return $tree_nets
}

# Register clock pins behind a net, through buffers, inverters and clock gates.
proc registers_behind {net} {
    set pins {}
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
            if {[$master findMTerm GCLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend front {*}[lmap pin $outputs {$pin getNet}]
                }
            } elseif {[$master findMTerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins [get_pins [$inst getName]/CLK]
                }
            } elseif {[llength $outputs] == 1 && [llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] == 1} {
                lappend front [[lindex $outputs 0] getNet]
            }
        }
    }
    return $pins
}
