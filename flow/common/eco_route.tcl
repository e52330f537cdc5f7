# Routed-layout ECO, detailed route

# Run apart from the repairs, whose timing data would share the router's memory
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 6_final.sdc

# Drop every signal wire and route the whole block again on the kept guides
# With the old wires in place the router read every net's guides and counted millions of violations against
# them in its first pass at the top, so the full route from guides is the working form.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "eco_route: $dropped signal wires removed, all nets routed again from their guides"
}

# Remove the buffers that drive nothing and their nets
# A clock buffer whose sinks the skew hook moved all away kept its old guides, which the router refused
# (DRT-0222, fourth pass).
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "eco_route: $removed buffers without a load removed"

# Route the changed nets
set_thread_count $::env(NUM_CORES)
set route_args {}
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  set route_args [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
}
# Write the markers every fifth pass too, to see where a route that does not converge is stuck
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 \
  -drc_report_iter_step 5 {*}$route_args

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
