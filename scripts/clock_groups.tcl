# Clock arrival by group

# Load the database and the constraints with the tree built
foreach name {RESULTS_DIR LANE_ODB LANE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_groups: setting $name is missing"
  }
}
set database $::env(RESULTS_DIR)/$::env(LANE_ODB)
if {![file exists $database]} {
  error "clock_groups: no database $database"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LANE_ODB) 4_cts.sdc
set ::clock_tree_built 1
source $::env(LANE_SDC)

# Estimate wires from the global route where there is one, so detours around macros count
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement, clock wires on M5"
}
puts "clock_groups: $database, parasitics from $source"

# Collect each register's clock arrival with its group
# A group is the set of registers under one buffer of the tree's fifth level, the level whose buffers
# stand in regions of the floorplan; registers under a clock gate form groups by the gate's root.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc group_of {net} {
  set name ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $name
    }
    set inst [$driver getInst]
    if {[regexp {^clkbuf_5_} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set name [$inst getName]
    set net $input
  }
}

set arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend arrivals [group_of [$clock_pin getNet]] [list $arrival [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
if {![dict size $arrivals]} {
  error "clock_groups: no register has a clock arrival"
}

# Report each group against the mean of all registers
set total 0.0
set count 0
dict for {group entries} $arrivals {
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
    incr count
  }
}
set mean [expr {$total / $count}]
puts [format "clock_groups: %d registers, mean arrival %.1f ps" $count $mean]
puts [format "%-44s %6s %14s %8s %8s %8s" group registers "centre (um)" "mean" "early" "late"]
set rows {}
dict for {group entries} $arrivals {
  set low inf
  set high -inf
  set sum 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry arrival x y
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set n [llength $entries]
  lappend rows [list [expr {$high - $mean}] $group $n [expr {$sum_x / $n}] [expr {$sum_y / $n}] \
    [expr {$sum / $n - $mean}] [expr {$low - $mean}]]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row late group n x y average early
  puts [format "%-44s %6d %6.1f %6.1f %+8.1f %+8.1f %+8.1f" $group $n $x $y $average $early $late]
}
