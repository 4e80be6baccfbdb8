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
