# Routed-layout ECO, detailed route

# Run apart from the repairs, whose timing data would share the router's memory
# With ECO_ROUTE_FROM_FIRST the session starts from the database of an earlier session's first route
# (5_5_eco_route_first.odb, written before its repairs) and goes on with the repairs and the second route;
# the same thread count gives the same repairs, and a stopped session need not route the block twice.
set from_first [expr {[info exists ::env(ECO_ROUTE_FROM_FIRST)] && $::env(ECO_ROUTE_FROM_FIRST)}]
source $::env(SCRIPTS_DIR)/load.tcl
if {$from_first} {
  load_design 5_5_eco_route_first.odb 6_final.sdc
} else {
  load_design 5_4_eco_grt.odb 6_final.sdc
}

# Hold views of hardened blocks, where the level has them
if {[info exists ::env(HOLD_VIEWS_TCL)]} {
  source $::env(HOLD_VIEWS_TCL)
}

# Drop every signal wire and route the whole block again on the kept guides
# With the old wires in place the router read every net's guides and counted millions of violations against
# them in its first pass at the top, so the full route from guides is the working form.
if {!$from_first && [info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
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
set candidates {}
if {!$from_first} {
  set candidates [[ord::get_db_block] getInsts]
}
foreach inst $candidates {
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
if {$from_first} {
  puts "eco_route: first route read from 5_5_eco_route_first.odb"
} else {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 \
    -drc_report_iter_step 5 {*}$route_args
}

# Repair on the routed layout's own extracted parasitics, then route the changed nets in the same session
# The fourth pass's second ECO met hold on its repairs' estimate and read -97.2 ps at FF in sign-off once every
# net had been routed again, and in the fifth pass the repair round's hold step on global-route parasitics did
# not finish. Here the repairs see the new route itself, and the router's second call routes the whole block
# again from the guides, which the global route's incremental mode keeps for every net it did not change.
# The database of the first route is written first, so a failure here leaves it in place.
if {[info exists ::env(ECO_POST_ROUTE)] && $::env(ECO_POST_ROUTE)} {
  if {!$from_first} {
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route_first.odb
  }
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_route_first.spef
  write_spef $spef
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(ECO_CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  proc eco_route_report {title} {
    puts "eco_route: $title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "eco_route:   [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
    report_checks -path_delay max -format full_clock_expanded -fields {cap slew} -digits 1
    report_checks -path_delay min -format full_clock_expanded -fields {cap slew} -digits 1
  }
  eco_route_report "after the first route"
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_POST_ROUTE_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  # The setup repair's buffering builds a changed net from its global route, which stopped a small design of
  # the platform with RSZ-0074 in this session form, so a stop there leaves the repairs made so far
  if {[catch {repair_timing -setup -max_passes $::env(ECO_POST_ROUTE_SETUP_PASSES) -skip_pin_swap} message]} {
    puts "eco_route: setup repair stopped: $message"
  }
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_POST_ROUTE_HOLD_MARGIN) \
    -max_buffer_percent $::env(ECO_POST_ROUTE_HOLD_BUFFER_PERCENT)} message]} {
    puts "eco_route: hold repair stopped: $message"
  }
  eco_route_report "after the repairs on the first route"
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr changed
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  puts "eco_route: $changed new or resized cells, routed again"
  # From a database written by an earlier session, the router read the first route's wires with zero-length
  # segments (Error2 on 375 of them) and stopped on a broken net (in_data[114], sixth top pass), so there
  # every signal wire is dropped and the block routed from its guides, as in the first route
  if {$from_first} {
    set dropped 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
      }
    }
    puts "eco_route: $dropped signal wires removed before the second route"
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 \
    -drc_report_iter_step 5 {*}$route_args
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
