# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own and clock them well before or after
# their registers. Their clock pins are taken off pix_clk here and hung on the register tree once it is
# built (sram_clock_on.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $clock(sram_master)} continue
    set iterm [$inst findITerm $clock(sram_clock_pin)]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        stage_error "[$inst getName]/$clock(sram_clock_pin) is on no net"
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
}
if {[llength $::sram_clock_pins] != $clock(sram_count)} {
    stage_error "found [llength $::sram_clock_pins] SRAMs, not $clock(sram_count)"
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree builder"
