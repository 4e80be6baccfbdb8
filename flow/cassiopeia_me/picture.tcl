foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The supply grid and the fill would cover the cells at this scale, so they are left out, to show cells,
# macros, wires and pins.
set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell"} {
    lappend hidden -display_option [list $control false]
}
save_image -width 2400 {*}$hidden $::env(IMAGE)
