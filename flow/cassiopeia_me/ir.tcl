source flow/common/setup.tcl
open_stage

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, and the drop analysis stops on such a layer. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# MACRO POWER
# Neither the tile's view nor the SRAM's carries power, so each takes the figure of the settings. The
# analysis puts a macro's whole current on one node of its supply, which overstates the drop next to the
# tiles: the top's share ends at the tile's landing points.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        me_tile { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir(tile_mw) * 1e-3}] }
        fakeram7_256x256 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir(sram_mw) * 1e-3}] }
    }
}
set_power_activity -input -activity $ir(input_activity)

# BUMPS
# A bump feeds the M9 straps under its footprint.
source flow/cassiopeia_me/bumps.tcl
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
foreach net_name {VDD VSS} volts [list $ir(supply_v) 0] {
    set out [open $report_dir/bumps_$net_name.csv w]
    foreach centre [bump_centres $net_name $die_width $die_height] {
        puts $out [format "%.3f, %.3f, %.1f, %.3f" {*}$centre $ir(bump_size) $volts]
    }
    close $out
}

# DROP
set report [open $report_dir/ir.rpt w]
puts $report "static drop at the slow corner, input activity $ir(input_activity), tile $ir(tile_mw) mW, SRAM $ir(sram_mw) mW, bumps $ir(bump_size) um on $ir(bump_pitch) um"
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $report_dir/bumps_$net_name.csv -voltage_file $report_dir/ir_$net_name.csv
    set worst_macro 0.0
    set worst_cell 0.0
    set worst_name ""
    set in [open $report_dir/ir_$net_name.csv]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $ir(supply_v) - $volts : $volts}]
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set worst_macro [expr {max($worst_macro, $drop)}]
        } elseif {$drop > $worst_cell} {
            set worst_cell $drop
            set worst_name "$name at ($x, $y)"
        }
    }
    close $in
    puts $report [format "%s worst at a cell %.2f %% (%s), at a macro's lumped node %.2f %%" $net_name \
        [expr {100 * $worst_cell / $ir(supply_v)}] $worst_name [expr {100 * $worst_macro / $ir(supply_v)}]]
}
close $report
puts [read [open $report_dir/ir.rpt]]
