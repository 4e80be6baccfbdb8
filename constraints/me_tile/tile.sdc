# CLOCK
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup 25 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The scan enable selects the mode: low for function, high for shift. It also opens every clock gate in shift.
set_case_analysis $scan_enable [get_ports scan_en]

# LOADS AND DRIVERS
set_load 10 [all_outputs]
if {$drive_inputs} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
# Keys, background and scan ports all come from registers of the top, so one budget covers each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
