# ----------------------------------------------------------------------------
# repeaters.tcl : trees of repair buffers and inverters, and their removal
# ----------------------------------------------------------------------------
# A repeater tree is a net driven by a cell that repair did not add, with the
# buffers and inverters that repair hung on it and on their outputs. Taking a
# tree out joins every load of even inversion to the root net and every load
# of odd inversion to one inverter of the tree, kept and moved to the root.
# The clock networks, the scan-enable tree, port buffers and cells under
# dont_touch are never part of a tree. A tree with a port net inside it, or
# with a macro pin's predriver among its loads, is held as it is.

# trials that are taken back, from the place-and-route tool's own commands
source $::env(RXM_LAYOUT_TRIALS)

# names that timing-driven placement, electrical repair and setup repair give
# their buffers and inverters
set repeater(names)     {^(rebuffer|load_slew|max_cap|remap|split)[0-9]+$}
set repeater(buffers)   {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
set repeater(inverters) {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# buffers and inverters reached from these ports through buffers, inverters
# and clock gates
proc repeater_fanout_from {ports} {
    global repeater
    set block [ord::get_db_block]
    set seen [dict create]
    set frontier {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend frontier [$bterm getNet]
        }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]]} continue
            if {[regexp $repeater(buffers) $master] || [regexp {__s?dlclkp_[0-9]+$} $master]} {
                dict set seen [$inst getName] 1
                set out [repeater_output $inst]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    lappend frontier [$out getNet]
                }
            }
        }
    }
    return $seen
}

# the repair buffers and inverters that a tree may hold, as a dict of names
proc repeater_cells {} {
    global repeater
    set excluded [repeater_fanout_from {clk_core clk_smp pclk scan_en}]
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp $repeater(names) $name]} continue
        if {![regexp $repeater(buffers) [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch] || [dict exists $excluded $name]} continue
        set in [repeater_input $inst]
        set out [repeater_output $inst]
        if {$in eq "" || $out eq "" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} continue
        if {[llength [[$in getNet] getBTerms]] || [llength [[$out getNet] getBTerms]]} continue
        dict set cells $name $inst
    }
    return $cells
}

# The trees of the given cells: a list of dicts with the root net, the
# member cells (name, inverting, parity at the output), the loads (iterm,
# parity) and whether a port net lies inside, which keeps the tree whole.
proc repeater_trees {cells} {
    global repeater
    set roots [dict create]
    dict for {name inst} $cells {
        set net [[repeater_input $inst] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {$driver eq "" || ![dict exists $cells $driver]} {
            dict set roots [$net getName] $net
        }
    }
    set trees {}
    dict for {root_name root} $roots {
        set members {}
        set loads {}
        set blocked 0
        set stack [list [list $root 0]]
        while {[llength $stack]} {
            lassign [lindex $stack end] net parity
            set stack [lrange $stack 0 end-1]
            if {$net ne $root && [llength [$net getBTerms]]} {
                set blocked 1
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $cells $name]} {
                    set inverting [regexp $repeater(inverters) [[$inst getMaster] getName]]
                    set out_parity [expr {$parity ^ $inverting}]
                    lappend members [list $name $inverting $out_parity]
                    lappend stack [list [[repeater_output $inst] getNet] $out_parity]
                } else {
                    lappend loads [list $iterm $parity]
                    # the buffers ahead of a macro pin's driver set its input
                    # slew, and with it the pin's, whose 40 ps limit the
                    # layout's view of the macro lacks (run U8: a buf_6 for a
                    # bufbuf_8 took the store's addr1[7] to 44.7 ps)
                    if {[regexp {predriver$} $name]} {
                        set blocked 1
                    }
                }
            }
        }
        lappend trees [dict create root $root members $members loads $loads blocked $blocked]
    }
    return $trees
}

# Takes a tree out and returns the name of the inverter kept for loads of odd
# inversion, or "" where none was needed.
proc repeater_remove_tree {tree} {
    set block [ord::get_db_block]
    set root [dict get $tree root]
    set kept ""
    foreach member [dict get $tree members] {
        lassign $member name inverting out_parity
        if {$kept eq "" && $out_parity} {
            set odd 0
            foreach load [dict get $tree loads] {
                incr odd [lindex $load 1]
            }
            if {$odd} {
                set kept $name
            }
        }
    }
    set kept_net ""
    if {$kept ne ""} {
        set inst [$block findInst $kept]
        set in [repeater_input $inst]
        $in disconnect
        $in connect $root
        set kept_net [[repeater_output $inst] getNet]
    }
    set old_nets {}
    foreach load [dict get $tree loads] {
        lassign $load iterm parity
        set target [expr {$parity ? $kept_net : $root}]
        set net [$iterm getNet]
        if {$net ne $target} {
            lappend old_nets $net
            # a clock gate's enable may be under dont_touch, which holds the
            # cell, not the choice of its driver
            set inst [$iterm getInst]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $target
            $inst setDoNotTouch $touch
        }
    }
    foreach member [dict get $tree members] {
        set name [lindex $member 0]
        if {$name eq $kept} continue
        set inst [$block findInst $name]
        set out [[repeater_output $inst] getNet]
        if {$out ne $kept_net} {
            lappend old_nets $out
        }
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $old_nets] {
        if {$net ne $root && $net ne $kept_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $kept
}

# Worst setup and hold slack over the scenes at a tree's root driver and at
# its cells' outputs that still stand.
proc repeater_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
}

proc repeater_slack {tree} {
    set block [ord::get_db_block]
    set late 99.0
    set early 99.0
    set iterms {}
    foreach iterm [[dict get $tree root] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend iterms $iterm
        }
    }
    foreach member [dict get $tree members] {
        set inst [$block findInst [lindex $member 0]]
        if {$inst ne "NULL"} {
            lappend iterms [repeater_output $inst]
        }
    }
    foreach iterm $iterms {
        set pin [repeater_pin $iterm]
        foreach {property name} {slack_max late slack_min early} {
            set value [get_property $pin $property]
            if {$value ne "" && abs($value) < 1e6} {
                set $name [expr {min([set $name], $value)}]
            }
        }
    }
    return [list $late $early]
}

# Takes out the trees that are not worth their cells once the tree is built.
# Each round takes the trees out on trial and lets electrical repair with the
# given margins (percent) buffer what then breaks a slew or load limit. A
# tree falls short where that repair adds as many cells on its nets as the
# tree has, or where its root then keeps less than setup_margin of setup
# slack or misses hold, in any scene; those trees are put back, and the
# rounds go on until none falls short. The last set is then taken out for
# good; the caller's electrical repair buffers it as on trial. The
# parasitics are estimated by the given command. Returns the count of cells
# taken out and of inverters kept; with apply 0 it only judges. Each tree's
# outcome stays in ::repeater_result: the tree, the round, why it stays
# (cells, timing) or out, the cells that electrical repair added on trial,
# and the slack at its root on trial.
proc repeater_remove_set {trees out_set} {
    set block [ord::get_db_block]
    set kept_nets [dict create]
    foreach i $out_set {
        set kept [repeater_remove_tree [lindex $trees $i]]
        if {$kept ne ""} {
            dict set kept_nets $i [[repeater_output [$block findInst $kept]] getNet]
        }
    }
    return $kept_nets
}

proc repeater_new_cells {net before} {
    # new cells reached from a net through new cells
    set count 0
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![$iterm isInputSignal] || [dict exists $before $name] || [dict exists $seen $name]} continue
            dict set seen $name 1
            incr count
            set out [repeater_output $inst]
            if {$out ne "" && [$out getNet] ne "NULL"} {
                lappend stack [$out getNet]
            }
        }
    }
    return $count
}

proc repeater_prune {setup_margin slew_margin cap_margin rounds estimate {apply 1}} {
    set block [ord::get_db_block]
    set trees [repeater_trees [repeater_cells]]
    set ::repeater_result [dict create]
    set out_set {}
    set index 0
    foreach tree $trees {
        if {[dict get $tree blocked]} {
            dict set ::repeater_result $index [dict create tree $tree round 0 outcome held \
                added 0 late 99.0 early 99.0]
        } else {
            lappend out_set $index
        }
        incr index
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        layout_trial_begin
        set kept_nets [repeater_remove_set $trees $out_set]
        {*}$estimate
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        {*}$estimate
        set short_cells {}
        set short_timing {}
        foreach i $out_set {
            set tree [lindex $trees $i]
            set added [repeater_new_cells [dict get $tree root] $before]
            if {[dict exists $kept_nets $i]} {
                incr added [repeater_new_cells [dict get $kept_nets $i] $before]
            }
            lassign [repeater_slack $tree] late early
            set outcome out
            if {$added >= [llength [dict get $tree members]]} {
                lappend short_cells $i
                set outcome cells
            } elseif {$late < $setup_margin || $early < 0.0} {
                lappend short_timing $i
                set outcome timing
            }
            dict set ::repeater_result $i [dict create tree $tree round $round outcome $outcome \
                added $added late $late early $early]
        }
        layout_trial_undo
        set short [concat $short_cells $short_timing]
        set out_set [lmap i $out_set {expr {[lsearch -exact $short $i] < 0 ? $i : [continue]}}]
        puts [format "repeater trees round %d: %d no fewer cells, %d short of timing, %d out" $round \
            [llength $short_cells] [llength $short_timing] [llength $out_set]]
        if {![llength $short]} break
        if {$round == $rounds} {
            fail "repeater trees: $rounds rounds left trees short of the margins"
        }
    }
    set removed 0
    set kept 0
    if {!$apply} {
        return [list 0 0]
    }
    foreach i $out_set {
        set tree [lindex $trees $i]
        incr removed [llength [dict get $tree members]]
        if {[repeater_remove_tree $tree] ne ""} {
            incr kept
        }
    }
    {*}$estimate
    return [list $removed $kept]
}
