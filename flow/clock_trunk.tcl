# ----------------------------------------------------------------------------
# clock_trunk.tcl : clk_core root and the inverter trunks of its branches
# ----------------------------------------------------------------------------
# Sourced by the clock-tree stage ahead of the tree builder. With a leaf
# cell set, the trunk places clk_core's leaf cells as well, and the builder
# grows only the clk_smp and pclk trees; without one, the builder grows the
# leaves from the nets listed in trunk_taps.

set block [ord::get_db_block]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set trunk_taps {}
set trunk_cells 0
set trunk_nets {}
set leaf_count 0

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_ly [microns [$core yMin]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# A trunk cell never goes under a macro or its halo: a point there moves to
# the nearest free side.
proc clear_of_macros {x y} {
    global macro_boxes floorplan row_height
    set keep [expr {$floorplan(halo) + $row_height}]
    foreach box $macro_boxes {
        lassign $box lx ly ux uy
        if {$x < $lx - $keep || $x > $ux + $keep || $y < $ly - $keep || $y > $uy + $keep} {
            continue
        }
        set moves [list [list [expr {$x - $lx + $keep}] [expr {$lx - $keep}] $y] \
                        [list [expr {$ux + $keep - $x}] [expr {$ux + $keep}] $y] \
                        [list [expr {$y - $ly + $keep}] $x [expr {$ly - $keep}]] \
                        [list [expr {$uy + $keep - $y}] $x [expr {$uy + $keep}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Each trunk cell is fixed on the free sites nearest its point and kept from
# repair, and drives a clock net of its own.
proc trunk_cell {name master_name input x y} {
    global block trunk_cells
    lassign [clear_of_macros $x $y] x y
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $input
        } else {
            [$inst findITerm [$mterm getName]] connect $output
        }
    }
    place_near $inst $x $y
    set_dont_touch $name
    lappend ::trunk_nets ${name}_clock
    incr trunk_cells
    return $output
}

# A straight run of COUNT inverters from one point to another, the first at
# the start, or one stage on from it where LAST names the cell of the run's
# end. STOP, where given, places only that many of the cells. Returns the
# net of the last one placed.
# A stage shorter than short_reach drives too little wire for a clkinv_8,
# whose input would then cost more power than its drive saves.
proc trunk_run {prefix input from to count {last ""} {stop ""}} {
    global cts
    lassign $from x0 y0
    lassign $to x1 y1
    set stage [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $count}]
    set master [expr {$stage < $cts(short_reach) ? $cts(short_cell) : $cts(trunk_cell)}]
    set net $input
    # a run that ends in a tap's driver puts its last cell on the far point,
    # so that the driver carries only the tap's own spread
    set shift [expr {$last ne ""}]
    if {$stop eq ""} {
        set stop $count
    }
    for {set index 0} {$index < $stop} {incr index} {
        set fraction [expr {double($index + $shift) / $count}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        if {$index == $count - 1 && $last ne ""} {
            set master $last
        }
        set net [trunk_cell ${prefix}_$index $master $net $x $y]
    }
    return $net
}

proc stages_of {length} {
    global cts
    return [expr {max(1, int(ceil($length / $cts(trunk_stage))))}]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
proc sink_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [[$iterm getInst] getBBox]
    }
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc sinks_of {net skip} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $skip $iterm] < 0} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# the root gates are fixed and kept from repair since the floorplan
proc move_sinks {sinks net} {
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
}

# ----------------------------------------------------------------------------
# Trunk plan
# ----------------------------------------------------------------------------
# Each branch's sinks are cut in two across the longer side of their
# extent, level by level, until a part holds at most tap_sinks and the parts
# cover at most tap_area each on average, so every tap carries about the
# same load. A branch's limbs of one level get the inverter count of its longest
# limb, and its head run gets one more where needed, so that every path
# from the gate passes the same even count.
proc centroid {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [sink_point $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# The cut along the sorted points that leaves the costlier part cheapest,
# where a part costs its sink count over tap_sinks or its half-perimeter
# over tap_span, whichever is more. Dense parts are then cut near the
# median, and a sparse part's outliers go apart.
proc part_costs {points} {
    global cut_sinks cut_span
    set costs {}
    set count 0
    foreach point $points {
        lassign $point x y
        if {!$count} {
            lassign [list $x $x $y $y] lx ux ly uy
        }
        set lx [expr {min($lx, $x)}]
        set ux [expr {max($ux, $x)}]
        set ly [expr {min($ly, $y)}]
        set uy [expr {max($uy, $y)}]
        incr count
        lappend costs [expr {max($count / double($cut_sinks), ($ux - $lx + $uy - $ly) / $cut_span)}]
    }
    return $costs
}

proc best_split {points} {
    set count [llength $points]
    set ahead [part_costs $points]
    set behind [lreverse [part_costs [lreverse $points]]]
    set best 1
    set best_cost 1e9
    for {set index 1} {$index < $count} {incr index} {
        set cost [expr {max([lindex $ahead [expr {$index - 1}]], [lindex $behind $index])}]
        if {$cost < $best_cost - 1e-9 ||
                (abs($cost - $best_cost) <= 1e-9 && abs($index - $count / 2.0) < abs($best - $count / 2.0))} {
            set best $index
            set best_cost $cost
        }
    }
    return $best
}

proc plan_node {sinks depth} {
    if {$depth == 0} {
        return [list [centroid $sinks] $sinks {}]
    }
    if {[llength $sinks] == 1} {
        return [list [centroid $sinks] $sinks [list [plan_node $sinks [expr {$depth - 1}]]]]
    }
    set points {}
    foreach iterm $sinks {
        lappend points [concat [sink_point $iterm] [list $iterm]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set sorted [lmap point $points {lindex $point 2}]
    set half [best_split $points]
    set children [list [plan_node [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
                       [plan_node [lrange $sorted $half end] [expr {$depth - 1}]]]
    return [list [centroid $sinks] $sinks $children]
}

proc limb_lengths {node level} {
    global limb_length
    lassign $node point sinks children
    foreach child $children {
        set child_point [lindex $child 0]
        set length [expr {abs([lindex $point 0] - [lindex $child_point 0]) +
                          abs([lindex $point 1] - [lindex $child_point 1])}]
        if {![info exists limb_length($level)] || $limb_length($level) < $length} {
            set limb_length($level) $length
        }
        limb_lengths $child [expr {$level + 1}]
    }
}

proc grow_limbs {prefix net node level} {
    global limb_stages trunk_taps
    lassign $node point sinks children
    if {![llength $children]} {
        if {$::cts(leaf_cell) eq ""} {
            move_sinks $sinks $net
        } else {
            leaf_clusters $prefix $net [leaf_plan $sinks]
        }
        lappend trunk_taps [$net getName]
        return
    }
    foreach child $children side {0 1} {
        if {$child ne ""} {
            limb_to ${prefix}$side ${prefix}$side $net $point $child $limb_stages($level) [expr {$level + 1}]
        }
    }
}

# The run of COUNT cells from a point to a node, and what grows from there.
proc limb_to {run_prefix grow_prefix net from node count level} {
    global cts trunk_taps
    lassign $node point sinks children
    set last [tap_driver $node]
    if {$last ne "" && ([llength [leaf_plan $sinks]] > $cts(tap_leaves) ||
                        [half_perimeter $sinks] > $cts(tap_split_span))} {
        # a tap with more leaf cells or a wider spread than one driver
        # serves gets two, one for each half of its sinks, on the run's
        # last stage
        set upstream [trunk_run $run_prefix $net $from $point $count $last [expr {$count - 1}]]
        foreach half [lindex [plan_node $sinks 1] 2] part {0 1} {
            set half_sinks [lindex $half 1]
            set driver [trunk_cell ${run_prefix}_tap$part $last $upstream {*}[centroid $half_sinks]]
            leaf_clusters ${run_prefix}_tap$part $driver [leaf_plan $half_sinks]
            lappend trunk_taps [$driver getName]
        }
        return
    }
    grow_limbs $grow_prefix [trunk_run $run_prefix $net $from $point $count $last] $node $level
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# With a leaf cell set, a tap's sinks are cut the same way, again and again,
# until every cluster holds at most leaf_sinks and spans at most leaf_span
# in half-perimeter, and each cluster gets a leaf cell at its centroid on
# the tap's net, which a clkinv_8 drives; a tap with more than tap_leaves
# of them, or whose sinks span more than tap_split_span in half-perimeter,
# gets two drivers, one for each half. A cluster of at most
# leaf_small_sinks gets the smaller leaf_small_cell, which must invert as the
# leaf cell does. An inverting leaf cell counts in
# the branch's inverter count. The leaf cells are left to repair, which may
# size them. Without one, the tree builder grows the leaves from the taps.
proc leaf_inverts {} {
    global cts
    if {$cts(leaf_cell) eq ""} {
        return 0
    }
    set inverts {}
    foreach name [list $cts(leaf_cell) $cts(leaf_small_cell)] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no leaf cell $name"
        }
        lappend inverts [expr {[$master findMTerm Y] ne "NULL"}]
    }
    if {[lindex $inverts 0] != [lindex $inverts 1]} {
        error "leaf cells $cts(leaf_cell) and $cts(leaf_small_cell) differ in polarity"
    }
    return [lindex $inverts 0]
}

proc half_perimeter {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [sink_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc leaf_parts {sinks} {
    global cts
    if {[llength $sinks] == 1 ||
            ([llength $sinks] <= $cts(leaf_sinks) && [half_perimeter $sinks] <= $cts(leaf_span))} {
        return [list $sinks]
    }
    set parts {}
    foreach child [lindex [plan_node $sinks 1] 2] {
        set parts [concat $parts [leaf_parts [lindex $child 1]]]
    }
    return $parts
}

proc leaf_plan {sinks} {
    global cts cut_sinks cut_span
    lassign [list $cut_sinks $cut_span] tap_sinks tap_span
    lassign [list $cts(leaf_sinks) $cts(leaf_span)] cut_sinks cut_span
    set clusters [leaf_parts $sinks]
    lassign [list $tap_sinks $tap_span] cut_sinks cut_span
    return $clusters
}

# The cell that ends the run to a node: the run's own cell on a limb that
# branches again or feeds the builder, else a clkinv_8 as the tap's driver.
proc tap_driver {node} {
    global cts
    if {[llength [lindex $node 2]] || $cts(leaf_cell) eq ""} {
        return ""
    }
    return $cts(trunk_cell)
}

proc leaf_clusters {prefix net clusters} {
    global cts block leaf_count
    set index 0
    foreach cluster $clusters {
        lassign [centroid $cluster] x y
        lassign [clear_of_macros $x $y] x y
        set name ${prefix}_leaf$index
        set master [[ord::get_db] findMaster $cts(leaf_cell)]
        if {[llength $cluster] <= $cts(leaf_small_sinks)} {
            set master [[ord::get_db] findMaster $cts(leaf_small_cell)]
        }
        set inst [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $net
            } else {
                [$inst findITerm [$mterm getName]] connect $output
            }
        }
        place_near $inst $x $y
        move_sinks $cluster $output
        incr index
        incr leaf_count
    }
}

proc trunk_branch {name head_net head_point sinks} {
    global cts limb_length limb_stages branch_sinks branch_heads
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [sink_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) *
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set depth 0
    while {[llength $sinks] > $cts(tap_sinks) * (1 << $depth) || $area > $cts(tap_area) * (1 << $depth)} {
        incr depth
    }
    set ::cut_sinks $cts(tap_sinks)
    set ::cut_span $cts(tap_span)
    set tree [plan_node $sinks $depth]
    array unset limb_length
    array unset limb_stages
    limb_lengths $tree 0
    set total 0
    for {set level 0} {$level < $depth} {incr level} {
        set limb_stages($level) [stages_of $limb_length($level)]
        incr total $limb_stages($level)
    }
    set root [lindex $tree 0]
    set head [stages_of [expr {abs([lindex $head_point 0] - [lindex $root 0]) +
                              abs([lindex $head_point 1] - [lindex $root 1])}]]
    set leaf [leaf_inverts]
    if {($head + $total + $leaf) % 2} {
        incr head
    }
    limb_to ${name}_trunk ${name}_trunk_ $head_net $head_point $tree $head 0
    set branch_sinks($name) [lmap iterm $sinks {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set branch_heads($name) $head_net
    puts [format "%-28s %6d sinks %3d taps %3d inverters a path" $name [llength $sinks] [expr {1 << $depth}] \
        [expr {$head + $total + $leaf}]]
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------
# An inverter pair carries the pin to the gate row, whose root net then
# spans only the twelve gates and the free branch's driver.
set port [$block findBTerm clk_core]
set root_net [$port getNet]
set pin_box [$port getBBox]
set pin_point [list [microns [$pin_box xCenter]] [expr {$core_ly + $row_height}]]
set gates [instances_of $floorplan(gate_master)]
set gate_lx 1e9
set gate_ux -1e9
set gate_y 0
set gate_clocks {}
foreach gate $gates {
    set box [$gate getBBox]
    set gate_lx [expr {min($gate_lx, [microns [$box xMin]])}]
    set gate_ux [expr {max($gate_ux, [microns [$box xMax]])}]
    set gate_y [microns [$box yMin]]
    lappend gate_clocks [$gate findITerm CLK]
}
set row_point [list [expr {($gate_lx + $gate_ux) / 2.0}] [expr {$gate_y + $row_height}]]

set free_sinks [sinks_of $root_net $gate_clocks]
set pin_inverter [trunk_cell clk_core_root_0 $cts(trunk_cell) $root_net {*}$pin_point]
set root [trunk_cell clk_core_root_1 $cts(trunk_cell) $pin_inverter {*}$row_point]
move_sinks $gate_clocks $root
set free_head [trunk_cell clk_core_free_driver $cts(free_driver) $root {*}$row_point]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
trunk_branch clk_core_free $free_head $row_point $free_sinks
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set gated [[$gate findITerm GCLK] getNet]
    set name [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_icg$} [$gate getName] {}] _]
    set box [$gate getBBox]
    set head [list [microns [$box xCenter]] [expr {[microns [$box yMin]] + $row_height}]]
    trunk_branch $name $gated $head [sinks_of $gated {}]
}

# repair leaves the trunk alone
foreach name $trunk_nets {
    if {$name ne [$free_head getName] && ($cts(leaf_cell) ne "" || [lsearch -exact $trunk_taps $name] < 0)} {
        set_dont_touch [get_nets $name]
    }
}

puts [format "%-28s %12d" "trunk cells" $trunk_cells]
puts [format "%-28s %12d" "trunk taps" [llength $trunk_taps]]
puts [format "%-28s %12d" "leaf buffers" $leaf_count]
