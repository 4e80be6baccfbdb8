source flow/common/setup.tcl

read_libraries
read_db $stage_in
set block [ord::get_db_block]

# Scan outputs come off a copy, and cells without a logic view (taps, fill) are left out.
foreach port [get_ports $level(scan_outputs)] {
    set bterm [$block findBTerm [get_full_name $port]]
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}
write_verilog -remove_cells [physical_masters] $stage_out.v
