# ----------------------------------------------------------------------------
# antenna_list.tcl : antenna check of the routed DEF by OpenROAD
# ----------------------------------------------------------------------------
# The router's antenna check and OpenROAD's, which sign-off uses, disagreed
# on eight met4 nets while the flow read the kit's cell LEF (runs R3 and R4).
# This step lists whatever OpenROAD's check still finds on the routed DEF,
# and the finishing stage gives those pins diodes.

source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(RXM_LAYOUT)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $layout_dir/8_route.def
check_antennas -report_file $layout_dir/reports/8_route_antenna.rpt
if {![file exists $layout_dir/reports/8_route_antenna.rpt]} {
    puts "LAYOUT FAIL: no antenna report"
    exit 1
}
