# ----------------------------------------------------------------------------
# global_route.tcl : global route on met1 to met4 and its congestion
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set gcell_file $layout_dir/reports/6_groute_gcells.txt
set layers     {met1 met2 met3 met4}

# ----------------------------------------------------------------------------
# Congestion picture
# ----------------------------------------------------------------------------
# The viewer cannot read the router's database, so this part runs in the
# viewer alone. It loads the placed DEF, which global routing leaves as it
# is, and the usage of each gcell that the route below writes out. The
# viewer saves no image until its window has been drawn once.
if {[info exists ::env(RXM_CONGESTION_PICTURE)]} {
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach lef $kit(macro_lefs) {
        read_lef $lef
    }
    read_def $::env(RXM_PICTURE_DEF)
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }

    set channel [open $gcell_file]
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            grid_x {
                $grid addGridPatternX {*}[lrange $line 1 3]
            }
            grid_y {
                $grid addGridPatternY {*}[lrange $line 1 3]
            }
            default {
                lassign $line name x y capacity usage
                set layer [[ord::get_db_tech] findLayer $name]
                $grid setCapacity $layer $x $y $capacity
                $grid setUsage $layer $x $y $usage
            }
        }
    }
    close $channel

    gui::pause 500
    gui::fit
    # The held-back share and the rails fill about 60% of every gcell, so
    # the colours start at 50%.
    gui::set_heatmap Routing DisplayMin 50
    gui::set_heatmap Routing DisplayMax 100
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild

    # macros, pins and the heat map; the cells would hide it
    set options {}
    foreach {control visible} {
        Nets/Power                        false
        Nets/Ground                       false
        Instances/StdCells/*              false
        Instances/Physical/*              false
        {Heat Maps/Routing Congestion}    true
    } {
        lappend options -display_option [list $control $visible]
    }
    set die [$block getDieArea]
    file delete $::env(RXM_PICTURE)
    save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] \
        -width $::env(RXM_PICTURE_WIDTH) {*}$options $::env(RXM_PICTURE)
    if {![file exists $::env(RXM_PICTURE)]} {
        fail "the viewer wrote no image"
    }
    exit
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
load_stage 5_detail
check_constraints
set block [ord::get_db_block]

# capacity held back on each layer, as the placer saw it
foreach name $layers {
    set_global_routing_layer_adjustment $name $route($name)
}

# Overflow is accepted here so that the reports are written, and the stage
# fails on it further down. The router prints its final table only when
# verbose. The route is not timing-driven, as in the routing stage.
tee -variable route_log [list global_route -allow_congestion -verbose -critical_nets_percentage 0 \
    -guide_file $layout_dir/6_groute.guide \
    -congestion_report_file $layout_dir/reports/6_groute_overflow.rpt]

# ----------------------------------------------------------------------------
# Congestion report
# ----------------------------------------------------------------------------
set report [open $layout_dir/reports/6_groute_congestion.rpt w]
puts $report "Global route of rxm on $floorplan(signal)"
foreach name $layers {
    puts $report [format "capacity held back on %-6s %3.0f%%" $name [expr {100.0 * $route($name)}]]
}
puts $report ""
puts $report [format "%-8s %10s %10s %9s %10s" layer resource demand usage overflow]

# the router's final table, one line a layer and the total
set table [string range $route_log [string first "Final congestion report" $route_log] end]
foreach name [concat $layers Total] {
    if {![regexp -line "^$name\\s+(\\d+)\\s+(\\d+)\\s+(\[0-9.\]+)%\\s+(\\d+)\\s*/\\s*(\\d+)\\s*/\\s*(\\d+)" \
            $table -> resource demand usage max_h max_v overflow]} {
        fail "no line for $name in the router's congestion table"
    }
    set layer_overflow($name) $overflow
    puts $report [format "%-8s %10d %10d %8.2f%% %10d" $name $resource $demand $usage $overflow]
}
puts $report ""
foreach line [split $route_log "\n"] {
    if {[regexp {GRT-(9010|9011)} $line]} {
        puts $report $line
    }
}

# gcells of the router's grid, as the picture draws them
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set channel [open $gcell_file w]
puts $channel "grid_x [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]"
puts $channel "grid_y [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]"
foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
        for {set y 0} {$y < [llength $grid_y]} {incr y} {
            puts $channel "$name $x $y [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]"
        }
    }
}
close $channel

# The columns of each bank row: inner gaps between the banks of a pair and
# the centre channel between the pairs.
foreach inst [instances_of $floorplan(bank_master)] {
    lappend row_banks([[$inst getBBox] yMin]) $inst
}
if {[llength [array names row_banks]] != 2} {
    fail "expected two bank rows, found [llength [array names row_banks]]"
}
set regions {}
foreach row_y [lsort -integer [array names row_banks]] side {south north} {
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_banks($row_y)]
    if {[llength $banks] != 4} {
        fail "expected four banks in the $side row, found [llength $banks]"
    }
    foreach {west east} {0 1 1 2 2 3} name {"west inner gap" "centre channel" "east inner gap"} {
        set west_box [[lindex $banks $west] getBBox]
        set east_box [[lindex $banks $east] getBBox]
        lappend regions [list "$side $name" [lindex $banks $west] [lindex $banks $east] \
            [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    }
}

proc gcells_within {lines low high} {
    set inside {}
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        if {[lindex $lines $index] >= $low && [lindex $lines [expr {$index + 1}]] <= $high} {
            lappend inside $index
        }
    }
    return $inside
}

# Usage counts the tracks that blockages and the held-back share take, so a
# gcell overflows above 100%. Pins are the macro pins with a net on the two
# edges that face the region.
puts $report ""
puts $report "Usage in the gaps and the channel, over the gcells wholly inside each"
puts $report [format "%-26s %5s %9s %6s %7s %7s %9s" region pins "width um" layer mean peak overflow]
foreach region $regions {
    lassign $region name west_bank east_bank lx ly ux uy
    set facing_pins 0
    foreach bank [list $west_bank $east_bank] edge [list $lx $ux] {
        foreach iterm [$bank getITerms] {
            if {[$iterm getNet] eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                continue
            }
            set pin [$iterm getBBox]
            if {abs([$pin xMin] - $edge) < [dbu 1] || abs([$pin xMax] - $edge) < [dbu 1]} {
                incr facing_pins
            }
        }
    }
    set columns [gcells_within $grid_x $lx $ux]
    set lines [gcells_within $grid_y $ly $uy]
    if {![llength $columns] || ![llength $lines]} {
        fail "no gcell lies inside the $name"
    }
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set used 0.0
        set total 0.0
        set peak 0.0
        set overflow 0.0
        foreach x $columns {
            foreach y $lines {
                set capacity [$grid getCapacity $layer $x $y]
                set usage [$grid getUsage $layer $x $y]
                set used [expr {$used + $usage}]
                set total [expr {$total + $capacity}]
                if {$capacity > 0 && $usage / $capacity > $peak} {
                    set peak [expr {$usage / $capacity}]
                }
                if {$usage > $capacity} {
                    set overflow [expr {$overflow + $usage - $capacity}]
                }
            }
        }
        puts $report [format "%-26s %5d %9.1f %6s %6.1f%% %6.1f%% %9.0f" $name $facing_pins [microns [expr {$ux - $lx}]] \
            $layer_name [expr {100.0 * $used / $total}] [expr {100.0 * $peak}] $overflow]
    }
}
close $report

# ----------------------------------------------------------------------------
# Timing with global route parasitics
# ----------------------------------------------------------------------------
# Clocks are ideal until the tree is built. The macros have a typical view
# only, so their arcs and the paths through them are estimates.
estimate_parasitics -global_routing

set timing_report $layout_dir/reports/6_groute_timing.rpt
set channel [open $timing_report w]
puts $channel [format "%-28s %.3f ns" "worst setup slack" [worst_slack -max]]
puts $channel [format "%-28s %.3f ns" "total negative slack" [total_negative_slack -max]]
foreach clock $scan(clocks) {
    set ends [find_timing_paths -path_delay max -from [get_clocks $clock] -to [get_clocks $clock] \
        -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
        puts $channel [format "%-28s %.3f ns" "worst slack in $clock" [get_property [lindex $ends 0] slack]]
    }
}
close $channel

# the worst paths of all groups, one to an endpoint
set ends [find_timing_paths -path_delay max -group_path_count $place(path_count) \
    -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 [expr {$place(path_count) - 1}]] {
    report_checks -path_delay max -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -fields {slew capacitance fanout} -digits 3 >> $timing_report
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
foreach name [concat $layers Total] {
    puts [format "%-28s %6d" "overflow $name" $layer_overflow($name)]
}
if {$layer_overflow(Total) > 0} {
    fail "global route overflows by $layer_overflow(Total) tracks, see $layout_dir/reports/6_groute_congestion.rpt"
}
save_stage 6_groute
