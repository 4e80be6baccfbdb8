# RESET GATE OF THE REQUEST
# The APB reset input also reaches the request synchronizer, through the gate that holds the request low
# while the input is low. Like the reset's own path to its synchronizer it is bounded to one pixel period
# on chip and has no hold requirement.
set_max_delay $reset_max -ignore_clock_latency -from [get_ports apb_rst_n] -to $request_sync
set_false_path -hold -from [get_ports apb_rst_n] -to $request_sync
