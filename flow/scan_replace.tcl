# ----------------------------------------------------------------------------
# scan_replace.tcl : every flop swapped for its scan twin
# ----------------------------------------------------------------------------

# The twin has two more pins, so each flop is rebuilt under its own name
# with its nets. Until the chains are stitched, SCD takes the flop's own
# output, which gives placement the chain's load, and SCE the scan enable.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
array set twin $scan(twins)
set replaced 0
set kept {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> family drive]} {
        continue
    }
    if {![info exists twin($family)]} {
        lappend kept "$master_name [$inst getName]"
        continue
    }
    set twin_master [[ord::get_db] findMaster sky130_fd_sc_hd__$twin($family)_$drive]
    if {$twin_master eq "NULL"} {
        fail "no scan twin of $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}_scan_q]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
}

global_connect
puts [format "%-28s %12d" "flops replaced" $replaced]
if {[llength $kept]} {
    fail "flops without a scan twin: [join $kept {, }]"
}
