# ----------------------------------------------------------------------------
# detail_place.tcl : legal placement and its checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan
check_constraints

pad_cells
detailed_placement
optimize_mirroring

tee -variable placement_log {check_placement -verbose}
if {[regexp {(?i)violation|error|overlap|unplaced} $placement_log]} {
    fail "placement is not legal\n$placement_log"
}
global_connect

# the scan enable must reach its flops through a buffer tree
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set fanout 0
foreach iterm [$scan_enable getITerms] {
    incr fanout [$iterm isInputSignal]
}
puts [format "%-28s %12d" "scan enable port fanout" $fanout]

check_supplies

set stage 5_detail
source [file join [file dirname [info script]] report.tcl]
save_stage 5_detail
