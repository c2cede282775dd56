# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of each clock branch
# ----------------------------------------------------------------------------
# Runs on one stage at one corner, as sign-off times it. A branch is the set
# of sinks behind one clock gate, or behind no gate at all (the free branch).
# Besides arrivals it gives the worst transition at each branch's register
# clock pins; at the typical corner it counts the pins over the sign-off
# limit of 150 ps, so that a tree plan can be judged on them after the tree
# stage with placement parasitics. The sign-off command's clocks check
# judges the routed, extracted block; this count is a figure, not a verdict.

source [file join [file dirname [info script]] common.tcl]

set stage   $::env(RXM_STAGE)
set corner  $::env(RXM_CORNER)
# Port registers may sit 2% of the core period from the mean arrival.
set limit   0.25
# insertion at the slow corner, derated, and the shift clocks' allowance
set insertion_limit 4.0
set follower_margin 0.3
# register clock-pin transition limit of the sign-off clocks check (typical)
set clock_slew_limit 0.150
set report  $layout_dir/reports/${stage}_clock_branches_$corner.rpt

set_thread_count $kit(threads)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
# The flow's settings carry the slow and fast Liberty; the typical one comes
# from the build's kit views.
if {$corner eq "typical"} {
    read_liberty $::env(RXM_TYPICAL_LIB)
} else {
    read_liberty $kit(${corner}_lib)
}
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
            [$iterm getInst] setDoNotTouch 0
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
            -buffer_name unbalance -net_name unbalance
    }
    estimate_parasitics -placement
}

# The check's own failing cases: buffers on the root net put every clk_core
# branch late together, and one inverter behind a gate turns its branch.
if {[info exists ::env(RXM_LATE_ROOT)]} {
    set root_net [[[ord::get_db_block] findBTerm clk_core] getNet]
    for {set count 0} {$count < 8} {incr count} {
        foreach iterm [$root_net getITerms] {
            [$iterm getInst] setDoNotTouch 0
        }
        insert_buffer -net [$root_net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
            -buffer_name late_root -net_name late_root
    }
    estimate_parasitics -placement
}
if {[info exists ::env(RXM_INVERT)]} {
    set gate [[ord::get_db_block] findInst $::env(RXM_INVERT)]
    if {$gate eq "NULL"} {
        fail "no instance $::env(RXM_INVERT)"
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set block [ord::get_db_block]
    set turned_net [odb::dbNet_create $block turned]
    set turned [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_1] turned]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $turned_net
        }
    }
    [$turned findITerm A] connect $gated_net
    [$turned findITerm Y] connect $turned_net
    set box [$gate getBBox]
    $turned setLocation [$box xMin] [$box yMin]
    $turned setPlacementStatus PLACED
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

# Inverters between the port and a sink's clock net. An odd count turns the
# sink's edges and the duty cycle that the half-cycle reads depend on.
proc inversions_of {net} {
    global inversion_cache
    if {[info exists inversion_cache($net)]} {
        return $inversion_cache($net)
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inverting [string match {*__*inv*} [[$inst getMaster] getName]]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
                    [[$input getMTerm] getName] in {A CLK}} {
                set count [expr {[inversions_of [$input getNet]] + $inverting}]
            }
        }
    }
    set inversion_cache($net) $count
    return $count
}

set block [ord::get_db_block]
set odd_sinks {}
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
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $arrival eq ""} {
        fail "[get_full_name $pin] has no arrival or transition"
    }
    set branch [branch_of $net]
    lappend sinks($clock,$branch) $arrival
    lappend slews($clock,$branch) $slew
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
    lappend kind_slews($kind) $slew
    if {$slew > $clock_slew_limit} {
        lappend slow_pins($clock,$branch) [get_full_name $pin]
        lappend kind_over($kind) [get_full_name $pin]
    }
    if {[inversions_of $net] % 2} {
        lappend odd_sinks [get_full_name $pin]
    }
    lappend clock_sinks($clock) $arrival
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set channel [open $report w]
puts $channel "Clock branches of $stage at the $corner corner, rise arrival at the sinks in ns,"
puts $channel "worst transition at their clock pins in ns"
if {[info exists ::env(RXM_SPEF)]} {
    puts $channel "parasitics: [file tail $::env(RXM_SPEF)]"
} else {
    puts $channel "parasitics: estimated from the placement"
}
puts $channel ""
puts $channel [format "%-9s %-44s %6s %7s %7s %7s %7s %7s %7s" clock branch sinks min mean max skew offset slew]
set slew_count 0
set slew_over 0
set slew_worst 0.0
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
        set worst_slew [tcl::mathfunc::max {*}$slews($key)]
        incr slew_count [llength $slews($key)]
        if {[info exists slow_pins($key)]} {
            incr slew_over [llength $slow_pins($key)]
        }
        set slew_worst [expr {max($slew_worst, $worst_slew)}]
        puts $channel [format "%-9s %-44s %6d %7.3f %7.3f %7.3f %7.3f %+7.3f %7.3f%s" $clock $branch [llength $values] \
            $low [mean $values] $high [expr {$high - $low}] $offset $worst_slew $verdict]
    }
    set low [tcl::mathfunc::min {*}$clock_sinks($clock)]
    set high [tcl::mathfunc::max {*}$clock_sinks($clock)]
    puts $channel [format "%-9s %-44s %6d %7.3f %7.3f %7.3f %7.3f" $clock "all sinks" [llength $clock_sinks($clock)] \
        $low $clock_mean $high [expr {$high - $low}]]
    puts $channel ""
}
puts $channel [format "branch means within %.3f ns of their clock's mean: %s" $limit \
    [expr {$misses ? "$misses MISS" : "PASS"}]]

set insertion_misses 0
if {$corner eq "slow"} {
    set core_mean [mean $clock_sinks(clk_core)]
    set verdict PASS
    if {$core_mean > $insertion_limit} {
        set verdict MISS
        incr insertion_misses
    }
    puts $channel [format "clk_core mean insertion %.3f ns, at most %.3f ns: %s" $core_mean $insertion_limit $verdict]
    foreach clock {clk_smp pclk} {
        set clock_mean [mean $clock_sinks($clock)]
        set verdict PASS
        if {$clock_mean > $core_mean + $follower_margin} {
            set verdict MISS
            incr insertion_misses
        }
        puts $channel [format "%s mean insertion %.3f ns, at most clk_core's plus %.3f ns: %s" $clock $clock_mean \
            $follower_margin $verdict]
    }
}
if {$corner eq "typical"} {
    puts $channel [format "sink clock pins over %.0f ps: %d of %d, worst %.1f ps (a figure; the sign-off clocks check judges the routed block)" \
        [expr {$clock_slew_limit * 1000}] $slew_over $slew_count [expr {$slew_worst * 1000}]]
    foreach kind {flop macro} label {"flip-flop" "SRAM macro"} {
        if {![info exists kind_slews($kind)]} {
            fail "no $label clock pins found"
        }
        set over [expr {[info exists kind_over($kind)] ? [llength $kind_over($kind)] : 0}]
        puts $channel [format "  %s clock pins: %d of %d over, worst %.1f ps" $label $over \
            [llength $kind_slews($kind)] [expr {[tcl::mathfunc::max {*}$kind_slews($kind)] * 1000}]]
    }
    foreach key [lsort [array names slow_pins]] {
        puts $channel [format "  %-54s %5d, such as %s" $key [llength $slow_pins($key)] [lindex $slow_pins($key) 0]]
    }
}
puts $channel [format "sinks behind an odd count of inverters: %d" [llength $odd_sinks]]
close $channel

set channel [open $report]
puts [read $channel]
close $channel
set failures {}
if {$misses} {
    lappend failures "$misses clock branches are more than $limit ns from their clock's mean arrival"
}
if {$insertion_misses} {
    lappend failures "$insertion_misses clocks over their mean insertion bound"
}
if {[llength $odd_sinks]} {
    lappend failures "[llength $odd_sinks] sinks behind an odd count of inverters, such as [lindex $odd_sinks 0]"
}
if {[llength $failures]} {
    foreach message [lrange $failures 0 end-1] {
        puts "LAYOUT FAIL: $message"
    }
    fail [lindex $failures end]
}
