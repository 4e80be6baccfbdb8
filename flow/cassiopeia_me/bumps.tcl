# Centres in um of one rail's bumps: a square lattice of the bump pitch, with VSS half a pitch east of VDD.
proc bump_centres {net_name die_width die_height} {
    global ir
    set shift [expr {$net_name eq "VDD" ? 0.0 : 0.5}]
    set centres {}
    for {set x [expr {($shift + 0.5) * $ir(bump_pitch)}]} {$x < $die_width} {set x [expr {$x + $ir(bump_pitch)}]} {
        for {set y [expr {0.5 * $ir(bump_pitch)}]} {$y < $die_height} {set y [expr {$y + $ir(bump_pitch)}]} {
            lappend centres [list $x $y]
        }
    }
    return $centres
}
