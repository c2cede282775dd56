# ----------------------------------------------------------------------------
# clock_power.tcl : clock network power of one activity window
# ----------------------------------------------------------------------------
# Run by OpenROAD from the repository root with the inputs of
# power_ratio.tcl in the environment, and POWER_COVERAGE_PCT.
#
# Register clock pins are costed in two parts. The first is their share of
# the switching power of the clock nets, in proportion to their Liberty
# capacitance against the net's total (wire and pins). The second is the
# registers' internal power with the clock as traced and every other pin of
# the register held quiet, which the timer computes once the data, enable,
# scan, reset and output pins are given no transitions. What the registers
# take above that is the cost of their data and goes to the rest.

proc fail {message} {
    puts "CLOCK POWER FAIL: $message"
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

foreach name {POWER_WINDOW POWER_OUT POWER_SCOPE POWER_COVERAGE_PCT POWER_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set window  $::env(POWER_WINDOW)
set out_dir $::env(POWER_OUT)
file mkdir $out_dir
set_thread_count $::env(POWER_THREADS)

# ----------------------------------------------------------------------------
# Libraries, netlist, constraints and parasitics
# ----------------------------------------------------------------------------
foreach lef [input_file POWER_LEFS] {
    read_lef $lef
}
set libs [input_file POWER_LIBS]
foreach lib $libs {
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

# The split of wire and pin capacitance needs extracted parasitics.
set spef [input_file POWER_SPEF]
tee -variable spef_log [list read_spef $spef]
if {[regexp -line {^.*(ERROR|Error).*$} $spef_log line]} {
    fail "parasitics: $line"
}
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# supply of the cell library, for nets that no cell of the block drives
set handle [open [lindex $libs 0]]
set header [read $handle 65536]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply]} {
    fail "no nom_voltage in [lindex $libs 0]"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
set activity [input_file POWER_ACTIVITY]
set scope    $::env(POWER_SCOPE)
if {[file extension $activity] ne ".vcd"} {
    fail "activity $activity is not a VCD"
}
read_vcd -scope $scope $activity

set annotation_file $out_dir/clock_$window.annotation.rpt
report_activity_annotation > $annotation_file
set annotated   0
set unannotated ""
set handle [open $annotation_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*vcd\s+([0-9]+)\s*$} $line -> count]} {
        set annotated $count
    }
    if {[regexp {^\s*unannotated\s+([0-9]+)\s*$} $line -> count]} {
        set unannotated $count
    }
}
close $handle
if {$unannotated eq ""} {
    fail "no annotation counts in $annotation_file"
}
set pins_total [expr {$annotated + $unannotated}]
set coverage [expr {$pins_total > 0 ? 100.0 * $annotated / $pins_total : 0.0}]
if {$coverage < $::env(POWER_COVERAGE_PCT)} {
    fail [format "the VCD annotates %d of %d pins (%.2f%%, at least %s%% needed) under scope %s" \
              $annotated $pins_total $coverage $::env(POWER_COVERAGE_PCT) $scope]
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# Each branch starts at a clock port or at a root gate's GCLK and runs
# through buffers and inverters to its sinks. The gates are sinks of the
# clk_core port's branch, so that branch holds the tree ahead of the gates
# as well as the free branch.
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

proc is_macro {inst} {
    [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

proc pin_kind {pin} {
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return tree
    }
    if {[string match *__sdlclkp_* [get_property $inst ref_name]]} {
        return gate
    }
    if {[is_macro $inst]} {
        return macro
    }
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
        return register
    }
    return other
}

# nets, tree cells and loads by kind, of the branch that starts at net
proc branch_walk {net} {
    set nets  {}
    set tree  {}
    set loads [dict create tree {} gate {} macro {} register {} other {}]
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach driven $front {
            lappend nets $driven
            foreach pin [get_pins -quiet -of_objects $driven -filter "direction == input"] {
                set kind [pin_kind $pin]
                dict lappend loads $kind $pin
                if {$kind eq "tree"} {
                    set inst [get_cells -of_objects $pin]
                    lappend tree $inst
                    set output [get_pins -of_objects $inst -filter "direction == output"]
                    if {[get_property $output is_hierarchical] || [sta::Pin_net $output] ne "NULL"} {
                        lappend next [get_nets -of_objects $output]
                    }
                }
            }
        }
        set front $next
    }
    return [list $nets $tree $loads]
}

set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {$net eq ""} {
            fail "no net on clock source [get_full_name $source]"
        }
        lappend roots [get_full_name $source] $net {}
    }
}
set gates [get_cells -quiet -filter "ref_name =~ *__sdlclkp_*"]
foreach gate $gates {
    set name [regsub {\.u_icg$} [get_full_name $gate] {}]
    lappend roots $name [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] $gate
}
if {[llength $roots] == 0} {
    fail "the constraints define no clock"
}

# ----------------------------------------------------------------------------
# Power of the whole block
# ----------------------------------------------------------------------------
set power_file $out_dir/clock_$window.power.rpt
report_power -digits 6 > $power_file
set handle [open $power_file]
foreach line [split [read $handle] \n] {
    set number {([-+0-9.eE]+)}
    if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+$number\\s+$number\\s+$number\\s+$number" \
            $line -> group internal switching leakage total]} {
        set group_power($group) [list $internal $switching $leakage $total]
    }
}
close $handle
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![info exists group_power($group)]} {
        fail "no $group line in $power_file"
    }
}
set cells_total [expr {[lindex $group_power(Total) 3] - [lindex $group_power(Macro) 3] - [lindex $group_power(Pad) 3]}]
if {!($cells_total > 0.0)} {
    fail "standard-cell power is $cells_total W"
}

# ----------------------------------------------------------------------------
# Tree cells and nets by branch
# ----------------------------------------------------------------------------
proc density {pin} {
    lassign [get_property $pin activity] value duty origin
    if {![string is double -strict $value]} {
        fail "no activity on [get_full_name $pin]"
    }
    return [list $value $origin]
}

proc load_capacitance {pins} {
    set sum 0.0
    foreach pin $pins {
        set port [$pin liberty_port]
        if {$port eq "NULL"} {
            fail "no Liberty pin for [get_full_name $pin]"
        }
        set sum [expr {$sum + [$port capacitance $::scene max]}]
    }
    return $sum
}

set kinds_of_load {tree gate macro register other}
set branch_rows {}
set registers_by_branch [dict create]
set port_nets {}
set shared_roots {}
foreach {name net gate} $roots {
    lassign [branch_walk $net] nets tree loads

    # tree cells, with the root gate of a gated branch
    set cell_internal 0.0
    set cell_leakage  0.0
    set cells $tree
    if {$gate ne ""} {
        lappend cells $gate
    }
    foreach inst $cells {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        set cell_internal [expr {$cell_internal + $internal}]
        set cell_leakage  [expr {$cell_leakage + $leakage}]
    }

    # a gated branch passes only what the trace shows at its gate
    if {$gate ne ""} {
        lassign [density [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] value origin
        if {$origin ne "vcd"} {
            fail "GCLK of $name has activity of origin $origin, not from the VCD"
        }
    }

    # switching of each net, split in proportion to its capacitance
    foreach kind [concat wire $kinds_of_load] {
        set share($kind) 0.0
    }
    set register_share [dict create]
    set wire_capacitance 0.0
    foreach driven $nets {
        set wire  [$driven wire_capacitance $scene max]
        set total [$driven capacitance $scene max]
        if {!($total > 0.0)} {
            fail "net [get_full_name $driven] has no capacitance"
        }
        set driver [get_pins -quiet -of_objects $driven -filter "direction == output"]
        if {$driver eq ""} {
            # driven by the chip through the port
            set load [lindex [get_pins -of_objects $driven -filter "direction == input"] 0]
            lassign [density $load] value origin
            lappend port_nets [list [get_full_name $driven] $total [expr {0.5 * $total * $supply * $supply * $value}]]
            continue
        }
        set switching [lindex [sta::instance_power [get_cells -of_objects $driver] $scene] 1]
        set wire_capacitance [expr {$wire_capacitance + $wire}]
        set share(wire) [expr {$share(wire) + $switching * $wire / $total}]
        set net_loads [get_pins -quiet -of_objects $driven -filter "direction == input"]
        foreach pin $net_loads {
            set kind [pin_kind $pin]
            set part [expr {$switching * [load_capacitance [list $pin]] / $total}]
            set share($kind) [expr {$share($kind) + $part}]
            if {$kind eq "register"} {
                dict set register_share [get_full_name [get_cells -of_objects $pin]] $part
            }
        }
    }

    if {$gate eq "" && [llength [dict get $loads gate]] > 0} {
        lappend shared_roots $name [llength [dict get $loads gate]]
    }
    set registers {}
    foreach pin [dict get $loads register] {
        lappend registers [get_cells -of_objects $pin]
    }
    dict set registers_by_branch $name [list $registers $register_share]
    lappend branch_rows [list $name [llength $registers] [llength [dict get $loads macro]] [llength $tree] \
                             [expr {$gate ne ""}] $cell_internal $cell_leakage \
                             $share(wire) $share(tree) $share(gate) $share(macro) $share(register) $share(other) \
                             $wire_capacitance]
}

# ----------------------------------------------------------------------------
# Registers with their data held quiet
# ----------------------------------------------------------------------------
# All activities are read before any is set, because every set makes the
# timer propagate activity again on the next read.
set quiet_pins  {}
set quiet_duty  {}
set register_internal [dict create]
foreach {name row} $registers_by_branch {
    lassign $row registers register_share
    foreach inst $registers {
        dict set register_internal [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
        foreach pin [get_pins -of_objects $inst] {
            if {[dict exists $register_clock_pins [get_full_name $pin]]} {
                continue
            }
            lappend quiet_pins $pin
            lappend quiet_duty [lindex [get_property $pin activity] 1]
        }
    }
}
foreach pin $quiet_pins duty $quiet_duty {
    set_power_activity -pins $pin -activity 0 -duty $duty
}

set register_rows [dict create]
foreach {name row} $registers_by_branch {
    lassign $row registers register_share
    set quiet 0.0
    set traced 0.0
    foreach inst $registers {
        set quiet  [expr {$quiet + [lindex [sta::instance_power $inst $scene] 0]}]
        set traced [expr {$traced + [dict get $register_internal [get_full_name $inst]]}]
    }
    dict set register_rows $name [list $quiet $traced]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc mw {watts} {
    format %.4f [expr {1e3 * $watts}]
}

set report [open $out_dir/clock_$window.txt w]
proc record {channel key value} {
    puts $channel [format "%-30s %s" $key $value]
    puts [format "CLOCK POWER %-30s %s" $key $value]
}

record $report window         $window
record $report netlist        $netlist
record $report parasitics     $spef
record $report activity       $activity
record $report scope          $scope
record $report corner         [file rootname [file tail [lindex $libs 0]]]
record $report supply_v       $supply
record $report pins_annotated "$annotated of $pins_total"

# sums over the branches
foreach key {registers macros tree gates cell_internal cell_leakage wire tree_pins gate_pins macro_pins
             register_pins other_pins register_quiet register_traced} {
    set sum($key) 0.0
}
foreach row $branch_rows {
    lassign $row name registers macros tree gates cell_internal cell_leakage wire tree_pins gate_pins \
        macro_pins register_pins other_pins
    lassign [dict get $register_rows $name] register_quiet register_traced
    foreach key [array names sum] {
        set sum($key) [expr {$sum($key) + [set $key]}]
    }
}
set tree_cells    [expr {$sum(cell_internal) + $sum(cell_leakage)}]
set nets          [expr {$sum(wire) + $sum(tree_pins) + $sum(gate_pins) + $sum(macro_pins) + $sum(other_pins)}]
set register_cost [expr {$sum(register_pins) + $sum(register_quiet)}]
set network       [expr {$tree_cells + $nets + $register_cost}]
if {$network > $cells_total} {
    fail "clock network [mw $network] mW exceeds the standard cells' [mw $cells_total] mW"
}

puts $report ""
record $report tree_cells              "[expr {int($sum(tree))}] buffers and inverters, [expr {int($sum(gates))}] root gates"
record $report tree_cells_mw           [mw $tree_cells]
record $report nets_wire_mw            [mw $sum(wire)]
record $report nets_tree_pins_mw       [mw [expr {$sum(tree_pins) + $sum(gate_pins)}]]
record $report nets_macro_pins_mw      [mw $sum(macro_pins)]
record $report nets_other_pins_mw      [mw $sum(other_pins)]
record $report nets_mw                 [mw $nets]
record $report register_pins_share_mw  [mw $sum(register_pins)]
record $report register_quiet_mw       [mw $sum(register_quiet)]
record $report register_pins_mw        [mw $register_cost]
record $report clock_network_mw        [mw $network]
record $report rest_mw                 [mw [expr {$cells_total - $network}]]
record $report cells_total_mw          [mw $cells_total]
record $report timer_clock_group_mw    [mw [lindex $group_power(Clock) 3]]
record $report registers               "[expr {int($sum(registers))}], internal [mw $sum(register_traced)] mW as traced"
foreach port_net $port_nets {
    lassign $port_net net capacitance switching
    record $report port_net [format "%-10s %7.2f fF %8.4f mW, driven by the chip, not in the totals" \
                                 $net [expr {1e15 * $capacitance}] [expr {1e3 * $switching}]]
}

# one line a branch, in mW
puts $report ""
foreach {name count} $shared_roots {
    record $report shared_tree "$name drives $count root gates and its own registers through one tree"
}
puts $report [format "%-22s %6s %5s %5s %8s %9s %9s %9s %9s %9s" branch regs mems tree wire_pf cells wire pins \
                  registers total]
foreach row $branch_rows {
    lassign $row name registers macros tree gates cell_internal cell_leakage wire tree_pins gate_pins \
        macro_pins register_pins other_pins wire_capacitance
    lassign [dict get $register_rows $name] register_quiet register_traced
    set cells [expr {$cell_internal + $cell_leakage}]
    set pins  [expr {$tree_pins + $gate_pins + $macro_pins + $other_pins}]
    set clock_pins [expr {$register_pins + $register_quiet}]
    set line [format "%-22s %6d %5d %5d %8.3f %9s %9s %9s %9s %9s" $name $registers $macros [expr {$tree + $gates}] \
                  [expr {1e12 * $wire_capacitance}] [mw $cells] [mw $wire] [mw $pins] [mw $clock_pins] [mw [expr {$cells + $wire + $pins + $clock_pins}]]]
    puts $report $line
    puts "CLOCK POWER branch $line"
}
close $report
exit 0
