source flow/common/setup.tcl

read_libraries
read_db $stage_in
set block [ord::get_db_block]
set failures {}

proc fail {check text} {
    lappend ::failures "$check: $text"
    puts "FAIL $check: $text"
}

# CONSTRAINTS
# Every object that the SDC names must exist: any warning while it is read fails.
with_output_to_variable text {
    read_sdc $level(sdc)
}
foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
        fail constraints $line
    }
}
set_kit_rc
estimate_parasitics -placement

# ENDPOINTS
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $text] ne ""} {
    foreach line [lrange [split [string trim $text] \n] 0 20] {
        fail timing_setup $line
    }
}

# MACROS
# Each block instance is fixed, inside the core, on the manufacturing grid, upright or mirrored,
# and clear of the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    # The database keeps a fixed block as FIRM.
    if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail macros "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail macros "$name is turned ([$inst getOrient])"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail macros "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "macros: [llength $macros] checked"

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open] <= 10} {
                fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach type {POWER GROUND} {
    set nets [lmap net [$block getNets] {expr {[$net getSigType] eq $type ? $net : [continue]}}]
    if {![llength $nets]} {
        fail supplies "no $type net"
    }
    foreach net $nets {
        if {![llength [$net getBTerms]]} {
            fail supplies "[$net getName] has no pin"
        }
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            fail supplies "[$net getName]: $message"
        }
    }
}

# NETLIST FOR EQUIVALENCE
# Scan outputs come off a copy, and cells without a logic view (taps) are left out.
foreach port [get_ports $level(scan_outputs)] {
    set bterm [$block findBTerm [get_full_name $port]]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[get_lib_cells -quiet */$master] eq ""} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $stage_out.v

if {[llength $failures]} {
    puts "checks: [llength $failures] failures"
    exit 1
}
puts "checks: constraints, endpoints, macros and supplies pass"
