source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage {slow fast}
keep_scan_enable_tree

# LAYER CAPACITY
# The lower layers lose more of their tracks to pin access and the rails.
foreach {layer adjustment} $groute(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# Without -allow_congestion the router stops on any overflow that it can't clear.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
set ::wires global_routing

# REPAIR ON ROUTED WIRES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $groute(setup_margin)
# A level can tighten the hold of some paths for this repair alone, in groute(hold_hooks). The constraints
# are read again behind it.
if {[info exists groute(hold_hooks)]} {
    foreach hook $groute(hold_hooks) {
        source $hook
    }
}
# A level can keep the hold repair off paths with less setup slack than groute(hold_setup_floor).
repair_timing -hold -hold_margin $groute(hold_margin) {*}[setup_floor groute]
if {[info exists groute(hold_hooks)]} {
    read_constraints
}
run_hooks groute
detailed_placement -max_displacement $groute(max_displacement)
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

# ANTENNAS
# The kit states no antenna rules and has no diode cell, so nothing here repairs. The check stays as a
# guard for a kit that has rules.
set violations [check_antennas -report_file $report_dir/antenna_groute.rpt]
if {$violations} {
    stage_error "$violations antenna violations after global route"
}

close_stage
