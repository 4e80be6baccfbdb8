# Spreads the named ports evenly along one die edge, in the given order, on free tracks of the
# level's pin layer for that edge. Tracks under the power straps of the same layer are left out.
proc place_edge_pins {side names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set vertical [expr {$side in {top bottom}}]
    if {$vertical} {
        set layer_name $::level(pin_layer_vertical)
        lassign [list [$core xMin] [$core xMax]] low high
    } else {
        set layer_name $::level(pin_layer_horizontal)
        lassign [list [$core yMin] [$core yMax]] low high
    }
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set width [$layer getWidth]
    set length [expr {round($::level(pin_length) * $dbu)}]

    set keep_out {}
    if {$layer_name eq $::level(strap_layer)} {
        set half [expr {round(($::level(strap_width) / 2 + $::level(strap_spacing)) * $dbu) + $width / 2}]
        set pitch [expr {round($::level(strap_pitch) * $dbu)}]
        set first [expr {[$core xMin] + round($::level(strap_offset) * $dbu)}]
        for {set x $first} {$x < [$core xMax]} {incr x [expr {$pitch / 2}]} {
            lappend keep_out [expr {$x - $half}] [expr {$x + $half}]
        }
    }
    set slots {}
    foreach track $tracks {
        if {$track < $low + $width || $track > $high - $width} continue
        set free 1
        foreach {from to} $keep_out {
            if {$track >= $from && $track <= $to} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots $track
        }
    }
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "place_edge_pins: $count pins for [llength $slots] free tracks on the $side edge"
    }

    set size [expr {$vertical ? [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]] : [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]}]
    set index 0
    foreach name $names {
        set track [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
        switch $side {
            top    { set location [list $track [expr {[$die yMax] - $length / 2}]] }
            bottom { set location [list $track [expr {[$die yMin] + $length / 2}]] }
            left   { set location [list [expr {[$die xMin] + $length / 2}] $track] }
            right  { set location [list [expr {[$die xMax] - $length / 2}] $track] }
        }
        set location [lmap value $location {expr {double($value) / $dbu}}]
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# Port names of a bus, lowest bit first, found by query.
proc bus_bits {pattern} {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    lsort -dictionary $names
}
