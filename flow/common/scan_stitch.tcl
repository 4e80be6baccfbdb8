source flow/common/setup.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
                $iterm connect $net
            }
            return $net
        }
    }
    stage_error "[$inst getName] has no output"
}

proc is_tie {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] ne "OUTPUT"} {
            return 0
        }
    }
    return 1
}

# SPARE CELLS
if {[info exists spare(groups)]} {
    source flow/common/spare_cells.tcl
}

# SCAN FLOPS AND PORTS
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
    if {1 in [lmap excluded $stitch(exclude) {string match $excluded [$inst getName]}]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        stage_error "[$inst getName] is stitched already"
    }
    lappend flops [list {*}[center $inst] $inst]
}
set inputs [lmap port [get_ports $level(scan_inputs)] {$block findBTerm [get_full_name $port]}]
set outputs [lmap port [get_ports $level(scan_outputs)] {$block findBTerm [get_full_name $port]}]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
    stage_error "$chains scan inputs against [llength $outputs] scan outputs"
}
if {[llength $flops] < $chains} {
    stage_error "[llength $flops] scan flops for $chains chains"
}

# Chains run from their input on the north edge to their output on the south edge, so each takes
# one column of the core. Column c gets the c-th scan input from the west, and the output with the
# same index.
set inputs [lmap bterm $inputs {list [[$bterm getBBox] xMin] $bterm}]
set inputs [lmap pair [lsort -integer -index 0 $inputs] {lindex $pair 1}]

# ORDER
# Equal shares by x, then a serpentine down each column in strips of a few rows.
set strip [expr {round($stitch(strip_height) * $dbu)}]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set out [open $report_dir/scan_chains.rpt w]
set total_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set rows {}
    foreach flop $column {
        lassign $flop x y inst
        dict lappend rows [expr {-($y / $strip)}] $flop
    }
    set ordered {}
    set east 1
    foreach key [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$east} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set east [expr {!$east}]
    }

    # CONNECT
    set input [lindex $inputs $chain]
    set output_name [string map [list [lindex [split $level(scan_inputs) *] 0] [lindex [split $level(scan_outputs) *] 0]] [$input getName]]
    set output [$block findBTerm $output_name]
    if {$output eq "NULL"} {
        stage_error "no scan output $output_name for [$input getName]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    set length 0
    set previous [list [lindex [center [lindex $ordered 0 2]] 0] [[$input getBBox] yMin]]
    puts $out "chain $chain: [$input getName] -> [llength $ordered] flops -> $output_name"
    foreach flop $ordered {
        lassign $flop x y inst
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        set previous [list $x $y]
        puts $out "  [$inst getName]"
    }

    # The RTL ties the scan output low: the tie cell and its net go.
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        if {![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [is_tie [$driver getMaster]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {![llength [$old getITerms]]} {
                odb::dbNet_destroy $old
            }
        }
    }
    $output connect $net
    set total_length [expr {$total_length + $length}]
    puts [format "chain %d: %d flops, %.0f um from %s to %s" $chain [llength $ordered] [expr {double($length) / $dbu}] [$input getName] $output_name]
}
close $out
run_hooks stitch
puts [format "scan chains: %d flops in %d chains, %.0f um of scan wire by Manhattan distance" $count $chains [expr {double($total_length) / $dbu}]]

close_stage
