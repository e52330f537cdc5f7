# Incremental routed-layout ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/wire_type.tcl
set start [clock seconds]

# Find the flow's parasitics
set spef $::env(RESULTS_DIR)/6_final.spef
if {[env_var_exists_and_non_empty ECO_SPEF]} {
  set spef $::env(ECO_SPEF)
}
if {![file exists $spef]} {
  error "eco_incremental: no parasitics at $spef"
}

# Load the routed design
# With ECO_SDC the constraints from before the tree come first, and the committed file is read again once the
# parasitics are in, as in eco.tcl.
set resource_sdc [env_var_exists_and_non_empty ECO_SDC]
if {$resource_sdc} {
  load_design 6_final.odb 1_synth.sdc
} else {
  load_design 6_final.odb 6_final.sdc
}
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
puts "eco_incremental: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Hold views of hardened blocks
if {[env_var_exists_and_non_empty HOLD_VIEWS_TCL]} {
  source $::env(HOLD_VIEWS_TCL)
}

# Read the flow's parasitics for each corner
# Never extract here. Extraction rewrites the routed wires in the database, and a detailed route after it stops
# on pins that its nets no longer reach (DRT-0206).
proc read_parasitics {spef} {
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
read_parasitics $spef
puts "eco_incremental: read $spef"

# Read the committed constraints again on these parasitics
if {$resource_sdc} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "eco_incremental: budgets of [lindex [split $key ,] 0] count from [sta::get_full_name $pin]"
  }
}

# Report timing
proc eco_report {title} {
  puts "eco_incremental: timing $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco_incremental: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

# Note masters, places and pins
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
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
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Open the incremental global route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Estimate new nets from placement
# The resizer would time the nets that it makes with no wire at all, so every net gets a placement estimate
# and the existing nets then take their extracted values again.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_parasitics $spef
eco_report "before the repairs"

# Repair slew and capacitance
set cap_margin 0
if {[env_var_exists_and_non_empty ECO_CAP_MARGIN]} {
  set cap_margin $::env(ECO_CAP_MARGIN)
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $cap_margin

# Repair setup
if {[env_var_equals ECO_SETUP 1]} {
  set setup_margin 0
  if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -setup -setup_margin $setup_margin -max_passes $::env(ECO_SETUP_PASSES) -skip_pin_swap
}

# Repair hold
# The resizer stops with an error at its buffer limit (RSZ-0060) and keeps the buffers it has placed, so that
# stop is reported and the script goes on.
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "eco_incremental: hold repair stopped at its buffer limit (RSZ-0060)"
}
eco_report "after the repairs"
puts "eco_incremental: repairs done after [expr {[clock seconds] - $start}] s"

# Legalize new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Add old cells that moved
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $name ni $changed && [$inst getLocation] ne $place} {
    lappend changed $name
    incr moved
  }
}
puts "eco_incremental: [llength $changed] new, resized or moved cells ($moved old cells moved)"

# Collect the changed nets
set dirty {}
foreach name $changed {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name 1
  }
}

# Drop their wires
set destroyed 0
foreach name [dict keys $dirty] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_incremental: [dict size $dirty] nets to route again, $destroyed wires removed"

# Route the changed nets globally
global_route -end_incremental
puts "eco_incremental: global route done after [expr {[clock seconds] - $start}] s"

# List a wire's segments and vias
# The list is sorted, so the same geometry in another encoding order compares equal.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set points {}
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode {
      0 {
        set last {}
      }
      1 - 2 - 3 {
        set junction [$decoder getJunctionValue]
        set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
      }
      4 - 5 {
        set point [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        if {$last ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
          lappend shapes [list [[$decoder getLayer] getName] {*}[lsort [list $last $point]]]
        }
        set last $point
        dict set points [$decoder getJunctionId] $point
      }
      6 {
        lappend shapes [list via [[$decoder getVia] getName] {*}[lrange $last 0 1]]
        dict set points [$decoder getJunctionId] $last
      }
      7 {
        lappend shapes [list via [[$decoder getTechVia] getName] {*}[lrange $last 0 1]]
        dict set points [$decoder getJunctionId] $last
      }
      8 {
        lappend shapes [list rect [[$decoder getLayer] getName] {*}[lrange $last 0 1]]
      }
    }
  }
  $decoder -delete
  return [lsort $shapes]
}

# Fix the wires of the untouched nets
# Without this the router rips up untouched nets under its markers from its fourth pass on.
set fixed {}
set shapes_before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $dirty [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  dict set shapes_before [$net getName] [wire_shapes [$net getWire]]
  set_wire_type $net FIXED
  lappend fixed $net
}
puts "eco_incremental: [llength $fixed] untouched nets fixed"

# Set the flow's router arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}

# Route the changed nets
set drc_report $::env(REPORTS_DIR)/eco_incremental_drc.rpt
file delete -force $drc_report
set route_start [clock seconds]
log_cmd detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_incremental_maze.log {*}$route_args
puts "eco_incremental: detailed route took [expr {[clock seconds] - $route_start}] s"

# Count the router's violations
if {![file exists $drc_report]} {
  error "eco_incremental: the router wrote no report at $drc_report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "eco_incremental: $violations violations left by the router"

# Return the fixed wires to ROUTED
foreach net $fixed {
  set_wire_type $net ROUTED
}

# Compare the untouched wires
set rerouted {}
dict for {name shapes} $shapes_before {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
    lappend rerouted $name
  }
}
puts "eco_incremental: [llength $rerouted] of [dict size $shapes_before] untouched nets changed their wires"
foreach name $rerouted {
  puts "eco_incremental:   $name"
}

# Stop on a dirty route
if {$violations > 0} {
  error "eco_incremental: the router left $violations violations, see $drc_report"
}
if {![design_is_routed]} {
  error "eco_incremental: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_incremental_antennas.log

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database and constraints
set output $::env(RESULTS_DIR)/6_eco_incremental.odb
if {[env_var_exists_and_non_empty ECO_INCREMENTAL_OUTPUT]} {
  set output $::env(RESULTS_DIR)/$::env(ECO_INCREMENTAL_OUTPUT)
}
orfs_write_db $output
orfs_write_sdc [file rootname $output].sdc
puts "eco_incremental: wrote $output after [expr {[clock seconds] - $start}] s"
