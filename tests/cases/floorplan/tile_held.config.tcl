set level(signal_layers) M2-M5
set level(clock_layers) M4-M5
set level(strap_layer) M5
set floorplan(utilization) 0.58
set floorplan(reserve) 0.15
set floorplan(aspect) 2.0
set power(grid) tests/cases/floorplan/tile_grid.tcl
set floorplan(core_size) {2.160 6.480}
