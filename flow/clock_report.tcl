# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of each clock branch
# ----------------------------------------------------------------------------
# Runs on one stage at one corner, as sign-off times it. A branch is the set
# of sinks behind one clock gate, or behind no gate at all (the free branch).

source [file join [file dirname [info script]] common.tcl]

set stage   $::env(RXM_STAGE)
set corner  $::env(RXM_CORNER)
# Port registers may sit 2% of the core period from the mean arrival.
set limit   0.25
set report  $layout_dir/reports/${stage}_clock_branches_$corner.rpt

set_thread_count $kit(threads)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_liberty $kit(${corner}_lib)
foreach lib $::env(RXM_MACRO_LIBS) {
    read_liberty $lib
}
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(RXM_SDC)
set_propagated_clock [all_clocks]
source $kit(platform)/setRC.tcl
if {[info exists ::env(RXM_SPEF)]} {
    read_spef $::env(RXM_SPEF)
} else {
    estimate_parasitics -placement
}

# The check's own failing case: buffers behind one gate put its branch late.
if {[info exists ::env(RXM_UNBALANCE)]} {
    set gate [[ord::get_db_block] findInst $::env(RXM_UNBALANCE)]
    if {$gate eq "NULL"} {
        fail "no instance $::env(RXM_UNBALANCE)"
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    for {set count 0} {$count < 4} {incr count} {
        set loads {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
            -buffer_name unbalance -net_name unbalance
    }
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Branch of each sink
# ----------------------------------------------------------------------------
# Walks from a sink's clock net back through buffers and inverters to the
# first clock gate or to the port.
proc branch_of {net} {
    global branch_cache floorplan
    if {[info exists branch_cache($net)]} {
        return $branch_cache($net)
    }
    set branch ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $floorplan(gate_master)} {
            set branch [$inst getName]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set branch [branch_of [$input getNet]]
                }
            }
        }
    }
    if {$branch eq ""} {
        if {[llength [$net getBTerms]] == 0} {
            fail "clock net [$net getName] has neither a driver nor a port"
        }
        set branch free
    }
    set branch_cache($net) $branch
    return $branch
}

set block [ord::get_db_block]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] getName] eq $floorplan(gate_master)} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] has [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set net [[$inst findITerm [get_name [get_property $pin liberty_port]]] getNet]
    set arrival [get_property $pin arrival_max_rise]
    lappend sinks($clock,[branch_of $net]) $arrival
    lappend clock_sinks($clock) $arrival
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set channel [open $report w]
puts $channel "Clock branches of $stage at the $corner corner, rise arrival at the sinks in ns"
puts $channel ""
puts $channel [format "%-9s %-44s %6s %7s %7s %7s %7s %7s" clock branch sinks min mean max skew offset]
set misses 0
foreach clock [lsort [array names clock_sinks]] {
    set clock_mean [mean $clock_sinks($clock)]
    foreach key [lsort [array names sinks $clock,*]] {
        set values $sinks($key)
        set branch [lindex [split $key ,] 1]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set offset [expr {[mean $values] - $clock_mean}]
        set verdict ""
        if {abs($offset) > $limit} {
            set verdict "  MISS"
            incr misses
        }
        puts $channel [format "%-9s %-44s %6d %7.3f %7.3f %7.3f %7.3f %+7.3f%s" $clock $branch [llength $values] \
            $low [mean $values] $high [expr {$high - $low}] $offset $verdict]
    }
    set low [tcl::mathfunc::min {*}$clock_sinks($clock)]
    set high [tcl::mathfunc::max {*}$clock_sinks($clock)]
    puts $channel [format "%-9s %-44s %6d %7.3f %7.3f %7.3f %7.3f" $clock "all sinks" [llength $clock_sinks($clock)] \
        $low $clock_mean $high [expr {$high - $low}]]
    puts $channel ""
}
puts $channel [format "branch means within %.3f ns of their clock's mean: %s" $limit \
    [expr {$misses ? "$misses MISS" : "PASS"}]]
close $channel

set channel [open $report]
puts [read $channel]
close $channel
if {$misses} {
    fail "$misses clock branches are more than $limit ns from their clock's mean arrival"
}
