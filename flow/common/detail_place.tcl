source flow/common/setup.tcl
open_stage

# PORT BUFFERS
# buffer_ports leaves out ports under case analysis, so the scan enable gets its buffer here.
buffer_ports -inputs -outputs -buffer_cell $kit(port_buffer)
foreach port [get_ports $level(scan_enable)] {
    set name [get_full_name $port]
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell $kit(port_buffer) \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -case_ports
run_hooks detail

# LEGALIZATION
detailed_placement -max_displacement $detail(max_displacement)
optimize_mirroring
check_placement -verbose

close_stage
