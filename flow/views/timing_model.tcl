proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "timing_model.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

set corner [setting VIEWS_CORNER]
set cell [setting VIEWS_CELL]

# LIBRARIES
# One corner a session: with several corners loaded the written model takes the slow clock-to-output at
# every corner, which would hide hold at the top.
foreach lef [setting VIEWS_LEFS] {
    read_lef $lef
}
foreach lib [setting VIEWS_LIBS] {
    read_liberty $lib
}

# DATABASE
set source [setting VIEWS_DB]
if {[file extension $source] eq ".def"} {
    read_def $source
} else {
    read_db $source
}

# CONSTRAINTS
# The views SDC has no driving cell on the inputs, because the top's own cells drive the tile's pins and a
# driver here would be counted into every arc of the model.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built [setting VIEWS_CLOCK_TREE]
read_sdc [setting VIEWS_SDC]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
source [setting VIEWS_RC]
if {[info exists ::env(VIEWS_SPEF)] && [file exists $::env(VIEWS_SPEF)]} {
    read_spef $::env(VIEWS_SPEF)
    set parasitics "SPEF $::env(VIEWS_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file [setting VIEWS_RCX_RULES]
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# MODEL
set out [setting VIEWS_LIB_OUT]
file mkdir [file dirname $out]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $out
puts "timing model: $cell at $corner, parasitics $parasitics, clock tree [expr {$::clock_tree_built ? {propagated} : {ideal}}], to $out"
