# Delay of one clock tree arc of a Liberty pin, rising, at the given input slew, interpolated along the
# table's first index. The view is one cell, so the first arc of the kind is the clock pin's.
proc liberty_tree_delay {file type slew} {
    set in [open $file]
    set text [read $in]
    close $in
    set arc_pattern {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]*)"}
    if {![regexp [string map [list TYPE $type] $arc_pattern] $text -> template values]} {
        stage_error "$file has no $type arc"
    }
    set template_pattern {lu_table_template\(TEMPLATE\).*?index_1\("([^"]*)"}
    if {![regexp [string map [list TEMPLATE $template] $template_pattern] $text -> index]} {
        stage_error "$file has no template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set out [open $report_dir/${stage}_clock_balance.rpt w]

# TOP REGISTERS
set registers [get_pins -hierarchical -quiet */CLK -filter "is_register_clock"]
set late [lmap pin $registers {get_property $pin arrival_max_rise}]
set early [lmap pin $registers {get_property $pin arrival_min_rise}]
set register_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
puts $out [format "top registers: %d, late arrival %.1f to %.1f ps (mean %.1f), early arrival %.1f to %.1f ps" \
    [llength $registers] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $register_mean \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

# TILES
# A tile's registers are clocked at its pin's arrival plus its own tree, which its slow Liberty view gives as
# the min and max clock tree paths.
set slow_view [lindex [lsearch -all -inline $level(libs) *me_tile*] 0]
puts $out [format "%-24s %9s %9s %9s %9s %9s" tile "pin late" "slew" "tree min" "tree max" "regs - top"]
foreach cell [get_cells -hierarchical -filter "ref_name == me_tile"] {
    set pin [get_pins [get_full_name $cell]/pix_clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set tree_min [liberty_tree_delay $slow_view min_clock_tree_path $slew]
    set tree_max [liberty_tree_delay $slow_view max_clock_tree_path $slew]
    set offset [expr {$arrival + ($tree_min + $tree_max) / 2 - $register_mean}]
    puts $out [format "%-24s %9.1f %9.1f %9.1f %9.1f %9.1f" [get_full_name $cell] $arrival $slew $tree_min $tree_max $offset]
}

# HOLD BUFFERS
set hold_buffers 0
set at_srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_buffers
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] eq $clock(sram_master)} {
                incr at_srams
                break
            }
        }
    }
}
puts $out "hold buffers: $hold_buffers, of which $at_srams drive an SRAM pin"
close $out

report_sram_clocks $report_dir/${stage}_sram_clock.rpt
puts [exec cat $report_dir/${stage}_clock_balance.rpt]
puts [exec tail -1 $report_dir/${stage}_sram_clock.rpt]
