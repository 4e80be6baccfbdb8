set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $floorplan(geometry)
set die [$block getDieArea]
if {abs([$die xMax] - round($die_width * $dbu)) > 1 || abs([$die yMax] - round($die_height * $dbu)) > 1} {
    stage_error "the die is not the one that the geometry derives from the macro sizes"
}

# MACROS BY QUERY
# Tiles are g_row[r].u_tile_even and _odd, SRAMs g_row[r].u_delay.g_bank[b].u_sram.u_macro. Row, lane and
# bank come from the names, whatever separator or escapes the netlist kept between the levels.
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    switch [[$inst getMaster] getName] {
        me_tile {
            if {![regexp {g_row\[(\d+)\]\W+u_tile_(even|odd)$} $name -> row lane]} {
                stage_error "tile $name has no row and lane in its name"
            }
            dict set tiles $row $lane $inst
        }
        fakeram7_256x256 {
            if {![regexp {g_row\[(\d+)\]\W+u_delay\W+g_bank\[(\d+)\]\W+u_sram\W+u_macro$} $name -> row bank]} {
                stage_error "SRAM $name has no row and bank in its name"
            }
            dict set srams $row $bank $inst
        }
    }
}
foreach row {0 1 2 3} {
    foreach lane {even odd} {
        if {![dict exists $tiles $row $lane]} { stage_error "no $lane tile in row $row" }
    }
    foreach bank {0 1 2} {
        if {![dict exists $srams $row $bank]} { stage_error "no SRAM for row $row bank $bank" }
    }
}
if {[dict size $tiles] != 4 || [dict size $srams] != 4} {
    stage_error "expected four rows of tiles and SRAMs"
}

# TILES
# Rows 0 and 2 form the north tier, and each row's even tile stands west of its odd tile.
foreach row {0 1 2 3} {
    set column [expr {$row < 2 ? 0 : 2}]
    set tier [expr {$row % 2 == 0 ? 1 : 0}]
    foreach lane {even odd} step {0 1} {
        set x [expr {$array_x + ($column + $step) * $tile_pitch_x}]
        set y [expr {$array_y + $tier * $tile_pitch_y}]
        place_inst -name [[dict get $tiles $row $lane] getName] -location [list $x $y] -orientation R0 -status FIXED
    }
}

# SRAMS
# One column a row, bank 0 at the north end.
foreach row {0 1 2 3} {
    foreach bank {0 1 2} {
        set y [expr {$stack_y + (2 - $bank) * $sram_pitch_y}]
        place_inst -name [[dict get $srams $row $bank] getName] -location [list $sram_x($row) $y] \
            -orientation $sram_orient($row) -status FIXED
    }
}

# ROWS
# Rows stop 1.08 um short of the sides of every macro, which leaves the SRAM pins room for their wires, and
# one row short of its top and bottom. Row pieces under 2.16 um are dropped.
cut_rows -halo_width_x 1.08 -halo_width_y 0.27 -row_min_width 2.16

# GAPS IN THE SRAM COLUMNS
# The gaps between the SRAMs of a column are passages for horizontal wires between the pin channel and the
# logic beyond, so the rows that cross a gap are cut back to the column's sides, as at the macros.
set halo [expr {round(1.08 * $dbu)}]
set gaps {}
foreach row {0 1 2 3} {
    foreach upper {0 1} lower {1 2} {
        set upper_box [[dict get $srams $row $upper] getBBox]
        set lower_box [[dict get $srams $row $lower] getBBox]
        lappend gaps [list [expr {[$lower_box xMin] - $halo}] [$lower_box yMax] [expr {[$lower_box xMax] + $halo}] \
            [$upper_box yMin]]
    }
}
set min_sites [expr {round(2.16 / $site_width)}]
foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    foreach gap $gaps {
        lassign $gap x0 y0 x1 y1
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site [$db_row getSite]
        set step [$site getWidth]
        lassign [$db_row getOrigin] origin_x origin_y
        set name [$db_row getName]
        set pieces [list [list $origin_x [expr {($x0 - $origin_x) / $step}]]]
        set east [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
        lappend pieces [list $east [expr {([$box xMax] - $east) / $step}]]
        foreach piece $pieces suffix {w e} {
            lassign $piece x sites
            if {$sites >= $min_sites} {
                odb::dbRow_create $block ${name}_$suffix $site $x $origin_y [$db_row getOrient] HORIZONTAL $sites $step
            }
        }
        odb::dbRow_destroy $db_row
        break
    }
}

# PLAIN CHANNELS
# Soft blockages keep global placement out of the channels around the tiles, so that their tracks stay for
# the feeders and the pass-through bus. Repair and hold buffers can still be legalized there.
foreach column {0 1 2} {
    set x0 [expr {$array_x + $column * $tile_pitch_x + $tile_width}]
    set x1 [expr {$array_x + ($column + 1) * $tile_pitch_x}]
    create_blockage -region [list $x0 $array_y $x1 $array_top] -soft
}
create_blockage -region [list $array_x [expr {$array_y + $tile_height}] $array_right [expr {$array_y + $tile_pitch_y}]] -soft
set stack_top [expr {$stack_y + $stack_height}]
create_blockage -region [list [expr {$array_x - $side_channel}] $stack_y $array_x $stack_top] -soft
create_blockage -region [list $array_right $stack_y [expr {$array_right + $side_channel}] $stack_top] -soft

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, tile pitch %.3f x %.3f um, channels %.3f x %.3f um" \
    $die_width $die_height $tile_width $tile_height $tile_pitch_x $tile_pitch_y \
    [expr {$tile_pitch_x - $tile_width}] [expr {$tile_pitch_y - $tile_height}]]
