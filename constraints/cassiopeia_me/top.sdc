# CLOCKS
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks pix_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks {pix_clk apb_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own delays carry twice the derate of the other cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# MODE
# The scan enable selects the mode: low for function, high for shift. It also opens every clock gate in shift.
set_case_analysis $scan_enable [get_ports scan_en]

# LOADS AND DRIVERS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set apb_outside [at_mean_arrival apb_clk]

# North edge
set_input_delay {*}$pix_outside -max $video_in_max [get_ports vin_*]
set_input_delay {*}$pix_outside -min 0 [get_ports vin_*]
set_input_delay {*}$pix_outside -max $pass_in_max [get_ports pass_in*]
set_input_delay {*}$pix_outside -min 0 [get_ports pass_in*]

# South edge
set_output_delay {*}$pix_outside -max $video_out_max [get_ports vout_*]
set_output_delay {*}$pix_outside -min 0 [get_ports vout_*]
set_output_delay {*}$pix_outside -max $pass_out_max [get_ports pass_out*]
set_output_delay {*}$pix_outside -min 0 [get_ports pass_out*]

# West edge, pixel side
# Scan chains 0 to 31 hold pixel registers and chain 32 the APB registers, so each chain's ports are timed
# against its own clock.
set apb_chain 32
set pix_scan_inputs {}
set pix_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend pix_scan_inputs "scan_in\[$chain\]"
    lappend pix_scan_outputs "scan_out\[$chain\]"
}
set pix_west_inputs [get_ports [concat pix_rst_n scan_en $pix_scan_inputs]]
set_input_delay {*}$pix_outside -max $west_max $pix_west_inputs
set_input_delay {*}$pix_outside -min 0 $pix_west_inputs
set_output_delay {*}$pix_outside -max $west_max [get_ports $pix_scan_outputs]
set_output_delay {*}$pix_outside -min 0 [get_ports $pix_scan_outputs]

# West edge, APB side
set apb_inputs [get_ports [list apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* "scan_in\[$apb_chain\]"]]
set apb_outputs [get_ports [list apb_prdata* apb_pready apb_pslverr "scan_out\[$apb_chain\]"]]
set_input_delay {*}$apb_outside -max $west_max $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $west_max $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS IN FUNCTION
# In functional mode the scan ports carry no data: scan_in reaches only scan inputs that the low scan enable
# deselects, which equivalence checking with scan_en held at 0 proves, and scan_out is read only in shift.
# Their 4 ns outside budget exceeds the pixel period, so their on-chip part is bounded to one period instead.
if {!$scan_enable} {
    set_max_delay [expr {$west_max + $pix_period}] -from [get_ports scan_in*]
    set_max_delay [expr {$west_max + $pix_period}] -to [get_ports scan_out*]
}

# CROSSINGS
# pix_clk and apb_clk are asynchronous, and only the handshake, status and reset synchronizers cross. Each
# crossing is bounded to one pixel period, so that every bit settles within one cycle of the receiving
# side, and has no hold requirement.
set crossing_max 842

# Request of the handshake, into its pixel-side synchronizer.
set request [get_cells *u_config_apb?request*]
set request_sync [get_cells *u_req_sync?meta*]
set_max_delay $crossing_max -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Holding word into the configuration registers. The pixel side loads it two to three of its cycles after
# the request reaches its synchronizer, and the word is stable until the acknowledge returns.
set holding [get_cells *u_config_apb?holding_*]
set configuration [get_cells *u_config_pixel?cfg_*]
set_max_delay $crossing_max -ignore_clock_latency -from $holding -to $configuration
set_false_path -hold -from $holding -to $configuration

# Acknowledge of the handshake, into its APB-side synchronizer.
set ack [get_cells *u_config_pixel?ack*]
set ack_sync [get_cells *u_ack_sync?meta*]
set_max_delay $crossing_max -ignore_clock_latency -from $ack -to $ack_sync
set_false_path -hold -from $ack -to $ack_sync

# Not-loaded flag, into the APB-side synchronizer that feeds the status word.
set not_loaded [get_cells *u_config_pixel?not_loaded*]
set not_loaded_sync [get_cells *u_not_loaded_sync?meta*]
set_max_delay $crossing_max -ignore_clock_latency -from $not_loaded -to $not_loaded_sync
set_false_path -hold -from $not_loaded -to $not_loaded_sync

# RESETS
# Each reset input is asynchronous and enters a two-flop synchronizer of its own clock. Its on-chip part is
# bounded to one pixel period beyond the outside budget, and it has no hold requirement.
set reset_max [expr {$west_max + $crossing_max}]
set pix_reset_sync [get_cells *u_pix_reset_sync?meta*]
set_max_delay $reset_max -ignore_clock_latency -from [get_ports pix_rst_n] -to $pix_reset_sync
set_false_path -hold -from [get_ports pix_rst_n] -to $pix_reset_sync
set apb_reset_sync [get_cells *u_apb_reset_sync?meta*]
set_max_delay $reset_max -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_sync
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_sync
