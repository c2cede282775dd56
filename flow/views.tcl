# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the final block, one corner a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage     $::env(RXM_VIEWS_STAGE)
set views_dir $::env(RXM_VIEWS_DIR)
set corner    $::env(RXM_VIEWS_CORNER)
file mkdir $views_dir

proc check_written {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path was not written"
    }
    puts [format "%-40s %12d bytes" [file tail $path] [file size $path]]
}

# Keeps, in each supply port, the met5 shapes that lie on a strap across the
# whole die and drops the rest; fails if a supply net keeps no strap.
proc abstract_supply_pins {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    foreach name [list $::power(net) $::power(ground)] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "no supply port $name"
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set straps {}
        foreach shape $boxes {
            lassign $shape layer x0 y0 x1 y1
            if {$layer eq "met5" && $x0 <= [$die xMin] && $x1 >= [$die xMax]} {
                lappend straps [list $y0 $y1]
            }
        }
        if {![llength $straps]} {
            fail "supply port $name has no met5 strap across the die"
        }
        set kept {}
        set dropped {}
        foreach shape $boxes {
            lassign $shape layer x0 y0 x1 y1
            set on_strap 0
            foreach band $straps {
                if {$layer eq "met5" && $y0 >= [lindex $band 0] && $y1 <= [lindex $band 1]} {
                    set on_strap 1
                    break
                }
            }
            if {$on_strap} {
                lappend kept $shape
            } else {
                lappend dropped $shape
            }
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        set tech [ord::get_db_tech]
        foreach shape $kept {
            lassign $shape layer x0 y0 x1 y1
            odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        }
        puts "abstract pins of $name: [llength $kept] shapes on [llength $straps] straps, [llength $dropped] left out"
        foreach shape $dropped {
            lassign $shape layer x0 y0 x1 y1
            puts [format "  left out: %s (%.2f %.2f) (%.2f %.2f) um" $layer \
                [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
        }
    }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# One Liberty a session: with several corners loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
set_thread_count $::env(RXM_THREADS)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_liberty $::env(RXM_VIEWS_LIB)
foreach lib $::env(RXM_MACRO_LIBS) {
    read_liberty $lib
}
read_db $layout_dir/$stage.odb

# The port delays follow the tree's mean arrival once it is built.
set ::clock_tree_built $::env(RXM_VIEWS_TREE)
read_constraints
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------
# Every layer in use is blocked over the whole block, met5 with the supply
# straps too, and only the pin shapes stay open to the top.
if {$corner eq "common"} {
    # The supply pins are the met5 straps that run the die's width, which the
    # chip feeds at their ends. The grid also has short met5 pieces along the
    # core's top and bottom edges, over the SRAM halos, that join met4 straps
    # there; they are supply metal but no strap the chip can feed, so this
    # session (which saves nothing) takes them out of the pins, and the met5
    # obstruction covers them.
    abstract_supply_pins
    write_abstract_lef -bloat_occupied_layers $views_dir/rxm.lef
    check_written $views_dir/rxm.lef

    # fill cells have no function and are most of the instances
    write_verilog -remove_cells $kit(fillers) $views_dir/rxm.v
    check_written $views_dir/rxm.v

    write_sdc -digits 4 $views_dir/rxm_func.sdc
    check_written $views_dir/rxm_func.sdc
    exit 0
}

# the shift mode's constraints as applied, from a session that read them alone
if {$corner eq "shift"} {
    write_sdc -digits 4 $views_dir/rxm_shift.sdc
    check_written $views_dir/rxm_shift.sdc
    exit 0
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------
# Only a stage before routing may have open nets, whose pins keep their
# loads and nothing else.
if {$::env(RXM_VIEWS_ROUTED)} {
    extract_parasitics -ext_model_file $::env(RXM_VIEWS_RCX)
} else {
    extract_parasitics -ext_model_file $::env(RXM_VIEWS_RCX) -allow_connection_faults
}
write_spef $views_dir/rxm_$corner.spef
check_written $views_dir/rxm_$corner.spef

read_spef $views_dir/rxm_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The model stands for the block as the sign-off timer times it, which takes
# each input of a gate on its own, also where several carry one signal. The
# router's setting for that is kept with the other tool settings.
if {![info exists ::env(RXM_VIEWS_TIMER)] || ![file readable $::env(RXM_VIEWS_TIMER)]} {
    fail "RXM_VIEWS_TIMER does not name a readable file"
}
source $::env(RXM_VIEWS_TIMER)

write_timing_model -library_name rxm_$corner -cell_name rxm $views_dir/rxm_$corner.lib
check_written $views_dir/rxm_$corner.lib
