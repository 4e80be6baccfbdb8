# SLEW MARGIN ON ROUTED WIRES
# Sign-off's extraction reads slews a few ps above the global-route estimate, and the scan enable tree's
# buffers are kept out of the stage's own repair. Both are repaired here against the limit less a margin,
# with the tree's buffers free for the repair and kept again after it.
foreach inst [dict get [scan_enable_tree] buffers] {
    $inst setDoNotTouch 0
}
repair_design -slew_margin $groute(slew_margin) -cap_margin $groute(slew_margin)
keep_scan_enable_tree
