# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_global
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------
# A clock pin is traced back through buffers, inverters and clock gates to
# the clock port that feeds it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {__sdlclkp_[0-9]+$} $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return ""
        }
    }
    return ""
}

# The driver of a data pin, looked for through buffers and inverters.
proc data_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return PORT
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return PORT
        }
        if {![regexp {__(buf|clkbuf|bufbuf|inv|clkinv|bufinv)_[0-9]+$} [[$driver getMaster] getName]]} {
            return $driver
        }
        set iterm [$driver findITerm A]
    }
    return PORT
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {__se?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni $scan(clocks)} {
        fail "scan flop [$inst getName] is clocked from '$port'"
    }
    set domain($inst) $port
    lappend flops $inst
}

# A synchronizer's first stage takes data from another domain, a port or a
# constant, or is the first register of a synchronizer wrapper. A chain must
# not end there.
foreach inst $flops {
    set source [data_source [$inst findITerm D]]
    if {[regexp $scan(first_stage) [$inst getName]]} {
        set first_stage($inst) 1
    } elseif {$source eq "PORT"} {
        set first_stage($inst) 1
    } elseif {[info exists domain($source)]} {
        set first_stage($inst) [expr {$domain($source) ne $domain($inst)}]
    } else {
        set first_stage($inst) [regexp {__conb_[0-9]+$} [[$source getMaster] getName]]
    }
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are ordered up one column and down the next, so both ends of a
# chain lie at the south edge, where its ports are.
proc serpentine {insts columns} {
    set xs [lmap inst $insts {lindex [location $inst] 0}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [expr {[tcl::mathfunc::max {*}$xs] + 1}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set column [expr {int(($x - $low) * $columns / ($high - $low))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

foreach inst $flops {
    lappend members($domain($inst)) $inst
}
foreach clock $scan(clocks) {
    if {![info exists members($clock)]} {
        fail "no scan flops on $clock"
    }
}

# clk_core flops are cut into columns of equal count, west to east
set by_x [lsort -integer -index 0 [lmap inst $members(clk_core) {list [lindex [location $inst] 0] $inst}]]
set per_chain [expr {int(ceil([llength $by_x] / double($scan(core_chains))))}]
for {set chain 0} {$chain < $scan(core_chains)} {incr chain} {
    set slice [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set chains($chain) [serpentine [lmap entry $slice {lindex $entry 1}] $scan(columns)]
}
set chains(6) [serpentine $members(clk_smp) 2]
set chains(7) [serpentine $members(pclk) 2]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    }
    return [$output getNet]
}

# Removes a net that drives nothing, with the buffers and ties behind it.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {__(buf_[0-9]+|conb_1)$} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$input_net ne "NULL"} {
            remove_dangling $input_net
        }
    }
    odb::dbNet_destroy $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $layout_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set order $chains($chain)

    # the last flop must not be a synchronizer's first stage
    if {$first_stage([lindex $order end])} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {!$first_stage([lindex $order $index])} {
                set last [lindex $order $index]
                set order [concat [lreplace $order $index $index] [list $last]]
                break
            }
        }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$scan_in getNet]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set scan_select [$inst findITerm SCE]
        $scan_select disconnect
        $scan_select connect $scan_enable
        set previous [output_net $inst]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        remove_dangling $old
    }
    $scan_out connect $previous

    set clock $scan(chain_clock)
    puts $report [format "chain %d  %-9s %6d flops  first %s  last %s" $chain [lindex $clock $chain] \
        [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    foreach inst $order {
        if {$domain($inst) ne [lindex $clock $chain]} {
            fail "chain $chain holds [$inst getName] of $domain($inst)"
        }
    }
}
close $report

# The scan ports join the logic only here, so each gets its buffer beside
# its pin now, as the floorplan gave the other ports theirs (run R2).
for {set chain 0} {$chain < 8} {incr chain} {
    foreach name {scan_in scan_out} {
        set bterm [$block findBTerm "$name\[$chain\]"]
        set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $kit(port_buffer) \
            -buffer_name ${name}_buffer -net_name ${name}_buffer]
        fix_port_buffer $bterm [$block findInst [get_name $buffer]]
    }
}

# ----------------------------------------------------------------------------
# Placement and repair of the new nets
# ----------------------------------------------------------------------------
global_connect
global_placement -incremental -timing_driven -routability_driven -density $place(density) \
    -routability_target_rc_metric $place(route_aim)
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
global_connect
check_constraints

check_supplies

set stage 4_scan
source [file join [file dirname [info script]] report.tcl]
save_stage 4_scan
