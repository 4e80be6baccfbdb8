# INPUTS
# Every input comes from the environment. A missing netlist stops the session. A missing SPEF is
# recorded in the report, so the reader fails the check while the figures still show.
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_SDC FLAT_REPORT TOP_CELL TILE_CELL TOP_NETLIST TILE_NETLIST
        TOP_SPEF TILE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: flat timing: $name is not set"
        exit 1
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
file mkdir [file dirname $::env(FLAT_REPORT)]
set report [open $::env(FLAT_REPORT).tmp w]
puts $report "corner $corner"
puts $report "mode $mode"

proc stop {text} {
    puts $::report "error $text"
    close $::report
    file rename -force $::env(FLAT_REPORT).tmp $::env(FLAT_REPORT)
    puts "ERROR: flat timing: $text"
    exit 1
}

foreach name {FLAT_SDC TOP_NETLIST TILE_NETLIST} {
    if {![file isfile $::env($name)]} {
        stop "missing [string tolower $name] $::env($name)"
    }
}
foreach lib $::env(FLAT_LIBS) {
    if {![file isfile $lib]} {
        stop "missing library $lib"
    }
}

# DESIGN
# The tile comes in as a netlist module, not as its Liberty view, so that its registers and tree are
# timed with the top's.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_CELL)
puts $report "top_netlist $::env(TOP_NETLIST)"
puts $report "tile_netlist $::env(TILE_NETLIST)"

set tiles [get_cells -filter "ref_name == $::env(TILE_CELL)"]
if {![llength $tiles]} {
    stop "no instance of $::env(TILE_CELL) in $::env(TOP_CELL)"
}
puts $report "tiles [llength $tiles]"

# PARASITICS
if {[file isfile $::env(TOP_SPEF)]} {
    read_spef $::env(TOP_SPEF)
    puts $report "top_spef $::env(TOP_SPEF)"
} else {
    puts $report "missing top_spef $::env(TOP_SPEF)"
}
if {[file isfile $::env(TILE_SPEF)]} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
    puts $report "tile_spef $::env(TILE_SPEF)"
} else {
    puts $report "missing tile_spef $::env(TILE_SPEF)"
}

# CONSTRAINTS
# Both trees are built, so the SDC's port budgets count from the mean arrival over the registers of
# both levels.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts $report "sdc $::env(FLAT_SDC)"

# Drivers without parasitics, or with part of them, count only where their net has a load: unused
# outputs (adder carries, SRAM read bits that the design leaves open) carry no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
foreach kind {unannotated partial} {
    set listed($kind) {}
}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> found(unannotated)]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> found(partial)]} {
        set section partial
    } elseif {[string trim $line] ne ""} {
        if {$section eq ""} {
            stop "unreadable parasitic annotation report: $line"
        }
        lappend listed($section) [string trim $line]
    }
}
foreach kind {unannotated partial} {
    if {![info exists found($kind)] || $found($kind) != [llength $listed($kind)]} {
        stop "the parasitic annotation report does not list its $kind drivers"
    }
    set loaded 0
    set example -
    foreach name $listed($kind) {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            stop "the parasitic annotation report names $name, which is no pin or port"
        }
        set net [get_nets -quiet -of_objects $driver]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        if {$loads} {
            incr loaded
            if {$example eq "-"} {
                set example [get_full_name $driver]
            }
        }
    }
    puts $report "$kind $loaded [llength $listed($kind)] $example"
}

# SLACK
foreach {side delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$worst eq ""} {
        stop "no $side path"
    }
    puts $report [format "%s %.3f %s %s" $side {*}$worst]
}

# Paths that cross a tile's edge, the ones that neither level's own timing sees whole.
set edge_pins {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {[get_property $pin lib_pin_name] ne "pix_clk"} {
            lappend edge_pins $pin
        }
    }
}
foreach {side delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -through $edge_pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$worst eq ""} {
        stop "no $side path crosses a tile's edge"
    }
    puts $report [format "edge_%s %.3f %s %s" $side {*}$worst]
}

# CLOCK ARRIVALS
# The rising-edge registers of each clock, with the arrival midway between early and late. Port
# registers are those that take a data port or drive one, at the top and at each tile's edge. Scan,
# reset and scan enable ports are left out, since the SDCs hold them by case analysis or bound them by
# max-delay exceptions and they carry no port budget.
proc register_of {pin} {
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {![llength $clock_pins]} {
        set clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    lmap clock_pin $clock_pins {get_full_name $clock_pin}
}

proc port_registers {inputs outputs kind} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {![get_property $pin is_port]} {
            foreach clock_pin [register_of $pin] {
                dict set ::port_kind $clock_pin $kind
            }
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {![get_property $pin is_port]} {
            dict set ::port_kind [get_full_name $pin] $kind
        }
    }
}

set unbudgeted {scan_en scan_in* scan_out* *_rst_n}
set port_kind [dict create]
set top_inputs {}
foreach port [all_inputs -no_clocks] {
    if {1 ni [lmap pattern $unbudgeted {string match $pattern [get_full_name $port]}]} {
        lappend top_inputs $port
    }
}
set top_outputs {}
foreach port [all_outputs] {
    if {1 ni [lmap pattern $unbudgeted {string match $pattern [get_full_name $port]}]} {
        lappend top_outputs $port
    }
}
port_registers $top_inputs $top_outputs top
foreach tile $tiles {
    set tile_inputs {}
    set tile_outputs {}
    foreach pin [get_pins -of_objects $tile] {
        set name [get_property $pin lib_pin_name]
        if {1 in [lmap pattern [concat $unbudgeted pix_clk] {string match $pattern $name}]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend tile_inputs $pin
        } else {
            lappend tile_outputs $pin
        }
    }
    port_registers $tile_inputs $tile_outputs tile
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report [format "clock %s %.3f" $name [get_property $clock period]]
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        set pin_name [get_full_name $pin]
        set kind [expr {[dict exists $port_kind $pin_name] ? [dict get $port_kind $pin_name] : "-"}]
        puts $report [format "arrival %s %s %.3f %s" $name $kind [expr {($early + $late) / 2.0}] $pin_name]
    }
}

# CLOCK NETWORK SLEW
# Every pin of the trees of both levels: buffers, inverters, clock gates and the clock pins of
# registers and SRAMs, walked from the clock ports and from each tile's clock pin.
set sources [get_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]]
foreach tile $tiles {
    lappend sources {*}[get_pins -of_objects $tile -filter "lib_pin_name == pix_clk"]
}
set worst_slew {0 -}
set tree_pins 0
foreach pin [get_fanout -from $sources -trace_arcs all] {
    if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} continue
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set in_tree [expr {[get_property $pin is_register_clock] || [get_property $lib_cell is_buffer]
        || [get_property $lib_cell is_inverter] || [string match ICG* [get_name $lib_cell]]}]
    if {!$in_tree} continue
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew [get_full_name $pin]]
    }
}
puts $report [format "clock_slew %.3f %d %s" [lindex $worst_slew 0] $tree_pins [lindex $worst_slew 1]]

puts $report "done"
close $report
file rename -force $::env(FLAT_REPORT).tmp $::env(FLAT_REPORT)
