# Lane hold views

# Read each corner's hold view of the lane for the min analysis
# The lane's timing view gives each output its longest clock-to-output path, so hold repair on it left 693 hub
# registers short by up to 119 ps in flat timing (fifth pass). The hold view gives the shortest paths and
# leaves setup on the timing view.
foreach corner $::env(CORNERS) {
  set view $::env(LANE_HOLD_LIB_[string toupper $corner])
  if {![file exists $view]} {
    error "hold_views: no lane hold view $view"
  }
  read_liberty -corner $corner -min $view
  puts "hold_views: $corner min analysis reads $view"
}
