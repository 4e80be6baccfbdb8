# Prints the settings that one stage reads, with the content hash of every file that a setting names.
# make hashes this text into the stage key, so a change to another stage's settings rebuilds nothing here.
package require sha256

lassign $argv config stage
source $config

foreach group [list level $stage] {
    if {![array exists $group]} continue
    foreach name [lsort [array names $group]] {
        set value [set ${group}($name)]
        puts "$group\($name\) $value"
        foreach word $value {
            if {[file isfile $word]} {
                puts "  $word [sha2::sha256 -hex -file $word]"
            }
        }
    }
}
