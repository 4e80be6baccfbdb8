set level(signal_layers) M2-M7
set level(clock_layers) M4-M7
set floorplan(hooks) {tests/cases/floorplan/top_floorplan.tcl}
set power(grid) tests/cases/floorplan/top_grid.tcl
