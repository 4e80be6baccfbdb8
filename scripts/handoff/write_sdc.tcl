proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "write_sdc.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

# DESIGN
foreach lib [setting HANDOFF_LIBS] {
    read_liberty $lib
}
read_verilog [setting HANDOFF_NETLIST]
link_design [setting HANDOFF_TOP]
read_spef [setting HANDOFF_SPEF]

# CONSTRAINTS
# The project's SDC sets its port budgets against the mean clock arrival of the routed tree, through
# procedures that the sign-off command supplies. The written SDC holds the result as plain commands, so the
# chip team can read it without them.
set ::clock_tree_built 1
read_sdc [setting HANDOFF_SDC_IN]
set out [setting HANDOFF_SDC_OUT]
file mkdir [file dirname $out]
write_sdc -digits 4 $out.tmp
file rename -force $out.tmp $out
puts "sdc: [setting HANDOFF_SDC_IN] on [setting HANDOFF_NETLIST] to $out"
