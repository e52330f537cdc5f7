# Routed-layout ECO

source $::env(SCRIPTS_DIR)/load.tcl
set resource_sdc [expr {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""}]
if {$resource_sdc} {
  load_design 6_final.odb 1_synth.sdc
} else {
  load_design 6_final.odb 6_final.sdc
}
set_propagated_clock [all_clocks]

# Hold views of hardened blocks, where the level has them
if {[info exists ::env(HOLD_VIEWS_TCL)]} {
  source $::env(HOLD_VIEWS_TCL)
}
set block [ord::get_db_block]

# Keep out the cells that every stage of the flow leaves out
# Without this the ECO's slew repair drove routed wires of up to 190 um from HB1xp67 cells (fourth pass).
set_dont_use $::env(DONT_USE_CELLS)

# Read the extracted parasitics for each corner, or extract them here
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
} else {
  set_thread_count $::env(NUM_CORES)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_input.spef
  write_spef $spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read the committed constraints again on the routed parasitics
# Port budgets count from the register nearest the mean clock arrival. The written constraints keep the register
# picked on the tree step's estimate, while sign-off picks it on the routed layout; the sixth pass's flow read the
# port path from cm_rsp_data[236] at -35.4 ps where sign-off read -51.7 ps. The session loads the constraints from
# before the tree, whose budgets have no reference register, because OpenSTA cannot safely replace one.
if {$resource_sdc} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "eco: budgets of [lindex [split $key ,] 0] count from [sta::get_full_name $pin]"
  }
}

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco:   [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
  report_checks -path_delay max -format full_clock_expanded -fields {cap slew} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {cap slew} -digits 1
}
eco_report "before"

# Note every instance's master and every net's pins, to find what the repairs change
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set names {}
  foreach pin [$net getITerms] {
    lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $names]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

# Take out the fillers, then repair against the extracted parasitics
# A full global route after the repairs needs no incremental one, whose tracking of the changed nets stopped
# the setup repair on a pin that its routes did not reach (GRT-0703).
set full_route [expr {[info exists ::env(ECO_GLOBAL_ROUTE_FULL)] && $::env(ECO_GLOBAL_ROUTE_FULL)}]
remove_fillers
source $::env(FASTROUTE_TCL)
if {!$full_route} {
  global_route -start_incremental
}

# A level's own edits ahead of the repairs, such as clock buffers for useful skew
if {[info exists ::env(ECO_PRE_TCL)] && $::env(ECO_PRE_TCL) ne ""} {
  source $::env(ECO_PRE_TCL)
}

# Estimate every net from its placement, then read the extracted parasitics again over the nets that exist
# The resizer estimates the nets that it makes or changes from their placement. With only the extracted
# parasitics it timed them with no wire at all, and its +4.3 ps became -584.9 ps on the routed ECO (fourth
# pass). The estimate comes after the hook's edits, since the resizer refuses to start on nets that were
# changed after an estimate (EST-0104).
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets that the hook or the repairs make are estimated on the layer where the tree is routed, as in the
# flow's own hold repair after global route; the platform's default clock wire is the M1 figure.
if {[info exists ::env(ECO_CLOCK_WIRE_LAYER)] && $::env(ECO_CLOCK_WIRE_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(ECO_CLOCK_WIRE_LAYER)
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_report "before the repairs"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
if {$::env(ECO_SETUP)} {
  set setup_args {}
  if {[info exists ::env(ECO_SETUP_ARGS)]} {
    set setup_args $::env(ECO_SETUP_ARGS)
  }
  set setup_margin 0
  if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -setup -setup_margin $setup_margin -max_passes $::env(ECO_SETUP_PASSES) -skip_pin_swap {*}$setup_args
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
eco_report "after the repairs, before routing"

# Legalize only new and resized cells
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moved $name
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
puts "eco: [llength $moved] new or resized cells"

# Drop the wires of every net whose pins changed or moved, and of the nets under the router's markers
set dirty {}
foreach name $moved {
  set inst [$block findInst $name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name 1
  }
}
set markers 0
if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]} {
  set stream [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $stream] \n] {
    foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
      if {[$block findNet $name] ne "NULL"} {
        dict set dirty $name 1
        incr markers
      }
    }
  }
  close $stream
}
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $dirty] nets to route again ($markers under markers), $destroyed wires removed"

# Route the changed nets globally and keep their guides for the detailed route's own session, or route every
# net globally again with the flow's congestion passes for a detailed route of the whole block
# The router keeps the wires that exist as obstacles and routes only the nets without one, so the full route
# drops every signal wire first. With the other nets' wires in place the fourth pass's second ECO routed 10,003
# nets around them and stopped with 320 gcells over after 50 passes.
if {$full_route} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  puts "eco: every net routed globally again"
} else {
  global_route -end_incremental
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

# Time the new global route, and stop ahead of the detailed route when setup has fallen below ECO_STOP_SETUP (ps)
estimate_parasitics -global_routing
eco_report "after global route"

# Repair again on the new global route, bounded, and route the changed nets
# The fourth pass's second ECO met setup and hold on its repairs' own estimate, then read hold -59.5 ps and 128
# slew misses on the full global route, and 437 slew misses in sign-off. The repairs run outside the router's
# incremental mode, as in the flow's own repair after global route, and the changed nets are routed after
# each step. Only new and resized cells are legalized. In the fifth pass the hold step had not finished its
# first ten endpoints of 1,124 after 15 to 18 minutes, inside that mode or outside it (cause not found).
proc eco_route_changes {masters} {
  set block [ord::get_db_block]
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
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  return $changed
}
if {$full_route && [info exists ::env(ECO_GRT_REPAIR)] && $::env(ECO_GRT_REPAIR)} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  puts "eco: [eco_route_changes $masters] new or resized cells after slew repair on the global route"
  if {$::env(ECO_SETUP)} {
    repair_timing -setup -setup_margin $setup_margin -max_iterations $::env(ECO_GRT_ITERATIONS) -skip_pin_swap \
      {*}$setup_args
  }
  # ECO_GRT_HOLD=0 leaves hold to the repairs on the extracted parasitics above: on global-route parasitics the
  # resizer's hold repair did not finish its first ten endpoints in 15 to 18 minutes (fifth pass, twice).
  if {![info exists ::env(ECO_GRT_HOLD)] || $::env(ECO_GRT_HOLD)} {
    if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
      -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
      puts "eco: hold repair on the global route stopped: $message"
    }
  } else {
    puts "eco: no hold repair on the global route (ECO_GRT_HOLD=0)"
  }
  puts "eco: [eco_route_changes $masters] new or resized cells after timing repair on the global route"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
  eco_report "after the repairs on the global route"
}
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {[info exists ::env(ECO_STOP_SETUP)] && $worst_setup < $::env(ECO_STOP_SETUP)} {
  error [format "eco: setup %.1f ps on the global route, below %s ps, so the detailed route is not started" \
    $worst_setup $::env(ECO_STOP_SETUP)]
}
