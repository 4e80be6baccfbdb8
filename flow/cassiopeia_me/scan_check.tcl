source flow/common/setup.tcl
source flow/cassiopeia_me/scan_common.tcl
open_stage

set block [ord::get_db_block]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL scan: $text"
}

set tiles [tiles_by_index]
set tile_length [tile_chain_lengths $stitch(tile_chains)]
set scan_flops 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}

# WALK
# Each chain is followed from its scan input, through the tile that it enters first, flop by flop to the
# scan output that it reaches.
set chains [llength [get_ports $level(scan_inputs)]]
set visited [dict create]
set rows {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set domains {}
    set through -
    set tile_flops 0
    set last_top ""
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or stops after [expr {$last_top eq {} ? {its input} : [$last_top getName]}]: [llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind object hop_inversions
        incr inversions $hop_inversions
        switch $kind {
            flop {
                if {[dict exists $visited [$object getName]]} {
                    fail "chain $chain meets [$object getName] a second time"
                    break
                }
                dict set visited [$object getName] $chain
                incr flops
                incr inversions
                dict set domains [clock_port [$object findITerm CLK]] 1
                set last_top $object
                set net [[$object findITerm QN] getNet]
            }
            tile {
                set tile_inst [$object getInst]
                set pin [[$object getMTerm] getName]
                regexp {\[(\d+)\]} $pin -> tile_chain
                set tile [lindex [dict keys [dict filter $tiles value $tile_inst]] 0]
                if {4 * $tile + $tile_chain != $chain} {
                    fail "chain $chain enters tile $tile chain $tile_chain, not tile [expr {$chain / 4}] chain [expr {$chain % 4}]"
                }
                set through "[$tile_inst getName]/$pin"
                set tile_flops [dict get $tile_length $tile_chain]
                incr inversions $tile_flops
                if {$flops} {
                    fail "chain $chain enters its tile after $flops top flops, not from scan_in\[$chain\] as in the RTL"
                }
                set net [[$tile_inst findITerm "scan_out\[$tile_chain\]"] getNet]
            }
            port {
                set end [$object getName]
            }
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] ends at '$end'"
    }
    set domains [dict keys $domains]
    set expected [expr {$chain < $chains - 1 ? "pix_clk" : "apb_clk"}]
    if {$domains ne $expected} {
        fail "chain $chain holds flops of {$domains}, not $expected alone"
    }
    if {$last_top ne "" && [is_first_stage $last_top]} {
        fail "chain $chain ends on a synchronizer's first stage, [$last_top getName]"
    }
    lappend rows [list $chain [join $domains ,] $flops $through $tile_flops [expr {$flops + $tile_flops}] \
        [expr {$inversions % 2}] $end]
}
if {[dict size $visited] != $scan_flops} {
    fail "[dict size $visited] of $scan_flops scan flops lie on the chains"
}

# REPORT
# Inverting is 1 where scan_out shows the complement of the bit shifted in: every scan flop drives QN only,
# and inverters on the scan wires count too.
set out [open $report_dir/scan_check.rpt w]
puts $out "scan chains of $stage_in"
puts $out [format "%-5s %-15s %9s %-36s %10s %11s %9s  %s" chain domain top_flops "tile input" tile_flops chain_flops inverting "scan output"]
foreach row $rows {
    puts $out [format "%-5d %-15s %9d %-36s %10d %11d %9d  %s" {*}$row]
}
puts $out "\n[dict size $visited] of $scan_flops top scan flops on $chains chains"
foreach text $failures {
    puts $out "FAIL $text"
}
puts $out [expr {[llength $failures] ? "scan check: [llength $failures] failures" : "scan check: pass"}]
close $out
puts [read [open $report_dir/scan_check.rpt]]
if {[llength $failures]} {
    exit 1
}
