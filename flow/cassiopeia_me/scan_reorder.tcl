# SCAN ORDER BY CLOCK LEAF
# Chains are stitched by location before the tree exists, so neighbours on a chain often sit on different
# leaves of the tree, and their skew against a direct QN to SI hop needs hold buffers. Once the tree is
# built, the top's flops of each chain segment are taken leaf net by leaf net instead. The leaf groups keep
# the order of their mean place on the stitched chain, and the segment's last flop stays where it is, so the
# chain reaches its scan output from the same flop as before. A pixel segment is found behind its tile's
# scan output. Lengths, and so the inversion of each chain, are unchanged.
set block [ord::get_db_block]

proc leaf_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Buffers left driving nothing once their scan load has moved, back to a net that still has a load.
proc drop_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![buffer_like $driver]} {
            return
        }
        set input [lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
        set upstream [$input getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set out [open $report_dir/${stage}_scan_order.rpt w]
puts $out [format "%-5s %9s %7s %14s %13s" chain top_flops leaves "hops before" "hops after"]
set total_before 0
set total_after 0
set chains [llength [get_ports $level(scan_inputs)]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            stage_error "scan chain $chain forks or stops after [llength $flops] flops"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "tile" && ![llength $flops]} {
            set tile_output [[$object getInst] findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
            set net [expr {$tile_output eq "NULL" ? "NULL" : [$tile_output getNet]}]
            continue
        }
        if {$kind ne "flop"} break
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    if {[llength $flops] < 3} continue
    if {[is_first_stage [lindex $flops end]]} {
        stage_error "scan chain $chain ends its top segment on a synchronizer's first stage"
    }

    # Groups of the leading flops by leaf net, in the order of their mean place on the chain.
    set groups [dict create]
    set index 0
    foreach inst [lrange $flops 0 end-1] {
        dict lappend groups [leaf_net $inst] [list $index $inst]
        incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
        lappend ranked [list $mean [lmap member $members {lindex $member 1}]]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
        lappend order {*}[lindex $group 1]
    }
    lappend order [lindex $flops end]

    set before 0
    set after 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        incr before [expr {[leaf_net [lindex $flops $i]] ne [leaf_net [lindex $flops [expr {$i - 1}]]]}]
        incr after [expr {[leaf_net [lindex $order $i]] ne [leaf_net [lindex $order [expr {$i - 1}]]]}]
    }

    # REWIRE
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set released {}
    for {set i 0} {$i < [llength $order]} {incr i} {
        set inst [lindex $order $i]
        set source [expr {$i == 0 ? $head : [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]}]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $source} {
            lappend released [[$scan_input getNet] getName]
            $scan_input disconnect
            $scan_input connect $source
        }
    }
    foreach name [lsort -unique $released] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            drop_unloaded $net
        }
    }
    puts $out [format "%-5d %9d %7d %14d %13d" $chain [llength $flops] [dict size $groups] $before $after]
    incr total_before $before
    incr total_after $after
}
puts $out "hops between leaves: $total_before before, $total_after after"
close $out
puts "scan order: hops between leaves $total_before before, $total_after after"
