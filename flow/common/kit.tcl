# ASAP7 CELLS
set kit(site) asap7sc7p5t
set kit(tap_cell) TAPCELL_ASAP7_75t_L
set kit(port_buffer) BUFx2_ASAP7_75t_L
# Each threshold has its own fill, since the fill beside a cell carries its implant.
set kit(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set kit(power_pin) {^VDD$}
set kit(ground_pin) {^VSS$}

# Plain flops map to the scan flop of the same drive and threshold. Both store D and drive QN,
# so the swap keeps the logic polarity and only adds SE and SI.
set kit(scan_map) {{^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} {SDFH\1_ASAP7_75t_\2}}

# ROUTING TRACKS
# x offset, x pitch, y offset, y pitch in um. M2 carries seven tracks a row: the first and last
# are 0.045 from the row edges and the inner ones 0.036 apart.
set kit(tracks) {
    M1 {0.009 0.036 0.009 0.036}
    M2 {0.009 0.036 {0.045 0.081 0.117 0.153 0.189 0.225 0.270} 0.270}
    M3 {0.009 0.036 0.009 0.036}
    M4 {0.009 0.036 0.012 0.048}
    M5 {0.012 0.048 0.012 0.048}
    M6 {0.012 0.048 0.016 0.064}
    M7 {0.016 0.064 0.016 0.064}
    M8 {0.116 0.080 0.116 0.080}
    M9 {0.116 0.080 0.116 0.080}
}

proc make_kit_tracks {} {
    foreach {layer grid} $::kit(tracks) {
        lassign $grid x_offset x_pitch y_offsets y_pitch
        foreach y_offset $y_offsets {
            make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
        }
    }
}

# WIRES
# The kit's own per-layer values and extraction rules, read in place.
set kit(rcx_rules) $::env(PLATFORM_DIR)/rcx_patterns.rules

proc set_kit_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# The technology LEF gives the cuts no resistance, so extraction left the vias out while the estimates
# took them from the kit's RC script. Sign-off's extraction sets them, and the flow's final timing read
# the SRAM inputs 6 ps better than sign-off at the fast corner without them (R17). The script's values
# are in kilohms, the database's in ohms.
proc set_kit_via_resistance {} {
    set in [open $::env(PLATFORM_DIR)/setRC.tcl]
    set count 0
    foreach line [split [read $in] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL"} {
                stage_error "the kit's RC script names a via layer $name that the technology lacks"
            }
            $layer setResistance [expr {$kilohms * 1000.0}]
            incr count
        }
    }
    close $in
    if {!$count} {
        stage_error "the kit's RC script sets no via resistance"
    }
    return $count
}
