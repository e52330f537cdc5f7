# Lane abstract for the top

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
set database $::env(RESULTS_DIR)/$::env(LANE_ODB)
set output $::env(LANE_ABSTRACT_DIR)
if {![file exists $database]} {
  error "abstract: no database $database"
}
file mkdir $output

# Load one corner only, so its clock-to-output is not taken from another
puts "abstract: corner $corner from $database"
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $database

# Read the functional constraints without port drivers
set ::env(ABSTRACT_VIEW) 1
set ::env(DCE_MODE) func
read_sdc $::env(LANE_SDC)

# Use the extracted parasitics and the built tree of a routed lane, else placement estimates
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  if {![file exists $::env(LANE_SPEF)]} {
    error "abstract: no parasitics $::env(LANE_SPEF)"
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(LANE_SPEF)
  puts "abstract: parasitics from $::env(LANE_SPEF), propagated clock"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Write the timing view, counting from the clock pin
# Its scalar constraints hold at one input slew, so it is written at the cells' slew limit and at no slew, and
# merged into one view whose setup comes from the first and hold from the second (flow/common/merge_view.py).
set_clock_latency -source 0 [all_clocks]
set slew $::env(VIEW_INPUT_SLEW)
set_input_transition $slew [all_inputs -no_clocks]
write_timing_model -library_name dce_lane_$corner -cell_name dce_lane $output/dce_lane_${corner}_slew.lib
set_input_transition 0 [all_inputs -no_clocks]
write_timing_model -library_name dce_lane_$corner -cell_name dce_lane $output/dce_lane_${corner}_sharp.lib
puts [exec python3 $::env(COMMON_FLOW)/merge_view.py $output/dce_lane_${corner}_sharp.lib \
  $output/dce_lane_${corner}_slew.lib $slew $output/dce_lane_$corner.lib]
file delete $output/dce_lane_${corner}_sharp.lib $output/dce_lane_${corner}_slew.lib
puts "abstract: wrote $output/dce_lane_$corner.lib"

# Write the hold view, whose clock-to-output arcs follow each output's shortest path
# The timing view gives an output one arc, its longest path, so the top's hold repair read ltok_data[23] at
# 656 ps where its shortest path took 350 (fifth top pass, flat timing). The top annotates its min analysis
# with this view's delays at the smallest load (flow/dce_top/hold_views.tcl).
# Read a clocked output's arrival, in the view's time unit
# Each search frees the path ends of the one before, so the arrival is read at once.
proc output_arrival {port edge delay time_unit} {
  set ends [find_timing_paths -path_delay $delay -${edge}_to $port -from [all_clocks]]
  if {![llength $ends]} {
    return {}
  }
  return [expr {[[[lindex $ends 0] path] arrival] / $time_unit}]
}

set arrivals $output/dce_lane_${corner}_arrivals.txt
set handle [open $arrivals w]
set count 0
set time_unit [sta::unit_scale time]

foreach port [all_outputs] {
  foreach edge {rise fall} {
    set late [output_arrival $port $edge max $time_unit]
    set early [output_arrival $port $edge min $time_unit]
    if {[llength $late] != [llength $early]} {
      error "abstract: [get_full_name $port] $edge has a longest path and no shortest, or the reverse"
    }
    if {[llength $late]} {
      puts $handle [format "%s %s %.3f %.3f" [get_full_name $port] $edge $early $late]
      incr count
    }
  }
}
close $handle
puts "abstract: $count output arrivals in $arrivals"
puts [exec python3 $::env(COMMON_FLOW)/hold_view.py $output/dce_lane_$corner.lib $arrivals \
  $output/dce_lane_${corner}_hold.lib $output/dce_lane_${corner}_hold.txt]

# Write the LEF once
if {$corner eq "slow"} {

  # Split each M5 supply pin into pieces of LANE_SUPPLY_PIECE um
  # The top's drop analysis draws a block's current at the centre of each pin shape, and one shape a strap
  # put the whole lane's current on its middle row. The pieces overlap by 1 um, because pdngen removes a
  # top via that only two abutting pieces cover (PDN-0195).
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set piece [expr {round($::env(LANE_SUPPLY_PIECE) * $dbu)}]
  set overlap [expr {round(0.5 * $dbu)}]
  set pieces 0
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        foreach box $boxes {
          lassign $box layer x_min y_min x_max y_max
          set count [expr {max(1, ($y_max - $y_min) / $piece)}]
          for {set index 0} {$index < $count} {incr index} {
            set bottom [expr {max($y_min, $y_min + ($y_max - $y_min) * $index / $count - $overlap)}]
            set top [expr {min($y_max, $y_min + ($y_max - $y_min) * ($index + 1) / $count + $overlap)}]
            set new_pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $new_pin $layer $x_min $bottom $x_max $top
            $new_pin setPlacementStatus FIRM
            incr pieces
          }
        }
      }
    }
  }
  puts "abstract: supply pins written as $pieces pieces"

  write_abstract_lef -bloat_occupied_layers $output/dce_lane.lef
  puts "abstract: wrote $output/dce_lane.lef"
}
