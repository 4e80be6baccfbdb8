source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage {slow fast}

# ROUTE
lassign [split $level(signal_layers) -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route(iterations) -or_seed $route(seed) -verbose 1
run_hooks route

# CHECKS
set markers [count_route_markers $report_dir/route_drc.rpt]
set antennas [check_antennas -report_file $report_dir/antenna_route.rpt]
set faults [check_wiring]
puts "after detailed route: $markers router markers, $antennas antenna violations, $faults wiring faults"

set ::wires extracted
close_stage
if {$markers || $antennas || $faults} {
    stage_error "$markers router markers, $antennas antenna violations and $faults wiring faults are left"
}
