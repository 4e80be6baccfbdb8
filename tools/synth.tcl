proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

proc optional {name} {
    expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}
}

set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir

# LIBRARIES
set_thread_count [setting SYNTH_THREADS]
# Macro views come last, since the first library sets the units.
foreach lib [concat [setting SYNTH_LIBS] [optional SYNTH_MACRO_LIBS]] {
    read_liberty $lib
}
foreach pattern [setting SYNTH_DONT_USE] {
    set_dont_use $pattern
}
set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW] -per_port

# DESIGN
# Registers keep their RTL names, so that the RTL equivalence check and the stage table can pair flops by
# name. Register polarity is a setting of each level: with SYNTH_SAME_POLARITY = 1 every register stores
# its RTL value, and a level that wants a complemented register names it in its RTL.
set_register_policy keep
set_keep_registers
switch -- [setting SYNTH_SAME_POLARITY] {
    1 { set_design_rules -same_polarity }
    0 {}
    default { error "synth.tcl: SYNTH_SAME_POLARITY must be 0 or 1" }
}
foreach module [optional SYNTH_BLACKBOXES] {
    read_rtl -blackbox $module
}
read_rtl -top [setting SYNTH_TOP] {*}[setting SYNTH_FILES]
link_design [setting SYNTH_TOP]

# CONSTRAINTS
foreach sdc [setting SYNTH_SDC] {
    read_sdc -read_dir /opt/signoff $sdc
}

# BUILD
# SYNTH_TRIES builds so many times from other seeds and keeps the best by synthesis's own estimate.
# SYNTH_GOAL (balanced by default) names what counts most beside the constraints.
set tries [optional SYNTH_TRIES]
set goal [optional SYNTH_GOAL]
synthesize -effort [setting SYNTH_EFFORT] {*}[expr {$goal eq "" ? {} : [list -goal $goal]}] \
    {*}[expr {$tries eq "" ? {} : [list -tries $tries]}] -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/netlist.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
