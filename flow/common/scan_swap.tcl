source flow/common/setup.tcl
open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet [get_full_name [get_nets -of_objects [get_ports $level(scan_enable)]]]]
lassign $kit(scan_map) pattern replacement

# SWAP
# Each plain flop is rebuilt as its scan twin under the same name, with the same nets on the
# pins that both have. SE goes to the scan enable now; SI stays open until stitching.
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Hardened tiles and SRAMs are sequential blocks with no scan twin.
    if {[$master isBlock]} continue
    if {![$master isSequential] || [$master findMTerm SI] ne "NULL"} continue
    if {[$master findMTerm GCLK] ne "NULL"} continue
    set name [$inst getName]
    if {1 in [lmap excluded $scan(exclude) {string match $excluded $name}]} continue
    if {![regsub $pattern [$master getName] $replacement scan_name]} {
        lappend unmapped "$name ([$master getName])"
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        lappend unmapped "$name (no $scan_name)"
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set scan_mterm [$scan_master findMTerm $pin]
        if {$scan_mterm eq "NULL" || [$scan_mterm getIoType] ne [[$iterm getMTerm] getIoType]} {
            stage_error "$scan_name has no [[$iterm getMTerm] getIoType] pin $pin of $name"
        }
        lappend pins $pin $net
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
}
puts "scan flops: $swapped swapped"
if {[llength $unmapped]} {
    stage_error "[llength $unmapped] flops have no scan twin: [lrange $unmapped 0 9]"
}
run_hooks scan

close_stage
