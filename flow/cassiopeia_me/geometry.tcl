# Plain Tcl, so that the level's settings can size the die before any tool has read a LEF.

# Width and height in um of one macro of a LEF file.
proc lef_macro_size {file macro} {
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)\\s*;" $text -> width height]} {
        error "geometry: $file has no size for $macro"
    }
    return [list $width $height]
}

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# SIZES
# Macros go on a grid of 0.432 um in x (eight sites, nine M5 tracks). SRAMs step by 2.16 um in y (eight
# rows, 45 M4 tracks), so that their pins fall on the top's M4 tracks, and tiles by whole rows. The SRAMs
# of a column stand at least 2 um apart: global routing squeezed horizontal wires through the 0.24 um that
# the grid alone leaves, and overflowed there.
lassign [lef_macro_size $floorplan(tile_lef) me_tile] tile_width tile_height
lassign [lef_macro_size $floorplan(sram_lef) fakeram7_256x256] sram_width sram_height
set grid_x 0.432
set grid_y 2.16
set row_height 0.27

set core_margin 2.16                    ;# die edge to core
set tile_channel 12.0                   ;# largest channel between tiles
set sram_channel 16.0                   ;# pin channel shared by a pair of SRAM columns
set side_channel 12.0                   ;# between an SRAM pair and the tile array
set sram_gap 2.0                        ;# least gap between the SRAMs of a column
set band_height 15.12                   ;# north and south bands
set aspect 1.6                          ;# least width over height of the die

# SOUTH TO NORTH
# The middle holds three SRAMs a column or two tile tiers, whichever is taller, with the other centred on it.
set tile_pitch_y [snap_down [expr {$tile_height + $tile_channel}] $row_height]
set sram_pitch_y [snap_up [expr {$sram_height + $sram_gap}] $grid_y]
set stack_height [expr {2 * $sram_pitch_y + $sram_height}]
set array_height [expr {$tile_pitch_y + $tile_height}]
set middle_y [expr {$core_margin + $band_height}]
set middle_height [snap_up [expr {max($stack_height, $array_height)}] $grid_y]
set stack_y [snap_up [expr {$middle_y + ($middle_height - $stack_height) / 2}] $grid_y]
set array_y [snap_up [expr {$middle_y + ($middle_height - $array_height) / 2}] $row_height]
set array_top [expr {$array_y + $array_height}]
set die_height [snap_up [expr {$middle_y + $middle_height + $band_height + $core_margin}] $grid_y]

# WEST TO EAST
# Rows 0 and 1 have their SRAM columns west of the tile array, rows 2 and 3 east of it. In each pair the
# western column is mirrored, so that both columns have their pins in the channel between them. Where the
# macros alone would give a die narrower than the aspect ratio, the difference goes to logic areas between
# the side channels and the SRAM pairs.
set tile_pitch_x [snap_down [expr {$tile_width + $tile_channel}] $grid_x]
set packed_width [expr {2 * $core_margin + 4 * $sram_width + 2 * $sram_channel + 2 * $side_channel + 3 * $tile_pitch_x + $tile_width}]
set side_area [snap_up [expr {max(0.0, ($aspect * $die_height - $packed_width) / 2)}] $grid_x]
set sram_x(0) $core_margin
set sram_x(1) [snap_up [expr {$sram_x(0) + $sram_width + $sram_channel}] $grid_x]
set array_x [snap_up [expr {$sram_x(1) + $sram_width + $side_area + $side_channel}] $grid_x]
set array_right [expr {$array_x + 3 * $tile_pitch_x + $tile_width}]
set sram_x(2) [snap_up [expr {$array_right + $side_channel + $side_area}] $grid_x]
set sram_x(3) [snap_up [expr {$sram_x(2) + $sram_width + $sram_channel}] $grid_x]
set die_width [snap_up [expr {$sram_x(3) + $sram_width + $core_margin}] $grid_x]
array set sram_orient {0 MY 1 R0 2 MY 3 R0}

set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
