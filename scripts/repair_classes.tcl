# ----------------------------------------------------------------------------
# repair_classes.tcl : repair buffers and inverters, tree by tree
# ----------------------------------------------------------------------------
# Reads a stage from the clock tree on (RXM_STAGE) with propagated clocks, the
# constraints' 5% derates and reconvergence credit, in the four repair scenes
# (both modes at the slow and the fast corner), with wires estimated from the
# placement. For each tree of repair buffers and inverters (flow/repeaters.tcl)
# it writes the root's driver, the loads, their span, the start and end of the
# worst path through the root and the worst setup and hold slack through the
# tree as it stands. Then it judges the trees as the clock-tree stage does
# (repeater_prune without taking any out, margin RXM_REMOVE_MARGIN): with the
# trees out on trial and electrical repair run, a tree stays if that repair
# adds as many cells on its nets as it has, or if its root keeps less setup
# slack than the margin or misses hold in any scene. Output: RXM_CLASSES_OUT,
# one tab-separated line a tree, and RXM_CLASSES_OUT.paths, the worst paths
# through the roots of the worst trees of each outcome, on trial.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow common.tcl]
source [file join $script_dir .. flow corners.tcl]
source [file join $script_dir .. flow repeaters.tcl]

set stage  $::env(RXM_STAGE)
set out    $::env(RXM_CLASSES_OUT)
set margin [expr {[info exists ::env(RXM_REMOVE_MARGIN)] ? $::env(RXM_REMOVE_MARGIN) : 0.1}]

load_scenes $stage
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc root_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc path_ends {pin} {
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return [list - -]
    }
    set path [lindex $paths 0]
    return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "%-28s setup %8.3f hold %8.3f" "as it stands, $scene" \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# ----------------------------------------------------------------------------
# The trees as they stand
# ----------------------------------------------------------------------------
set trees [repeater_trees [repeater_cells]]
set info {}
foreach tree $trees {
    set root [dict get $tree root]
    set driver [root_driver $root]
    set driver_pin [repeater_pin $driver]
    lassign [location $driver] x0 y0
    set xs [list $x0]
    set ys [list $y0]
    set direct 0
    foreach load [dict get $tree loads] {
        lassign [location [lindex $load 0]] x y
        lappend xs $x
        lappend ys $y
        incr direct [expr {[[lindex $load 0] getNet] eq $root}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set inverters 0
    foreach member [dict get $tree members] {
        incr inverters [lindex $member 1]
    }
    lassign [repeater_slack $tree] late early
    lassign [path_ends $driver_pin] start end
    lappend info [dict create driver [get_full_name $driver_pin] master [[[$driver getInst] getMaster] getName] \
        members [lmap m [dict get $tree members] {lindex $m 0}] inverters $inverters \
        loads [llength [dict get $tree loads]] direct $direct \
        span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}] \
        late $late early $early start $start end $end]
}

# ----------------------------------------------------------------------------
# Judgement, as the clock-tree stage makes it
# ----------------------------------------------------------------------------
repeater_prune $margin 10 10 6 {estimate_parasitics -placement} 0
set rounds [tcl::mathfunc::max 0 {*}[lmap i [dict keys $::repeater_result] {dict get $::repeater_result $i round}]]
puts "judged in $rounds rounds"

# worst paths through the roots of each outcome, on a trial of the last round
set out_set [lmap i [dict keys $::repeater_result] {
    expr {[dict get $::repeater_result $i outcome] eq "out" ? $i : [continue]}}]
layout_trial_begin
repeater_remove_set $trees $out_set
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
set channel [open $out.paths w]
foreach outcome {out timing cells} {
    set members [lmap i [dict keys $::repeater_result] {
        expr {[dict get $::repeater_result $i outcome] eq $outcome ? $i : [continue]}}]
    set members [lsort -command {apply {{a b} {
        set la [dict get $::repeater_result $a late]
        set lb [dict get $::repeater_result $b late]
        expr {$la < $lb ? -1 : ($la > $lb ? 1 : 0)}
    }}} $members]
    foreach i [lrange $members 0 2] {
        set entry [lindex $info $i]
        set result [dict get $::repeater_result $i]
        puts $channel [format "== %s: tree of %s, %d cells, %d loads, span %.0f um, round %d, as it stands %.3f ns" \
            $outcome [dict get $entry driver] [llength [dict get $entry members]] [dict get $entry loads] \
            [dict get $entry span] [dict get $result round] [dict get $entry late]]
        if {$outcome eq "out"} {
            tee -variable text [list report_checks -through [repeater_pin [root_driver [dict get [lindex $trees $i] root]]] \
                -path_delay max -format full -no_line_splits -digits 3 -fields {fanout capacitance slew}]
            puts $channel $text
        }
    }
}
layout_trial_undo
# a tree that stays: the worst path through its root with it out as well,
# and electrical repair run, as the round that put it back saw it
foreach outcome {timing cells} {
    set members [lmap i [dict keys $::repeater_result] {
        expr {[dict get $::repeater_result $i outcome] eq $outcome ? $i : [continue]}}]
    set members [lsort -command {apply {{a b} {
        set la [dict get $::repeater_result $a late]
        set lb [dict get $::repeater_result $b late]
        expr {$la < $lb ? -1 : ($la > $lb ? 1 : 0)}
    }}} $members]
    foreach i [lrange $members 0 1] {
        layout_trial_begin
        repeater_remove_set $trees [concat $out_set [list $i]]
        estimate_parasitics -placement
        repair_design -slew_margin 10 -cap_margin 10
        estimate_parasitics -placement
        puts $channel "== $outcome, with the tree out: tree of [dict get [lindex $info $i] driver]"
        tee -variable text [list report_checks -through [repeater_pin [root_driver [dict get [lindex $trees $i] root]]] \
            -path_delay max -format full -no_line_splits -digits 3 -fields {fanout capacitance slew}]
        puts $channel $text
        layout_trial_undo
    }
}
close $channel

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set channel [open $out w]
puts $channel [join {driver master cells inverters loads direct span_um late early start end
                     round outcome added trial_late trial_early members} \t]
set index 0
foreach entry $info {
    set result [dict get $::repeater_result $index]
    set fields [list [dict get $entry driver] [dict get $entry master] [llength [dict get $entry members]]]
    foreach key {inverters loads direct} {
        lappend fields [dict get $entry $key]
    }
    lappend fields [format %.1f [dict get $entry span]] [format %.3f [dict get $entry late]] \
        [format %.3f [dict get $entry early]] [dict get $entry start] [dict get $entry end]
    lappend fields [dict get $result round] [dict get $result outcome] [dict get $result added] \
        [format %.3f [dict get $result late]] [format %.3f [dict get $result early]]
    lappend fields [join [dict get $entry members] ,]
    puts $channel [join $fields \t]
    incr index
}
close $channel
puts "wrote $out"
