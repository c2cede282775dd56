# ----------------------------------------------------------------------------
# report.tcl : setup timing and area of a placed stage
# ----------------------------------------------------------------------------

# Clocks are ideal until the tree is built. The macros have a typical view
# only, so their arcs and the paths through them are estimates.
estimate_parasitics -placement

set timing_report $layout_dir/reports/${stage}_timing.rpt
set worst [worst_slack -max]
set total [total_negative_slack -max]
set summary [open $layout_dir/reports/${stage}_summary.txt w]

proc record {channel name value} {
    puts $channel [format "%-28s %s" $name $value]
    puts [format "%-28s %s" $name $value]
}

record $summary "stage"                  $stage
record $summary "worst setup slack ns"   [format %.3f $worst]
record $summary "total negative slack ns" [format %.3f $total]
record $summary "setup goal ns"          $place(wns_goal)

# paths within one clock apart from the crossings, which the SDC bounds
foreach clock $scan(clocks) {
    set ends [find_timing_paths -path_delay max -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
        record $summary "worst slack in $clock ns" [format %.3f [get_property [lindex $ends 0] slack]]
    }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
record $summary "cells with taps"        $cells
record $summary "cell area um2"          [format %.1f $cell_area]
record $summary "utilization %"          [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# the worst paths of all groups, one to an endpoint
set ends [find_timing_paths -path_delay max -group_path_count $place(path_count) \
    -endpoint_path_count 1 -sort_by_slack]
set channel [open $timing_report w]
puts $channel [format "%-28s %.3f ns" "worst setup slack" $worst]
puts $channel [format "%-28s %.3f ns" "total negative slack" $total]
close $channel
foreach end [lrange $ends 0 [expr {$place(path_count) - 1}]] {
    report_checks -path_delay max -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -fields {slew capacitance fanout} -digits 3 >> $timing_report
}
