source flow/common/setup.tcl

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stage_error "$name is not set"
    }
    return [string trim $::env($name)]
}

# INPUTS
set mode [setting FLOW_COMPARE_MODE]
set level(sdc) constraints/$level(top)/$mode.sdc
set spef [setting FLOW_COMPARE_SPEF]
foreach file [concat $stage_in $spef $level(sdc) $level(libs) $level(libs_fast)] {
    if {![file isfile $file]} {
        stage_error "missing $file"
    }
}

# SESSION OF THE FINAL STAGE
# The final stage reads back the one SPEF that it extracted, for both corners.
set ::clock_tree_built 1
open_stage {slow fast}
read_spef $spef

# ENDPOINTS
# One line a path end, as each path group gives it: hold at the fast corner, setup at the slow one.
set lines [list "mode $mode" "database $stage_in" "spef $spef" "sdc $level(sdc)" "units ps"]
foreach {side corner} {min fast max slow} {
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [$end pin]
        set start [get_property $end startpoint]
        lappend lines [join [list slack $side [$end check_role] $corner [format %.4f [expr {[$end slack] * 1e12}]] \
            [get_full_name $pin] [get_full_name $start] [expr {[$start is_top_level_port] ? 1 : 0}]] \t]
    }
    lappend lines [join [list worst $side all [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e12}]] [llength $ends]] \t]
}
lappend lines done

# REPORT
# Written whole at the end, so that a session that stops leaves no list behind.
set out $stage_out.tsv
file mkdir [file dirname $out]
set file [open $out.tmp w]
puts $file [join $lines \n]
close $file
file rename -force $out.tmp $out
puts "endpoint slacks of $mode: [lsearch -all -inline -glob $lines worst*]"
