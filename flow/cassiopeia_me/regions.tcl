set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $floorplan(geometry)

# A fenced strip along the tile array, deep enough for its members at 30 % density, since the placer pads them.
proc fence_strip {name members y_edge direction} {
    global array_x array_right row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![llength $members]} { stage_error "fence $name has no members" }
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set depth [expr {ceil($area / 0.3 / ($array_right - $array_x) / $row_height) * $row_height}]
    set near [expr {$y_edge + $direction * 2 * $row_height}]
    set far [expr {$near + $direction * $depth}]
    set box [list $array_x [expr {min($near, $far)}] $array_right [expr {max($near, $far)}]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "fence %s: %d cells in %.3f x %.3f um" $name [llength $members] [expr {$array_right - $array_x}] $depth]
}

# PASS-THROUGH STAGES
# Both stages of a bit lie on one straight line between its pins, so wire length alone leaves them anywhere
# along it. The first stage is fenced in a strip right above the tile array and the second right below
# it, which gives each port a short hop and the run over the tiles a whole cycle. The strips stay clear of
# the die edge, so that the port buffers find room next to the pins.
set north_stage {}
set south_stage {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_pass?north_stage*} $name]} { lappend north_stage $inst }
    if {[string match {u_pass?south_stage*} $name]} { lappend south_stage $inst }
}
fence_strip pass_north $north_stage $array_top 1
fence_strip pass_south $south_stage $array_y -1
