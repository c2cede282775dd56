# ----------------------------------------------------------------------------
# route_repair.tcl : setup repair on the global routes
# ----------------------------------------------------------------------------
# Sourced by the routing stage. Once any end misses its margin, laypnr's
# repair_timing sizes every cell before detailed routing (RSZ-9969); with
# -few_cells it changes the cells of the failing paths alone.

repair_timing -setup -setup_margin $route(setup_margin) -few_cells
