source flow/common/setup.tcl
set ::clock_tree_built 1
open_stage {slow fast}
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# BASE
# The loaded database must be the release's: its DEF is written and held to the release hashes.
write_def $eco_dir/base.def
if {[catch {exec python3 scripts/signoff/release_hashes.py --expect $::env(ECO_BASE_HASHES) \
        --label "base of the metal change" --path def=$eco_dir/base.def --path netlist=$::env(ECO_BASE_NETLIST) \
        --path gds=$::env(ECO_BASE_GDS)} result]} {
    puts $result
    stage_error "the loaded database is not release 1.2's"
}
puts $result

# CHANGE LIST
# Each line joins an instance's pin to a net, made where it is new, or leaves it open ("-"). Spares and
# their tie nets are held against removal: the hold is lifted for the edit and set again.
# Instance names from the netlist keep the escapes of their brackets, port and bus nets do not.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

set touched [dict create]
set moved_clock_pins {}
set held {}
set held_nets {}
set lines 0
set in [open $::env(ECO_CHANGES)]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 3} {
        stage_error "$::env(ECO_CHANGES): cannot read '$line'"
    }
    lassign $fields inst_name pin_name net_name
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
        stage_error "$::env(ECO_CHANGES): no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        stage_error "$::env(ECO_CHANGES): $inst_name has no pin $pin_name"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend held_nets [$old getName]
    }
    if {$old ne "NULL"} {
        if {[$old getSigType] eq "CLOCK"} {
            set box [$iterm getBBox]
            lappend moved_clock_pins [list $inst $pin_name [$old getName] $net_name \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    if {$net_name ne "-"} {
        set net [find_object Net $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    incr lines
}
close $in
foreach inst [lsort -unique $held] {
    $inst setDoNotTouch 1
}
foreach name [lsort -unique $held_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
puts "change list: $lines connections, [dict size $touched] nets touched"

# CLOCK PINS
# A sink that moves between clock nets is cut from the one and gains a stub on the other. The new net is
# given a clock net's signal type.
set gain [dict create]
set cut {}
foreach move $moved_clock_pins {
    lassign $move inst pin old_name new_name pin_box
    lappend cut [dict create net $old_name pin $pin_box]
    set net [find_object Net $new_name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        stage_error "[$inst getName]/$pin leaves clock net $old_name for '$new_name', which is no clock net"
    }
    dict lappend gain [$net getName] [list [$inst getName] $pin]
}
set clock_nets [concat [dict keys $gain] [lmap item $cut {dict get $item net}]]

# SIGNAL NETS
# Every other touched net is routed again on M2 to M5, so none may have wire on V5 or above, except the
# nets that ECO_HIGH_NETS names: their wires above M5 are removed with the rest.
set high_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set high_nets [expr {[info exists ::env(ECO_HIGH_NETS)] ? $::env(ECO_HIGH_NETS) : {}}]
foreach name [dict keys $touched] {
    if {$name in $clock_nets} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
            if {[$layer getRoutingLevel] > $high_level && $name ni $high_nets} {
                stage_error "$name has wire on [$layer getName] and would be rerouted: take other spares"
            }
        }
        odb::dbWire_destroy $wire
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        puts "net $name has no pins left and is removed"
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# CLOCK NET LIST
# For the wire edit: the driver pin of each net that gains sinks, with its box, and the new sinks.
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set items {}
dict for {name sinks} $gain {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        stage_error "clock net $name has no driver"
    }
    set pin_text {}
    foreach iterm [$net getITerms] {
        set pin_box [$iterm getBBox]
        lappend pin_text [format {[%s, %s, [%d, %d, %d, %d]]} [json_string [[$iterm getInst] getName]] \
            [json_string [[$iterm getMTerm] getName]] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    }
    set box [$driver getBBox]
    set sink_text [join [lmap sink $sinks {format {[%s, %s]} [json_string [lindex $sink 0]] [json_string [lindex $sink 1]]}] ", "]
    lappend items [format {{"net": %s, "driver": [%s, %s], "driver_box": [%d, %d, %d, %d], "sinks": [%s], "pins": [%s]}} \
        [json_string $name] [json_string [[$driver getInst] getName]] [json_string [[$driver getMTerm] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $sink_text [join $pin_text {, }]]
}
set out [open $eco_dir/clock_nets.json w]
puts $out "{\"gain\": \[[join $items {, }]\],"
# For each net that loses a sink: the moved pin's box, and the boxes of the pins that stay, whose wire
# the cut must keep.
set cut_items {}
foreach item $cut {
    set net [$block findNet [dict get $item net]]
    set kept {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend kept [format {[%d, %d, %d, %d]} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend cut_items [format {{"net": %s, "pin_box": [%s], "kept_boxes": [%s]}} [json_string [dict get $item net]] \
        [join [dict get $item pin] {, }] [join $kept {, }]]
}
puts $out " \"cut\": \[[join $cut_items {, }]\],"
puts $out " \"touched\": \[[join [lmap name [dict keys $touched] {json_string $name}] {, }]\]}"
close $out

write_def $eco_dir/changed.def
set out [open $eco_dir/signal_nets.txt w]
foreach name [dict keys $touched] {
    if {$name ni $clock_nets} {
        puts $out $name
    }
}
close $out
set out [open $eco_dir/clock_gain_nets.txt w]
puts $out [join [dict keys $gain] \n]
close $out

# HOLDS
# A DEF does not carry dont_touch, so the later sessions, which read DEF, set it again from this list.
set out [open $eco_dir/held.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $out "net [$net getName]"
    }
}
close $out
