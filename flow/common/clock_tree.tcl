source flow/common/setup.tcl
open_stage {slow fast}
keep_scan_enable_tree

# CLOCK WIRES
# The kit's estimate for clock wires is about 51 ohm/um, well above the layers that the tree is routed on,
# so the tree is built and repaired with those layers' values (one layer, or a horizontal and a vertical).
if {[llength $clock(wire_layer)] > 1} {
    set_wire_rc -clock -layers $clock(wire_layer)
} else {
    set_wire_rc -clock -layer $clock(wire_layer)
}

# TREE
# Branches behind the clock gates are balanced against the free ones. A level can name hooks that run
# just before the tree is built (clock(pre_tree_hooks)) and just after it, ahead of the repairs
# (clock(tree_hooks)).
foreach hook [expr {[info exists clock(pre_tree_hooks)] ? $clock(pre_tree_hooks) : {}}] {
    source $hook
}
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) \
    -max_skew $clock(max_skew) -sink_clustering_size $clock(cluster_size)
set_propagated_clock [all_clocks]
report_cts -out_file $report_dir/clock_tree.rpt
foreach hook [expr {[info exists clock(tree_hooks)] ? $clock(tree_hooks) : {}}] {
    source $hook
}

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $clock(setup_margin)
repair_timing -hold -hold_margin $clock(hold_margin) {*}[setup_floor clock]
run_hooks clock

# LEGALIZATION
detailed_placement -max_displacement $clock(max_displacement)
optimize_mirroring
check_placement -verbose

# SCAN ENABLE TREE
set tree [scan_enable_tree]
set nets [lsort -integer -decreasing -index 0 [dict get $tree nets]]
set pins [llength [get_pins -hierarchical -quiet */SE]]
set out [open $report_dir/scan_enable.rpt w]
puts $out "scan enable $level(scan_enable): [dict get $tree loads] loads, $pins SE pins, [llength [dict get $tree buffers]] buffers"
puts $out "levels [tcl::mathfunc::max {*}[lmap net $nets {lindex $net 1}]], largest fanout [lindex $nets 0 0] on [lindex $nets 0 2]"
puts $out [format "%8s %6s  %s" fanout level net]
foreach net $nets {
    puts $out [format "%8d %6d  %s" {*}$net]
}
close $out
if {[lindex $nets 0 0] > $clock(scan_enable_fanout)} {
    stage_error "scan enable net [lindex $nets 0 2] drives [lindex $nets 0 0] pins, over $clock(scan_enable_fanout)"
}
if {[dict get $tree loads] < $pins} {
    stage_error "scan enable reaches [dict get $tree loads] of $pins SE pins"
}

close_stage
