# NORTH PORT DELAY
# The minimum input delay of 0 counts from the mean clock arrival, so every north input needs about 50 ps of
# hold delay at the fast corner. The port buffers of the north inputs are delay cells, which the ports' 400 ps
# of setup to spare allow, and each key input, which feeds n0_key and n0_older, also gets one more delay cell
# behind its port buffer, ahead of the fanout. The hold repair then only tops up what is left at each sink.
# The added cells take the hold repair's name, so that the hold counts include them.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $port_delay(buffer)]
if {$delay_master eq "NULL"} {
    stage_error "no cell $port_delay(buffer)"
}

# Port buffer of an input port: the one cell that the port's net drives.
proc port_buffer {port} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} {
        stage_error "[get_full_name $port] drives [llength $loads] pins, not one port buffer"
    }
    set cell [get_cells -of_objects $loads]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        stage_error "[get_full_name $port] drives [get_full_name $cell], which is no buffer"
    }
    return $cell
}

set swapped 0
set held {}
foreach port [get_ports $port_delay(buffered)] {
    set inst [$block findInst [get_full_name [port_buffer $port]]]
    $inst swapMaster $delay_master
    lappend held $inst port_buffer
    incr swapped
}

set count 0
foreach port [get_ports $port_delay(ports)] {
    set buffered [get_nets -of_objects [get_pins -of_objects [port_buffer $port] -filter "direction == output"]]
    foreach cell $port_delay(cells) {
        insert_buffer -net $buffered -buffer_cell $cell -buffer_name hold_port_$count -net_name hold_port_$count
        incr count
    }
}
# The tool appends a number to each name that it is given.
foreach inst [$block getInsts] {
    if {[string match hold_port_* [$inst getName]]} {
        lappend held $inst key_delay
    }
}
puts "port delay: $swapped port buffers made $port_delay(buffer), $count delay cells behind [llength [get_ports $port_delay(ports)]] key ports"

# HELD AGAINST REPAIRS
# The next stage's repairs sized 468 of the 1,088 key delay cells down to fast buffers, for the slew of
# their long nets to the rows (R17), and took their hold delay with them. The delay cells are now held, and
# the repair here buffers each long net behind its delay cell instead, so that the delay cell drives a
# short net into a buffer that drives the wire.
source flow/cassiopeia_me/planned_cells.tcl
write_planned_cells $report_dir/planned_delay_cells.tsv $held
estimate_parasitics -placement
repair_design
check_planned_drive [dict keys $held] $report_dir/planned_delay_drive.rpt
