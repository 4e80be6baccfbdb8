foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The supply grid would cover the cells at this scale, so it is left out, to show cells, macros and pins.
set hidden {}
foreach control {"Nets/Power" "Nets/Ground"} {
    lappend hidden -display_option [list $control false]
}
save_image -width 2400 {*}$hidden $::env(IMAGE)
