# NORTH EDGE
# Each key's bits stay together, west to east by keyer, with the clock, the scan enable and the
# background in the middle. Scan input i sits at the middle of the i-th quarter, above its chain.
set keyers [llength [get_ports key_enable*]]
set key_pins {}
for {set key 0} {$key < $keyers} {incr key} {
    set pins {}
    foreach bus {key_y key_cb key_cr key_alpha} {
        for {set bit [expr {$key * 10}]} {$bit < ($key + 1) * 10} {incr bit} {
            lappend pins "$bus\[$bit\]"
        }
    }
    for {set bit [expr {$key * 4}]} {$bit < ($key + 1) * 4} {incr bit} {
        lappend pins "key_priority\[$bit\]"
    }
    lappend pins "key_enable\[$key\]"
    lappend key_pins $pins
}
set middle [concat pix_clk scan_en [bus_bits bg_y*] [bus_bits bg_cb*] [bus_bits bg_cr*]]
set half [expr {($keyers + 1) / 2}]
set north [concat {*}[lrange $key_pins 0 $half-1] $middle {*}[lrange $key_pins $half end]]

set scan_inputs [bus_bits scan_in*]
set chains [llength $scan_inputs]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set north [linsert $north [expr {round(($chain + 0.5) * [llength $north] / $chains)}] [lindex $scan_inputs $chain]]
}
place_edge_pins top $north

# SOUTH EDGE
set south [concat [bus_bits mix_y*] [bus_bits mix_cb*] [bus_bits mix_cr*]]
set scan_outputs [bus_bits scan_out*]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set south [linsert $south [expr {round(($chain + 0.5) * [llength $south] / $chains)}] [lindex $scan_outputs $chain]]
}
place_edge_pins bottom $south
