foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# A picture for the documents is kept small by its width in pixels; the others are drawn at 50 nm a pixel.
if {[info exists ::env(PICTURE_WIDTH)]} {
    save_image -width $::env(PICTURE_WIDTH) $::env(IMAGE)
} else {
    save_image -resolution 0.05 $::env(IMAGE)
}
