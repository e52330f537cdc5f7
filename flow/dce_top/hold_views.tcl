# Lane hold views

# Give every lane's clock-to-output arcs the hold view's delay in the min analysis of each corner
# The lane's timing view gives each output its longest clock-to-output path, so hold repair on it left 693 hub
# registers short by up to 119 ps in flat timing (fifth pass). The delay is the hold view's at its smallest
# load, so at any real load it is no longer than the lane's own. A hold view read with read_liberty -min
# after the design is linked changed no arc.
set lanes [get_cells -filter "ref_name == dce_lane" *]
if {![llength $lanes]} {
  error "hold_views: no lane instance"
}
foreach corner $::env(CORNERS) {
  set table $::env(LANE_HOLD_DELAYS_[string toupper $corner])
  if {![file exists $table]} {
    error "hold_views: no lane hold delays $table"
  }
  set handle [open $table]
  set arcs 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line clock pin edge delay
    foreach lane $lanes {
      set lane_name [get_full_name $lane]
      set_assigned_delay -cell -scene $corner -min -$edge -from [get_pins $lane_name/$clock] \
        -to [get_pins $lane_name/$pin] $delay
      incr arcs
    }
  }
  close $handle
  puts "hold_views: $arcs lane arcs in the $corner min analysis from $table"
}
