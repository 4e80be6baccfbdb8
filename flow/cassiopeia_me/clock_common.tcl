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
# Late arrivals are those of the slow corner and early ones those of the fast corner. The lead is the mean
# arrival at the write registers less the arrival at the SRAM.
proc report_sram_clocks {file} {
    set out [open $file w]
    puts $out [format "%-44s %9s %9s %9s %9s %9s %9s  %s" SRAM "writers" "reg late" "sram late" "lead late" \
        "reg early" "lead early" "clock net"]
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
        lappend leads $lead_early
        puts $out [format "%-44s %9d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $name [llength $writers] $register_late \
            $sram_late $lead_late $register_early $lead_early [get_full_name [get_nets -of_objects $clock_pin]]]
    }
    puts $out [format "lead at the fast corner: %.1f to %.1f ps, aim %.1f ps" \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $::clock(sram_lead)]
    close $out
}
