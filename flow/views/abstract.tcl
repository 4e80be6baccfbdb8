proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "abstract.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

# LIBRARIES
foreach lef [setting VIEWS_LEFS] {
    read_lef $lef
}

# DATABASE
set source [setting VIEWS_DB]
if {[file extension $source] eq ".def"} {
    read_def $source
} else {
    read_db $source
}

# ABSTRACT
# Every layer that the tile uses is closed over its whole outline apart from the pins, so the top routes over
# the tile only above M5 and never meets a gap in the tile's own wiring.
set out [setting VIEWS_LEF_OUT]
file mkdir [file dirname $out]
write_abstract_lef -bloat_occupied_layers $out
puts "abstract: [setting VIEWS_CELL] from $source to $out"
