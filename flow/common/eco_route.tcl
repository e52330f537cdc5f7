# Routed-layout ECO, detailed route

# Run apart from the repairs, whose timing data would share the router's memory
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 6_final.sdc

# Route the changed nets
set_thread_count $::env(NUM_CORES)
set route_args {}
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  set route_args [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$route_args

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
