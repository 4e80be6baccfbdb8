# PORT HOLD MARGIN
# For the hold repair alone, every input port's minimum delay drops by groute(port_hold_margin), so that
# the paths from the ports get that much more margin than the register hops. Scan chain 32 holds the APB
# registers.
set port_hold_delay [expr {-$groute(port_hold_margin)}]
set pix_names [list vin_* pass_in* pix_rst_n scan_en]
for {set chain 0} {$chain < 32} {incr chain} {
    lappend pix_names "scan_in\[$chain\]"
}
set pix_ports [get_ports $pix_names]
set apb_ports [get_ports [list apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* "scan_in\[32\]"]]
set_input_delay {*}[at_mean_arrival pix_clk] -min $port_hold_delay $pix_ports
set_input_delay {*}[at_mean_arrival apb_clk] -min $port_hold_delay $apb_ports
puts "port hold margin: [llength $pix_ports] pixel and [llength $apb_ports] APB inputs at $port_hold_delay ps"
