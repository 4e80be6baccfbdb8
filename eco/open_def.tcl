# The change's sessions read a DEF, where the flow's stages read a database or a netlist.
proc open_def_stage {{corners slow}} {
    read_libraries $corners
    foreach lef [concat $::env(KIT_LEFS) $::level(lefs)] {
        read_lef $lef
    }
    read_def $::stage_in
    restore_holds $::env(ECO_DIR)/held.txt
    read_constraints
    set_kit_rc
    set_dont_use $::env(KIT_DONT_USE)
    if {[info exists ::level(free_cells)]} {
        unset_dont_use [get_lib_cells $::level(free_cells)]
    }
    set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)
}

# Cells and nets that the base database held (dont_touch), as apply_changes.tcl listed them.
proc restore_holds {path} {
    set block [ord::get_db_block]
    set in [open $path]
    set count 0
    while {[gets $in line] >= 0} {
        set space [string first " " $line]
        set kind [string range $line 0 [expr {$space - 1}]]
        set name [string range $line [expr {$space + 1}] end]
        set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
        if {$object eq "NULL"} {
            stage_error "$path: no $kind $name in $::stage_in"
        }
        $object setDoNotTouch 1
        incr count
    }
    close $in
    puts "holds set again on $count cells and nets"
}
