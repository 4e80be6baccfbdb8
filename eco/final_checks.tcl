source flow/common/setup.tcl
source eco/open_def.tcl
set ::clock_tree_built 1
open_def_stage {slow fast}
run_hooks final

# CHECKS
# The final stage's checks on the changed layout. Fill is release 1.2's: no cell was added or moved.
check_placement -verbose
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set markers [count_route_markers $report_dir/final_drc.rpt]
set antennas [check_antennas -report_file $report_dir/antenna_final.rpt]
set faults [check_wiring]
set gaps [count_row_gaps]
puts "changed layout: $markers router markers, $antennas antenna violations, $faults wiring faults, $gaps unfilled sites"

set ::wires extracted
close_stage
if {$markers || $antennas || $faults || $gaps} {
    stage_error "$markers router markers, $antennas antenna violations, $faults wiring faults and $gaps unfilled sites"
}
