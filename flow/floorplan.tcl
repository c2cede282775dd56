# ----------------------------------------------------------------------------
# floorplan.tcl : outline, rows, macros, taps, pins and blockages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_netlist
check_constraints
set block [ord::get_db_block]
set report [open $layout_dir/reports/floorplan.txt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# starting utilization counts the synthesized cells and the macros only
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $kit(site)] ne "NULL"} {
        set site [$lib findSite $kit(site)]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The outline was computed from the frozen netlist at the starting
# utilization and aspect of the specification, and is now fixed. The sizes
# that the present netlist would give are reported beside it.
set core_area  [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set sites      [expr {round(sqrt($core_area * $floorplan(aspect)) / $site_width)}]
set rows       [expr {round(sqrt($core_area / $floorplan(aspect)) / $row_height)}]
note [format "%-28s %12d x %d" "sites x rows from netlist" $sites $rows]
note [format "%-28s %12d x %d" "sites x rows, frozen" $floorplan(core_sites) $floorplan(core_rows)]
set core_width [expr {$floorplan(core_sites) * $site_width}]
set core_height [expr {$floorplan(core_rows) * $row_height}]

set margin_x   [expr {ceil($floorplan(die_margin) / $site_width) * $site_width}]
set margin_y   [expr {ceil($floorplan(die_margin) / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      $kit(site)
source $kit(platform)/make_tracks.tcl
set_routing_layers -signal $floorplan(signal)

note [format "%-28s %12.1f um2" "synthesized cell area" $cell_area]
note [format "%-28s %12.1f um2" "macro area" $macro_area]
note [format "%-28s %12.1f um2" "core area" [expr {$core_width * $core_height}]]
note [format "%-28s %12.2f %%" "starting utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
note [format "%-28s %12.2f x %.2f um" "core" $core_width $core_height]
note [format "%-28s %12.2f x %.2f um" "die" $die_width $die_height]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

set banks {}
foreach inst [instances_of $floorplan(bank_master)] {
    if {![regexp $floorplan(bank_pattern) [$inst getName] -> index]} {
        fail "bank macro [$inst getName] carries no bank index"
    }
    set bank($index) $inst
    lappend banks $index
}
if {[lsort -integer $banks] ne {0 1 2 3 4 5 6 7}} {
    fail "expected banks 0 to 7, found [lsort -integer $banks]"
}
set stores [instances_of $floorplan(store_master)]
if {[llength $stores] != 1} {
    fail "expected one store macro, found [llength $stores]"
}
set store [lindex $stores 0]

set bank_master [[ord::get_db] findMaster $floorplan(bank_master)]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

proc snap_sites {length} {
    global site_width
    return [expr {round($length / $site_width) * $site_width}]
}

# columns: outer gap, pair, centre channel, pair, outer gap
set outer_gap  [snap_sites $floorplan(outer_gap)]
set inner_gap  [snap_sites $floorplan(inner_gap)]
set channel    [expr {$core_width - 4 * $bank_width - 2 * $inner_gap - 2 * $outer_gap}]
if {$channel < $floorplan(channel_min)} {
    fail [format "centre channel of %.1f um is below %.1f um" $channel $floorplan(channel_min)]
}
set column_x [list \
    [expr {$core_lx + $outer_gap}] \
    [expr {$core_lx + $outer_gap + $bank_width + $inner_gap}] \
    [expr {$core_lx + $outer_gap + 2 * $bank_width + $inner_gap + $channel}] \
    [expr {$core_lx + $outer_gap + 3 * $bank_width + 2 * $inner_gap + $channel}]]

# Each row takes the position whose top edge is nearest 0.8 um above a
# multiple of 6.9 um. SRAM edges route clean at that offset and have
# overflowed at 2.5 and 3.6 um.
proc row_y {low high height} {
    global core_ly row_height floorplan
    set best ""
    set best_error 1e9
    for {set y [expr {ceil(($low - $core_ly) / $row_height) * $row_height + $core_ly}]} \
        {$y <= $high + 1e-6} {set y [expr {$y + $row_height}]} {
        set top [expr {$y + $height}]
        set offset [expr {fmod($top, $floorplan(edge_grid))}]
        set error [expr {abs($offset - $floorplan(edge_offset))}]
        if {$error < $best_error - 1e-9} {
            set best $y
            set best_error $error
        }
    }
    if {$best eq ""} {
        fail "no row position between $low and $high"
    }
    return $best
}

lassign $floorplan(strip_range) strip_min strip_max
set north_y [row_y [expr {$core_uy - $strip_max - $bank_height}] [expr {$core_uy - $strip_min - $bank_height}] $bank_height]
set south_y [row_y [expr {$core_ly + $strip_min}] [expr {$core_ly + $strip_max}] $bank_height]

foreach index $floorplan(north_banks) column {0 1 2 3} orient $floorplan(north_orient) {
    place_macro -macro_name [$bank($index) getName] -location [list [lindex $column_x $column] $north_y] \
        -orientation $orient -exact
}
foreach index $floorplan(south_banks) column {0 1 2 3} orient $floorplan(south_orient) {
    place_macro -macro_name [$bank($index) getName] -location [list [lindex $column_x $column] $south_y] \
        -orientation $orient -exact
}

# store at the east end of the band
set band_ly [expr {$south_y + $bank_height}]
set band_uy $north_y
set store_width  [microns [[$store getMaster] getWidth]]
set store_height [microns [[$store getMaster] getHeight]]
set store_x [expr {$core_ux - $floorplan(store_clear) - $store_width}]
set store_x [expr {$core_lx + floor(($store_x - $core_lx) / $site_width) * $site_width}]
set store_mid [expr {($band_ly + $band_uy - $store_height) / 2.0}]
set store_y [row_y [expr {$store_mid - 8 * $row_height}] [expr {$store_mid + 8 * $row_height}] $store_height]
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0 -exact

note [format "%-28s %12.2f um" "outer gap" $outer_gap]
note [format "%-28s %12.2f um" "inner gap" $inner_gap]
note [format "%-28s %12.2f um" "centre channel" $channel]
note [format "%-28s %12.2f um" "north strip" [expr {$core_uy - $north_y - $bank_height}]]
note [format "%-28s %12.2f um" "south strip" [expr {$south_y - $core_ly}]]
note [format "%-28s %12.2f um" "band height" [expr {$band_uy - $band_ly}]]
note [format "%-28s %12.2f um" "store clearance east" [expr {$core_ux - $store_x - $store_width}]]
foreach inst [concat [lmap index {0 1 2 3 4 5 6 7} {set bank($index)}] $store] {
    set box [$inst getBBox]
    set top [microns [$box yMax]]
    note [format "%-44s %-5s %9.2f %9.2f %9.2f %9.2f  top %+.2f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] $top \
        [expr {$top - floor($top / $floorplan(edge_grid)) * $floorplan(edge_grid)}]]
}

# legal, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [$block getCoreArea]
set macros [concat [lmap index {0 1 2 3 4 5 6 7} {set bank($index)}] $store]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    if {([$box xMin] - [$core_box xMin]) % [$site getWidth] || ([$box yMin] - [$core_box yMin]) % [$site getHeight]} {
        fail "[$inst getName] is off the site grid"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        fail "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Taps and supplies
# ----------------------------------------------------------------------------
tapcell \
    -distance       $floorplan(tap_distance) \
    -tapcell_master $kit(tap) \
    -halo_width_x   $floorplan(halo) \
    -halo_width_y   $floorplan(halo)
global_connect

# ----------------------------------------------------------------------------
# Root clock gates and macro pin drivers
# ----------------------------------------------------------------------------
# The clk_core root enters in the south channel, so the root gates sit in
# one row at the channel's mouth, where the band starts.
set gates [instances_of $floorplan(gate_master)]
set gate_width [microns [[[lindex $gates 0] getMaster] getWidth]]
set channel_mid [expr {[lindex $column_x 1] + $bank_width + $channel / 2.0}]
set gate_x [expr {$channel_mid - [llength $gates] * $gate_width / 2.0}]
set gate_y [expr {$band_ly + $floorplan(halo) + 2 * $row_height}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    place_near $gate $gate_x $gate_y
    set_dont_touch [$gate getName]
    set gate_x [expr {$gate_x + $gate_width}]
}

# Each switching address pin of a macro has its own strong inverter, which
# stands against the pin and keeps its size, with a buf_8 behind it. The
# macro's 40 ps limit is taken between 10 and 90% of the swing, the kit's
# transitions between 20 and 80%, so the inverter must switch in 30 ps of the
# kit's measure. It does that at the slow corner only into about 8.5 fF with
# an input under 50 ps, which a register over a long wire does not give.
# A mask pin is constant. Its inverter's output would still be timed at 41 ps
# behind a tie cell (run M1), so the pin gets a tie cell of its own at the
# pin instead, whose output does not switch.
set drivers 0
set predrivers 0
set ties 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] getName] ne $floorplan(driver)} {
            continue
        }

        # the driver's place against the pin, and the place behind it
        set pin [$iterm getBBox]
        set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set width [microns [[$driver getMaster] getWidth]]
        set reach [expr {$floorplan(halo) + $row_height}]
        if {abs([$pin yMin] - [$box yMin]) < [dbu 2]} {
            set place_x [expr {$pin_x - $width / 2}]
            set place_y [expr {$pin_y - $reach}]
            set behind_x $place_x
            set behind_y [expr {$place_y - $row_height}]
        } elseif {abs([$pin yMax] - [$box yMax]) < [dbu 2]} {
            set place_x [expr {$pin_x - $width / 2}]
            set place_y [expr {$pin_y + $reach}]
            set behind_x $place_x
            set behind_y [expr {$place_y + $row_height}]
        } elseif {abs([$pin xMin] - [$box xMin]) < [dbu 2]} {
            set place_x [expr {$pin_x - $floorplan(halo) - $width}]
            set place_y $pin_y
            set behind_x [expr {$place_x - $width}]
            set behind_y $pin_y
        } else {
            set place_x [expr {$pin_x + $floorplan(halo)}]
            set place_y $pin_y
            set behind_x [expr {$place_x + $width}]
            set behind_y $pin_y
        }

        set input [$driver findITerm A]
        set input_net [$input getNet]
        set source NULL
        foreach other [$input_net getITerms] {
            if {[$other isOutputSignal]} {
                set source $other
            }
        }

        # constant pin: a tie cell of the inverted value in the driver's place
        if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq $kit(tie)} {
            set level [expr {[[$source getMTerm] getName] eq "LO" ? "HI" : "LO"}]
            set tie_name [regsub {driver$} [$driver getName] {tie}]
            $input disconnect
            [$driver findITerm Y] disconnect
            odb::dbInst_destroy $driver
            set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $kit(tie)] $tie_name]
            [$tie findITerm $level] connect $net
            place_near $tie $place_x $place_y 1
            set_dont_touch $tie_name
            set_dont_touch [$net getName]
            incr ties
            continue
        }

        # switching pin: inverter at the pin, buf_8 behind it
        place_near $driver $place_x $place_y
        set inner_net [odb::dbNet_create [ord::get_db_block] "[$driver getName]_input"]
        $input disconnect
        $input connect $inner_net
        set buffer_name [regsub {driver$} [$driver getName] {predriver}]
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $floorplan(predriver)] $buffer_name]
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm X] connect $inner_net
        place_near $buffer $behind_x $behind_y
        set_dont_touch $buffer_name
        set_dont_touch [$driver getName]
        set_dont_touch [$inner_net getName]
        incr drivers
        incr predrivers
    }
}

# synthesis ties left without a load
foreach inst [instances_of $kit(tie)] {
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

note [format "%-28s %12d" "root clock gates" [llength $gates]]
note [format "%-28s %12d" "macro pin inverters" $drivers]
note [format "%-28s %12d" "buffers behind them" $predrivers]
note [format "%-28s %12d" "tie cells at mask pins" $ties]

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------
# Soft blockages keep the placer's logic out of the gaps, channel and strips,
# which carry the macro pins' routes; repair buffers may still go there.
proc soft_blockage {name lx ly ux uy} {
    global block
    set blockage [odb::dbBlockage_create $block [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
    $blockage setSoft
    note [format "%-28s %9.2f %9.2f %9.2f %9.2f" $name $lx $ly $ux $uy]
}

lassign $column_x x0 x1 x2 x3
set north_uy [expr {$north_y + $bank_height}]
set south_uy [expr {$south_y + $bank_height}]
foreach {row_ly row_uy} [list $north_y $north_uy $south_y $south_uy] side {north south} {
    soft_blockage "$side west outer gap"  $core_lx $row_ly $x0 $row_uy
    soft_blockage "$side west inner gap"  [expr {$x0 + $bank_width}] $row_ly $x1 $row_uy
    soft_blockage "$side centre channel"  [expr {$x1 + $bank_width}] $row_ly $x2 $row_uy
    soft_blockage "$side east inner gap"  [expr {$x2 + $bank_width}] $row_ly $x3 $row_uy
    soft_blockage "$side east outer gap"  [expr {$x3 + $bank_width}] $row_ly $core_ux $row_uy
}
soft_blockage "north strip" $core_lx $north_uy $core_ux $core_uy
soft_blockage "south strip" $core_lx $core_ly $core_ux $south_y

set clear $floorplan(store_clear)
set store_ux [expr {$store_x + $store_width}]
set store_uy [expr {$store_y + $store_height}]
soft_blockage "store west"  [expr {$store_x - $clear}] [expr {$store_y - $clear}] $store_x [expr {$store_uy + $clear}]
soft_blockage "store east"  $store_ux [expr {$store_y - $clear}] $core_ux [expr {$store_uy + $clear}]
soft_blockage "store south" $store_x [expr {$store_y - $clear}] $store_ux $store_y
soft_blockage "store north" $store_x $store_uy $store_ux [expr {$store_uy + $clear}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West and east pins face the band, north and south pins the centre channel.
set pin_clear $floorplan(pin_clear)
set channel_lx [expr {$x1 + $bank_width + $pin_clear}]
set channel_ux [expr {$x2 - $pin_clear}]
set region(west)  [format "left:%.2f-%.2f"   [expr {$band_ly + $pin_clear}] [expr {$band_uy - $pin_clear}]]
set region(east)  [format "right:%.2f-%.2f"  [expr {$band_ly + $pin_clear}] [expr {$store_y - $clear - $pin_clear}]]
set region(north) [format "top:%.2f-%.2f"    $channel_lx $channel_ux]
set region(south) [format "bottom:%.2f-%.2f" $channel_lx $channel_ux]

foreach edge {west east north south} {
    set ports {}
    foreach pattern $pins($edge) {
        set names {}
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
        if {![llength $names]} {
            fail "no port matches $pattern"
        }
        lappend ports {*}[lsort -dictionary $names]
    }
    set_io_pin_constraint -pin_names $ports -region $region($edge)
    set_io_pin_constraint -pin_names $ports -group -order
    note [format "%-28s %12d  %s" "$edge pins" [llength $ports] $region($edge)]
}
place_pins -hor_layers $floorplan(hor_pin) -ver_layers $floorplan(ver_pin)

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no pin"
    }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer, fixed beside its pin. Placed by
# the placer in the band, such buffers left long met4 wires from the pins
# that broke the antenna rule (run R2). Ports that nothing reads or drives
# yet (the scan ports) get theirs when the chains are stitched. The buffers
# come in at the die edge and are moved onto the core rows.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            fix_port_buffer $bterm $inst
            incr port_buffers
        }
    }
}
note [format "%-28s %12d" "port buffers" $port_buffers]

source [file join [file dirname [info script]] scan_replace.tcl]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Regions are made after scan replacement, which rebuilds every flop.
# Each capture bank's registers stay in a strip of the band along its
# macro's port-0 edge, so they are within reach of the macro pins; the
# read has half a cycle. Other logic may share the strip.
set depth $floorplan(bank_depth)
foreach index {0 1 2 3 4 5 6 7} {
    set box [$bank($index) getBBox]
    set name [$bank($index) getName]
    set prefix [string range $name 0 [expr {[string first $floorplan(bank_module) $name] + [string length $floorplan(bank_module)]}]]
    if {$index in $floorplan(north_banks)} {
        set ly [expr {[microns [$box yMin]] - $floorplan(halo) - $depth}]
    } else {
        set ly [expr {[microns [$box yMax]] + $floorplan(halo)}]
    }
    set bank_region [odb::dbRegion_create $block bank_$index]
    odb::dbBox_create $bank_region [$box xMin] [dbu $ly] [$box xMax] [dbu [expr {$ly + $depth}]]
    $bank_region setRegionType INCLUSIVE
    set members 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [$inst getPlacementStatus] eq "NONE"} {
            $bank_region addInst $inst
            incr members
        }
    }
    note [format "%-28s %12d cells  %9.2f %9.2f %9.2f %9.2f" "bank $index region" $members \
        [microns [$box xMin]] $ly [microns [$box xMax]] [expr {$ly + $depth}]]
}

# The gate enable registers sit beside the root gates that they drive.
lassign $floorplan(gate_region) width height
set gate_region [odb::dbRegion_create $block gate_enables]
set lx [expr {$channel_mid - $width / 2.0}]
odb::dbBox_create $gate_region [dbu $lx] [dbu [expr {$band_ly + $floorplan(halo)}]] \
    [dbu [expr {$lx + $width}]] [dbu [expr {$band_ly + $floorplan(halo) + $height}]]
$gate_region setRegionType INCLUSIVE
set members 0
foreach inst [$block getInsts] {
    if {[string first $floorplan(gate_module) [$inst getName]] == 0 && [$inst getPlacementStatus] eq "NONE"} {
        $gate_region addInst $inst
        incr members
    }
}
note [format "%-28s %12d cells  %9.2f %9.2f %9.2f %9.2f" "gate enable region" $members \
    $lx [expr {$band_ly + $floorplan(halo)}] [expr {$lx + $width}] [expr {$band_ly + $floorplan(halo) + $height}]]

close $report
save_stage 1_floorplan
