set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# EXTENT OF THE TILE ARRAY AND OF EACH ROW'S SRAM COLUMN
set tile_left $die_width
set tile_right 0
foreach row {0 1 2 3} {
    set column_left($row) $die_width
    set column_right($row) 0
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    switch [[$inst getMaster] getName] {
        me_tile {
            set tile_left [expr {min($tile_left, $left)}]
            set tile_right [expr {max($tile_right, $right)}]
        }
        fakeram7_256x256 {
            regexp {g_row\\?\[(\d+)\\?\]} [$inst getName] -> row
            set column_left($row) [expr {min($column_left($row), $left)}]
            set column_right($row) [expr {max($column_right($row), $right)}]
        }
    }
}
foreach row {0 1 2 3} {
    if {$column_right($row) <= $column_left($row)} { stage_error "pins need the SRAMs of row $row placed first" }
}
if {$tile_right <= $tile_left} { stage_error "pins need the tiles placed first" }

# Spreads the named ports evenly over a stretch of one die edge, each on an M4 or M5 track. An empty name
# leaves its place free.
proc spread_pins {names layer edge from to} {
    global die_width die_height level
    set count [llength $names]
    if {$count == 0} { stage_error "no ports for the $edge edge from $from to $to" }
    set track 0.048
    set offset 0.012
    set width 0.024
    set pitch [expr {($to - $from) / $count}]
    if {$pitch < 2 * $track} { stage_error "$count ports do not fit on $layer from $from to $to" }
    set half [expr {$level(pin_length) / 2}]
    set place $from
    foreach name $names {
        if {$name eq ""} {
            set place [expr {$place + $pitch}]
            continue
        }
        set centre [expr {$offset + round(($place + $pitch / 2 - $offset) / $track) * $track}]
        switch $edge {
            north { place_pin -pin_name $name -layer $layer -location [list $centre [expr {$die_height - $half}]] -pin_size [list $width $level(pin_length)] }
            south { place_pin -pin_name $name -layer $layer -location [list $centre $half] -pin_size [list $width $level(pin_length)] }
            west { place_pin -pin_name $name -layer $layer -location [list $half $centre] -pin_size [list $level(pin_length) $width] }
        }
        set place [expr {$place + $pitch}]
    }
}

# VIDEO INPUTS BY ROW
# Each vin_ bus packs the four rows in equal slices, row 0 lowest. A row's inputs go over its own SRAM
# column and half of the pin channel beside it, next to the north input registers that write it.
set video_in {vin_bg_y0 vin_bg_y1 vin_bg_cb vin_bg_cr vin_key_y0 vin_key_y1 vin_key_a0 vin_key_a1
    vin_key_p0 vin_key_p1 vin_key_cb vin_key_cr}
set video_out {vout_y0 vout_y1 vout_cb vout_cr}
foreach row {0 1 2 3} {
    set row_inputs($row) {}
    set row_outputs($row) {}
}
foreach bus [concat $video_in $video_out] {
    set bits [bus_bits ${bus}*]
    set slice [expr {[llength $bits] / 4}]
    if {$slice * 4 != [llength $bits]} { stage_error "$bus has [llength $bits] bits, not four equal rows" }
    foreach row {0 1 2 3} {
        set names [lrange $bits [expr {$row * $slice}] [expr {($row + 1) * $slice - 1}]]
        if {$bus in $video_in} {
            lappend row_inputs($row) {*}$names
        } else {
            lappend row_outputs($row) {*}$names
        }
    }
}
set west_channel [expr {($column_right(0) + $column_left(1)) / 2}]
set east_channel [expr {($column_right(2) + $column_left(3)) / 2}]
spread_pins $row_inputs(0) M5 north $column_left(0) $west_channel
spread_pins $row_inputs(1) M5 north $west_channel $column_right(1)
spread_pins $row_inputs(2) M5 north $column_left(2) $east_channel
spread_pins $row_inputs(3) M5 north $east_channel $column_right(3)

# PASS-THROUGH AND VIDEO OUTPUTS
# pass_in and pass_out share their x, bit for bit, above and below the tile array, so that each bit runs
# straight down over the tiles between its two register stages. The outputs of rows 0 and 1 are mixed in
# below the western tile columns and those of rows 2 and 3 below the eastern ones, right under the
# decimators that feed them, with one output after every four pass-through bits.
set pass_out [bus_bits pass_out*]
set half [expr {[llength $pass_out] / 2}]
set array_middle [expr {($tile_left + $tile_right) / 2}]
foreach side {west east} rows {{0 1} {2 3}} from [list $tile_left $array_middle] to [list $array_middle $tile_right] \
        first [list 0 $half] {
    set outputs [concat $row_outputs([lindex $rows 0]) $row_outputs([lindex $rows 1])]
    set bits [lrange $pass_out $first [expr {$first + $half - 1}]]
    set group [expr {$half / [llength $outputs]}]
    if {$group * [llength $outputs] != $half} { stage_error "pass-through bits do not share out evenly among the outputs" }
    set south {}
    set north {}
    foreach output $outputs {
        set taken [lrange $bits 0 [expr {$group - 1}]]
        set bits [lrange $bits $group end]
        lappend south {*}$taken $output
        lappend north {*}[lmap name $taken {string map {pass_out pass_in} $name}] {}
    }
    spread_pins $south M5 south $from $to
    spread_pins $north M5 north $from $to
}

# WEST EDGE
# The APB block stands at the west end of the south band, so its ports start at the south-west corner of
# the core, with the scan ports above them. The pixel clock and reset enter at mid-height, nearest the
# middle of their loads.
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set apb_ports [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus_bits apb_paddr*] \
    [bus_bits apb_pwdata*] [bus_bits apb_prdata*] apb_pready apb_pslverr]
set scan_ports [concat scan_en [bus_bits scan_in*] [bus_bits scan_out*]]
set west_pitch 0.192
set apb_top [expr {$core_bottom + [llength $apb_ports] * $west_pitch}]
spread_pins $apb_ports M4 west $core_bottom $apb_top
spread_pins $scan_ports M4 west $apb_top [expr {$apb_top + [llength $scan_ports] * $west_pitch}]
set middle [expr {$die_height / 2}]
spread_pins {pix_rst_n pix_clk} M4 west [expr {$middle - 2 * $west_pitch}] [expr {$middle + 2 * $west_pitch}]

# EVERY PORT PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact [lmap bpin [$bterm getBPins] {$bpin getPlacementStatus}] NONE] >= 0 || ![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    stage_error "[llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
