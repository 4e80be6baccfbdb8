source flow/common/setup.tcl
source eco/open_def.tcl
source tools/eco/net_layers.tcl
set ::clock_tree_built 1
open_def_stage {slow fast}
set block [ord::get_db_block]

# LAYERS
# The nets that this pass routes keep to M2 to M5: the touched signal nets first, then the clock nets
# that gain a stub.
set in [open $::env(ECO_ROUTE_NETS)]
set names [split [string trim [read $in]] \n]
close $in
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stage_error "no touched net $name"
    }
    lappend nets $net
}
hold_nets_to_layers [get_nets [lmap net $nets {$net getName}]] M2-M5
# In the clock pass every other net is special wiring, so the session's own layer range binds the stubs
# alone.
if {[info exists ::env(ECO_ROUTE_RANGE)]} {
    set_routing_layers -signal $::env(ECO_ROUTE_RANGE) -clock $::env(ECO_ROUTE_RANGE)
}
puts "[llength $nets] nets routed on M2 to M5"

# ROUTE
# Sound wires of the base are kept; the touched nets are routed where their wires were taken out.
global_route -verbose
detailed_route -output_drc $report_dir/$stage.drc.rpt -droute_end_iter $route(iterations) -or_seed $route(seed) \
    -verbose 1
set markers [count_route_markers $report_dir/$stage.drc.rpt]
set faults [check_wiring]
puts "after $stage: $markers router markers, $faults wiring faults"
write_def $::env(ECO_ROUTED)
if {$markers || $faults} {
    stage_error "$markers router markers and $faults wiring faults are left"
}
