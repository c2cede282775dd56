# ----------------------------------------------------------------------------
# clock_tree.tcl : clock trees, timing and hold repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] repeaters.tcl]

load_scenes 5_detail
check_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# clk_core's branches run on inverter trunks to their taps, and the tree
# builder grows only the leaves below the taps and the clk_smp and pclk
# trees. The builder's wire estimate is the trunk's layer. The slew aim at
# the slow corner keeps register clock pins under 150 ps at the typical one,
# which reads about 0.6 times as fast (run R1: 265 ps slow, 157 ps typical).
# The routed leaves read longer than the estimate: with an aim of 0.2 ns,
# 16 pins of an analysis leaf reached 150.9 ps at typical (run L2).
set_wire_rc -clock -layer $cts(wire_layer)
source [file join [file dirname [info script]] clock_trunk.tcl]
set leaf_nets [expr {$cts(leaf_cell) eq "" ? $trunk_taps : {}}]
foreach clock {clk_smp pclk} {
    lappend leaf_nets [[[$block findBTerm $clock] getNet] getName]
}

pad_cells
clock_tree_synthesis \
    -clk_nets             $leaf_nets \
    -root_buf             $cts(root_buffer) \
    -buf_list             $cts(buffers) \
    -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -max_skew             $cts(max_skew) \
    -max_slew             $cts(max_slew)
set_propagated_clock [all_clocks]
detailed_placement
global_connect

# netlist of the tree alone, for the cell check
write_verilog $layout_dir/7_tree.v

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Branches with fewer sinks have fewer trunk levels, so each is brought to
# the latest branch's mean arrival by buffers at its head.
set ::clock_tree_built 1
estimate_parasitics -placement
proc branch_mean {name} {
    global branch_sinks
    set pins [get_pins $branch_sinks($name)]
    if {[llength $pins] != [llength $branch_sinks($name)]} {
        fail "branch $name: [llength $pins] of [llength $branch_sinks($name)] sinks found"
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set latest 0.0
foreach name [array names branch_sinks] {
    set latest [expr {max($latest, [branch_mean $name])}]
}
foreach name [lsort [array names branch_sinks]] {
    set head $branch_heads($name)
    set driver [lindex [lmap iterm [$head getITerms] {
        if {[$iterm isOutputSignal]} {set iterm} else continue
    }] 0]
    set box [[$driver getInst] getBBox]
    set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
    set added 0
    while {$latest - [branch_mean $name] > $cts(branch_tolerance)} {
        set kept {}
        foreach iterm [$head getITerms] {
            lappend kept [list [$iterm getInst] [[$iterm getInst] isDoNotTouch]]
            [$iterm getInst] setDoNotTouch 0
        }
        insert_buffer -net [$head getName] -buffer_cell $cts(delay_buffer) \
            -buffer_name ${name}_delay -net_name ${name}_delay -location $location
        foreach pair $kept {
            [lindex $pair 0] setDoNotTouch [lindex $pair 1]
        }
        estimate_parasitics -placement
        incr added
        if {$added > $cts(balance_limit)} {
            fail "$name stays [expr {$latest - [branch_mean $name]}] ns ahead of the latest branch"
        }
    }
    puts [format "%-28s %7.3f ns %3d delay buffers" $name [branch_mean $name] $added]
}
foreach inst [$block getInsts] {
    if {[string match *_delay* [$inst getName]] && [[$inst getMaster] getName] eq $cts(delay_buffer)} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Balance for scan shift
# ----------------------------------------------------------------------------
# In shift one tester clock drives all three ports, and its port budgets count
# from the mean arrival over every register. The sample and APB trees are far
# shorter than the core's, so each gets a chain of buffers at its root until
# its mean arrival comes within one buffer delay of the core's.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk_core func_slow]
foreach clock {clk_smp pclk} {
    set port [$block findBTerm $clock]
    set port_box [$port getBBox]
    set location [list [microns [$port_box xCenter]] [microns [$port_box yCenter]]]
    set added 0
    while {$core_mean - [mean_clock_arrival $clock func_slow] > $cts(balance_step)} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $cts(delay_buffer) \
            -buffer_name ${clock}_delay -net_name ${clock}_delay -location $location
        estimate_parasitics -placement
        incr added
        if {$added > $cts(balance_limit)} {
            fail "$clock stays [expr {$core_mean - [mean_clock_arrival $clock func_slow]}] ns ahead of clk_core"
        }
    }
    puts [format "%-28s %12d" "$clock delay buffers" $added]
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The budgets count from the mean arrival at the registers, which exists only
# now, so both modes are read again.
read_modes
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin)

# Timing-driven placement buffers nets twice while the placement is still
# rough and the clocks ideal, and the scan stitching's placement again. With
# the tree built and setup repaired, the trees of repair buffers and
# inverters are taken out where their roots keep the prune margin of setup
# slack and their hold in all four scenes, and where electrical repair
# buffers their nets with fewer cells than the tree had (flow/repeaters.tcl).
# Electrical repair then runs as on trial. Setup repair does not run again:
# it aims 1 to 1.5% of the period beyond its margin for the wires to come,
# and buffered again what the margin had let out (run U7: 5,990 cells at the
# tree against 5,849 without it); the routing stage's repair follows.
lassign [repeater_prune $cts(prune_margin) $place(slew_margin) $place(cap_margin) $cts(prune_rounds) \
    {estimate_parasitics -placement}] removed kept
puts [format "%-28s %12d" "repair cells taken out" $removed]
puts [format "%-28s %12d" "inverters kept" $kept]
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
optimize_mirroring
global_connect

tee -variable placement_log {check_placement -verbose}
if {[regexp {(?i)violation|error|overlap|unplaced} $placement_log]} {
    fail "placement is not legal\n$placement_log"
}
check_supplies

set stage 7_cts
source [file join [file dirname [info script]] report.tcl]
save_stage 7_cts
