source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage {slow fast}

# FILL
# Every gap in every row gets fill, so that wells and rails run unbroken between the taps, which stay.
filler_placement -prefix FILL_ $kit(fill_cells)
global_connect
check_placement -verbose
run_hooks final

# CHECKS
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set markers [count_route_markers $report_dir/final_drc.rpt]
set antennas [check_antennas -report_file $report_dir/antenna_final.rpt]
set faults [check_wiring]
set gaps [count_row_gaps]
puts "final layout: $markers router markers, $antennas antenna violations, $faults wiring faults, $gaps unfilled sites"

# The database, DEF and netlist are written before extraction, which drops the router's patches.
set ::wires extracted
close_stage
if {$markers || $antennas || $faults || $gaps} {
    stage_error "$markers router markers, $antennas antenna violations, $faults wiring faults and $gaps unfilled sites"
}
