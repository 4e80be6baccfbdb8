set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($stitch(strip_height) * $dbu)}]

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flop_output {inst} {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL"} {
        stage_error "[$inst getName] has no QN output"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# Port behind an input pin, through buffers: {port buffers}, with an empty port where something else drives.
proc port_behind {iterm} {
    set net [$iterm getNet]
    set buffers {}
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [lindex $bterms 0] $buffers]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![buffer_like $driver]} {
            break
        }
        lappend buffers $driver
        set net [[lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    }
    return [list "" $buffers]
}

# Removes a net that drives nothing, with the buffers and tie cells behind it that are left driving nothing.
proc prune {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                return
            }
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] > 1 || [[$driver getMaster] isBlock] || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
            return
        }
        set net [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
    }
}

# Orders {x y inst} items in bands of the strip height so that the chain ends next to (x_end, y_end). The
# bands on one side of y_end run towards it, then those on the other side, and the side with the band
# nearest y_end comes last. Bands alternate in direction, and the last one runs towards x_end.
proc order_towards {items x_end y_end} {
    global strip
    set above {}
    set below {}
    foreach item $items {
        set band [expr {[lindex $item 1] / $strip}]
        if {[lindex $item 1] >= $y_end} {
            dict lappend above $band $item
        } else {
            dict lappend below $band $item
        }
    }
    set end_band [expr {$y_end / $strip}]
    set above_bands [lsort -integer -decreasing [dict keys $above]]
    set below_bands [lsort -integer -increasing [dict keys $below]]
    set above_gap [expr {[llength $above_bands] ? [lindex $above_bands end] - $end_band : 1 << 30}]
    set below_gap [expr {[llength $below_bands] ? $end_band - [lindex $below_bands end] : 1 << 30}]
    if {$above_gap <= $below_gap} {
        set bands [concat [lmap band $below_bands {dict get $below $band}] [lmap band $above_bands {dict get $above $band}]]
    } else {
        set bands [concat [lmap band $above_bands {dict get $above $band}] [lmap band $below_bands {dict get $below $band}]]
    }
    set last [lindex $bands end]
    set last_x [expr {[tcl::mathop::+ {*}[lmap item $last {lindex $item 0}]] / [llength $last]}]
    set east [expr {(($x_end >= $last_x) + [llength $bands] - 1) % 2}]
    set ordered {}
    foreach band $bands {
        set row [lsort -integer -index 0 $band]
        if {!$east} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set east [expr {!$east}]
    }
    return $ordered
}

# Orders {x y inst} items from (x_start, y_start) towards (x_end, y_end): bands of the strip width across
# that line, taken in their order along it, each run in the opposite direction to the one before. Of the
# two ways to run the first band, the one with the shorter hops from the start point and to the end point
# is taken.
proc order_along {items x_start y_start x_end y_end} {
    global strip
    set dx [expr {double($x_end - $x_start)}]
    set dy [expr {double($y_end - $y_start)}]
    set length [expr {hypot($dx, $dy)}]
    if {$length == 0} {
        set dx 1.0
        set dy 0.0
        set length 1.0
    }
    set bands [dict create]
    foreach item $items {
        lassign $item x y
        set along [expr {(($x - $x_start) * $dx + ($y - $y_start) * $dy) / $length}]
        set across [expr {(($y - $y_start) * $dx - ($x - $x_start) * $dy) / $length}]
        dict lappend bands [expr {int(floor($along / $strip))}] [list $across $item]
    }
    set best {}
    foreach start_forward {1 0} {
        set ordered {}
        set forward $start_forward
        foreach band [lsort -integer [dict keys $bands]] {
            set row [lsort -real -index 0 [dict get $bands $band]]
            if {!$forward} {
                set row [lreverse $row]
            }
            lappend ordered {*}[lmap entry $row {lindex $entry 1}]
            set forward [expr {!$forward}]
        }
        set ends [expr {abs([lindex $ordered 0 0] - $x_start) + abs([lindex $ordered 0 1] - $y_start) + \
            abs([lindex $ordered end 0] - $x_end) + abs([lindex $ordered end 1] - $y_end)}]
        if {![llength $best] || $ends < [lindex $best 0]} {
            set best [list $ends $ordered]
        }
    }
    return [lindex $best 1]
}

# Splits a list into equal shares, sorted on one index first.
proc shares {items count index} {
    set items [lsort -integer -index $index $items]
    set total [llength $items]
    set result {}
    for {set share 0} {$share < $count} {incr share} {
        lappend result [lrange $items [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]
    }
    return $result
}

# COLUMN CHAINS UNDONE
# The common stage has stitched every scan flop into columns, which mix both clocks and leave the tiles
# out. Those links are removed, and the top's own chains replace them.
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} continue
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
    }
    lappend flops $inst
}
foreach port [get_ports $level(scan_outputs)] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        prune $net
    }
}

# DOMAINS
set domain_flops [dict create pix_clk {} apb_clk {}]
set clock_of_net [dict create]
foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        stage_error "[$inst getName] has no clock"
    }
    if {![dict exists $clock_of_net [$net getName]]} {
        dict set clock_of_net [$net getName] [clock_port $clock_pin]
    }
    set domain [dict get $clock_of_net [$net getName]]
    if {![dict exists $domain_flops $domain]} {
        stage_error "[$inst getName] is clocked from '$domain', neither pix_clk nor apb_clk"
    }
    dict lappend domain_flops $domain [list {*}[flop_center $inst] $inst]
}

# TILES
# The RTL drives tile t's scan_in[j] from scan_in[4t + j], and that wiring stays. Each chain runs from its
# port through the tile chain, and the tile's scan_out[j] then feeds the chain's top segment.
set tiles [tiles_by_index]
set tile_length [tile_chain_lengths $stitch(tile_chains)]

# PIXEL SEGMENTS
# The pixel flops are shared out by location: four equal columns by x, one for each column of tiles,
# each split by y between its north and south tile, and each tile's share split by x into its four
# chains, west to east like the tile's scan outputs. A segment starts next to its tile's scan output and
# runs towards its scan output port.
set tile_columns [shares [lmap {tile inst} $tiles {list {*}[flop_center $inst] $tile}] 4 0]
set columns [shares [dict get $domain_flops pix_clk] 4 0]
set segments {}
foreach column $columns tile_column $tile_columns {
    lassign [lsort -integer -index 1 $tile_column] south_tile north_tile
    lassign [shares $column 2 1] south north
    foreach share [list $south $north] tile [list [lindex $south_tile 2] [lindex $north_tile 2]] {
        set inst [dict get $tiles $tile]
        set pins {}
        foreach chain {0 1 2 3} {
            set iterm [$inst findITerm "scan_out\[$chain\]"]
            if {$iterm eq "NULL"} {
                stage_error "tile $tile has no scan_out\[$chain\]"
            }
            lappend pins [list {*}[pin_center [$iterm getBBox]] $chain]
        }
        foreach strip_flops [shares $share 4 0] pin [lsort -integer -index 0 $pins] {
            lassign $pin pin_x pin_y chain
            set index [expr {4 * $tile + $chain}]
            set port [$block findBTerm "scan_out\[$index\]"]
            if {$port eq "NULL"} {
                stage_error "no scan_out\[$index\]"
            }
            lassign [pin_center [$port getBBox]] port_x port_y
            dict set segments $index [list $tile $chain [order_along $strip_flops $pin_x $pin_y $port_x $port_y]]
        }
    }
}

# CONNECT
# scan_in[k] -> tile scan_in[j] as in the RTL, tile scan_out[j] -> segment -> scan_out[k], and
# scan_in[32] -> APB flops -> scan_out[32]. Every scan flop has only QN, so each one inverts the shifted
# data.
proc hop {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set rows {}
set listing {}
set chains [expr {[dict size $segments] + 1}]
if {[llength [get_ports $level(scan_inputs)]] != $chains || [llength [get_ports $level(scan_outputs)]] != $chains} {
    stage_error "$chains chains need as many scan inputs and outputs"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        stage_error "no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    if {$chain < $chains - 1} {
        lassign [dict get $segments $chain] tile tile_chain ordered
        set tile_inst [dict get $tiles $tile]
        set tile_input [$tile_inst findITerm "scan_in\[$tile_chain\]"]
        set tile_output [$tile_inst findITerm "scan_out\[$tile_chain\]"]
        lassign [port_behind $tile_input] port buffers
        if {$port eq "" || [$port getName] ne "scan_in\[$chain\]"} {
            stage_error "[$tile_inst getName]/scan_in\[$tile_chain\] is not driven from scan_in\[$chain\]"
        }
        set net [$tile_output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "tile_scan_out_$chain"]
            $tile_output connect $net
        } elseif {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            stage_error "[$tile_inst getName]/scan_out\[$tile_chain\] already drives [$net getName]"
        }
        set previous [pin_center [$tile_output getBBox]]
        set tile_flops [dict get $tile_length $tile_chain]
        set through "[$tile_inst getName]/scan_in\[$tile_chain\]"
        set domain pix_clk
    } else {
        lassign [pin_center [$output getBBox]] output_x output_y
        set ordered [order_towards [dict get $domain_flops apb_clk] $output_x $output_y]
        set net [port_net $input]
        set previous [pin_center [$input getBBox]]
        set tile_flops 0
        set through -
        set domain apb_clk
    }

    # No chain ends on a synchronizer's first stage. The nearest flop that may end the chain moves to the
    # end.
    set last [llength $ordered]
    while {[incr last -1] >= 0} {
        if {![is_first_stage [lindex $ordered $last 2]]} break
    }
    if {$last < 0} {
        stage_error "chain $chain has no flop to end on"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    set length 0
    set first_hop [hop $previous [lrange [lindex $ordered 0] 0 1]]
    foreach item $ordered {
        lassign $item x y inst
        [$inst findITerm SI] connect $net
        set net [flop_output $inst]
        incr length [hop $previous [list $x $y]]
        set previous [list $x $y]
    }
    $output connect $net
    set last_hop [hop $previous [pin_center [$output getBBox]]]
    incr length $last_hop
    set names [lmap item $ordered {[lindex $item 2] getName}]
    set total [expr {[llength $ordered] + $tile_flops}]
    lappend rows [list $chain $domain $through $tile_flops [llength $ordered] $total [expr {$total % 2}] \
        [expr {double($length) / $dbu}] [expr {double($first_hop) / $dbu}] [expr {double($last_hop) / $dbu}] \
        [lindex $names 0] [lindex $names end]]
    lappend listing $chain $through $names
}

# CHECKS
# Every scan flop is on exactly one chain, and every scan input drives one chain.
set stitched 0
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        stage_error "[$inst getName] is on no chain"
    }
    incr stitched
}
set on_chains [tcl::mathop::+ {*}[lmap row $rows {lindex $row 4}]]
if {$on_chains != $stitched} {
    stage_error "$on_chains flops on chains against $stitched scan flops"
}

# REPORT
# Inverting is 1 where a chain holds an odd number of flops, so scan_out shows the complement of the bit
# shifted in, for the scan shift simulation. first_um is the hop from the tile's scan output (the scan
# input port for the APB chain) to the first top flop, and last_um the hop from the last one to scan_out.
set out [open $report_dir/scan_chains.rpt w]
puts $out [format "%-5s %-7s %-36s %10s %9s %11s %9s %9s %9s %9s  %s" chain domain "tile input" tile_flops top_flops \
    chain_flops inverting wire_um first_um last_um "first and last top flop"]
foreach row $rows {
    lassign $row chain domain through tile_flops top total inverting length first last first_name last_name
    puts $out [format "%-5d %-7s %-36s %10d %9d %11d %9d %9.0f %9.1f %9.1f  %s %s" $chain $domain $through $tile_flops \
        $top $total $inverting $length $first $last $first_name $last_name]
}
puts $out "\nscan flops: $stitched at the top in $chains chains; each flop drives only QN, so it inverts"
puts $out "tile chain lengths from $stitch(tile_chains)"
foreach {chain through names} $listing {
    set head [expr {$through eq "-" ? "scan_in\[$chain\]" : "scan_in\[$chain\] -> $through"}]
    puts $out "\nchain $chain: $head -> [llength $names] top flops -> scan_out\[$chain\]"
    foreach name $names {
        puts $out "  $name"
    }
}
close $out
set lengths [lmap row [lrange $rows 0 end-1] {lindex $row 4}]
puts [format "top chains: %d pixel segments of %d to %d flops behind their tiles, APB chain of %d flops, %.0f um of scan wire" \
    [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [lindex $rows end 4] \
    [tcl::mathop::+ {*}[lmap row $rows {lindex $row 7}]]]
