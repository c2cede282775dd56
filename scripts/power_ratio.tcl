# ----------------------------------------------------------------------------
# power_ratio.tcl : standard-cell power of one activity window
# ----------------------------------------------------------------------------
# Run by OpenROAD from the repository root, which the SDC needs for the
# files that it sources. Inputs come from the environment (tools/power.mk).
# Any missing input or unread report ends the run with exit 1.

proc fail {message} {
    puts "POWER FAIL: $message"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    foreach path $::env($name) {
        if {![file readable $path]} {
            fail "$name: cannot read $path"
        }
    }
    return $::env($name)
}

set window  $::env(POWER_WINDOW)
set out_dir $::env(POWER_OUT)
file mkdir $out_dir
set_thread_count $::env(POWER_THREADS)

# ----------------------------------------------------------------------------
# Libraries, netlist and constraints
# ----------------------------------------------------------------------------
foreach lef [input_file POWER_LEFS] {
    read_lef $lef
}
foreach lib [input_file POWER_LIBS] {
    read_liberty $lib
}

set netlist [input_file POWER_NETLIST]
read_verilog $netlist
link_design rxm

set sdc [input_file POWER_SDC]
tee -variable sdc_log [list read_sdc $sdc]
if {[regexp -line {^.*(ERROR|Error).*$} $sdc_log line]} {
    fail "constraints: $line"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted parasitics where a SPEF is given, else an estimate from the
# placed DEF of the same stage with the platform's layer resistance and
# capacitance, as the layout flow estimates them.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    set spef [input_file POWER_SPEF]
    read_spef $spef
    set parasitics "read from $spef"
} else {
    set def [input_file POWER_DEF]
    read_def -incremental $def
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced > 0} {
        fail "$unplaced instances of the netlist have no place in $def"
    }
    source [input_file POWER_LAYER_RC]
    estimate_parasitics -placement
    set parasitics "estimated from the placement of $def"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
set activity [input_file POWER_ACTIVITY]
set scope    $::env(POWER_SCOPE)
switch -- [file extension $activity] {
    .vcd    { read_vcd -scope $scope $activity }
    .saif   { read_saif -scope $scope $activity }
    default { fail "activity $activity is neither VCD nor SAIF" }
}

set annotation_file $out_dir/$window.annotation.rpt
report_activity_annotation > $annotation_file
set annotated   ""
set unannotated ""
set handle [open $annotation_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(vcd|saif)\s+([0-9]+)\s*$} $line -> origin count]} {
        set annotated $count
    }
    if {[regexp {^\s*unannotated\s+([0-9]+)\s*$} $line -> count]} {
        set unannotated $count
    }
}
close $handle
# with nothing annotated the report has no line for the activity file
if {$unannotated eq ""} {
    fail "no annotation counts in $annotation_file"
}
if {$annotated eq ""} {
    set annotated 0
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# Registers and tree cells that each clock port and each clock gate reaches
# through buffers and inverters. A netlist with a clock tree is analyzed with
# propagated clocks, as the layout flow does once the tree is built, so that
# every register sees the slew of its tree; a placed netlist keeps ideal clocks.
proc branch_cells {net} {
    set sinks {}
    set tree  {}
    set nets  [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach driven $nets {
            foreach pin [get_pins -quiet -of_objects $driven -filter "direction == input"] {
                set inst [get_cells -of_objects $pin]
                set cell [get_lib_cells -of_objects $inst]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    lappend tree $inst
                    lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
                } else {
                    lappend sinks $inst
                }
            }
        }
        set nets $next
    }
    return [list $sinks $tree]
}

set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {$net eq ""} {
            fail "no net on clock source [get_full_name $source]"
        }
        lappend roots [get_full_name $source] $net
    }
}
foreach gate [get_cells -filter "ref_name =~ *__sdlclkp_*"] {
    lappend roots [get_full_name $gate] [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
}

set branches   {}
set tree_cells 0
foreach {name net} $roots {
    lassign [branch_cells $net] sinks tree
    lappend branches $name $sinks $tree
    incr tree_cells [llength $tree]
}
if {$tree_cells > 0} {
    set_propagated_clock [all_clocks]
    set clocks "propagated through $tree_cells tree cells"
} else {
    set clocks "ideal, no clock tree"
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
set power_file $out_dir/$window.power.rpt
report_power -digits 6 > $power_file
set handle [open $power_file]
foreach line [split [read $handle] \n] {
    set number {([-+0-9.eE]+)}
    if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+$number\\s+$number\\s+$number\\s+$number" \
            $line -> group internal switching leakage total]} {
        set power($group) [list $internal $switching $leakage $total]
    }
}
close $handle
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![info exists power($group)]} {
        fail "no $group line in $power_file"
    }
}

# standard cells: the total less the macros and pads
set kinds {internal switching leakage total}
foreach kind $kinds index {0 1 2 3} {
    set cells($kind) [expr {1e3 * ([lindex $power(Total) $index] - [lindex $power(Macro) $index]
                                   - [lindex $power(Pad) $index])}]
}

# ----------------------------------------------------------------------------
# Power by clock branch
# ----------------------------------------------------------------------------
# macros apart; a gated branch that is stopped shows leakage alone
proc cells_mw {insts} {
    set sum 0.0
    foreach inst $insts {
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
    return [expr {1e3 * $sum}]
}

set branch_power {}
foreach {name sinks tree} $branches {
    set registers 0
    foreach inst $sinks {
        if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            incr registers
        }
    }
    lappend branch_power [list $name $registers [llength $tree] [cells_mw $sinks] [cells_mw $tree]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $out_dir/$window.txt w]
proc record {channel key value} {
    puts $channel [format "%-28s %s" $key $value]
    puts [format "POWER %-28s %s" $key $value]
}

record $report window          $window
record $report netlist         $netlist
record $report activity        $activity
record $report scope           $scope
record $report parasitics      $parasitics
record $report clocks          $clocks
record $report corner          [file rootname [file tail [lindex $::env(POWER_LIBS) 0]]]
record $report pins_annotated  $annotated
record $report pins_total      [expr {$annotated + $unannotated}]
foreach group {Total Macro Sequential Combinational Clock} {
    foreach kind $kinds index {0 1 2 3} {
        record $report [string tolower $group]_${kind}_mw [format %.4f [expr {1e3 * [lindex $power($group) $index]}]]
    }
}
foreach kind $kinds {
    record $report cells_${kind}_mw [format %.4f $cells($kind)]
}
foreach branch $branch_power {
    lassign $branch name sinks tree sink_mw tree_mw
    record $report branch [format "%-32s sinks %6d  tree %4d  sinks_mw %8.4f  tree_mw %8.4f" \
                               $name $sinks $tree $sink_mw $tree_mw]
}
close $report
exit 0
