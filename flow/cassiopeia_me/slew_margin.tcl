# SCAN ENABLE DRIVERS
# The scan enable is held by case analysis in both modes, so its tree has no timed path and only its slew
# counts. Repair had left some of its nets on weak drivers (BUFx2, BUFx3, INVx1, INVx2 and one delay
# cell), and sign-off read 324 ps of slew at SS behind a BUFx2 where the flow's own timer read 124 ps.
# Every such driver is replaced by the tree's usual buffer or a strong inverter.
set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set strong_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
set replaced 0
foreach inst [dict get [scan_enable_tree] buffers] {
    $inst setDoNotTouch 0
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUFx2|BUFx3|HB[0-9])} $master]} {
        $inst swapMaster $strong_buffer
        incr replaced
    } elseif {[regexp {^INVx[12]_} $master]} {
        $inst swapMaster $strong_inverter
        incr replaced
    }
}
puts "scan enable tree: $replaced weak drivers replaced"

# SLEW MARGIN ON ROUTED WIRES
# Sign-off's extraction reads slews a few ps above the global-route estimate, so slew and capacitance are
# repaired here against their limits less a margin.
repair_design -slew_margin $groute(slew_margin) -cap_margin $groute(slew_margin)
keep_scan_enable_tree
