# Lane clock trunk and timing repair

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
global lane_clocks
set ::trunk_buffer [lindex $::env(CTS_BUF_LIST) 0]
set ::delay_buffer $::env(CLOCK_DELAY_BUFFER)
set ::lane_driver $::env(LANE_CLOCK_DRIVER)
set ::delay_counts {}

# Read a pin's maximum clock tree path from a Liberty file, the mean of rise and fall, in ps
proc clock_tree_path {liberty pin_name} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "cts_post: no pin $pin_name in $liberty"
  }
  set at [string first max_clock_tree_path $text $start]
  set next [string first "pin(" $text [expr {$start + 4}]]
  if {$at < 0 || ($next >= 0 && $at > $next)} {
    error "cts_post: $liberty gives $pin_name no clock tree path"
  }
  set values {}
  foreach {whole value} [regexp -all -inline {values\(\"\s*([-0-9.eE+]+)} [string range $text $at [expr {$at + 400}]]] {
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Place a buffer and give it a new output net
proc add_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $input_net
    } else {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  $inst setOrient R0
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Build one level of the trunk: a buffer at the centre of its taps, then a branch for each half
# A tap drives each of its lanes through a driver of its own, halfway to the lane's pin, so that the two
# lanes of a column see the same wire and load.
proc build_branch {taps input_net name} {
  set x 0.0
  set y 0.0
  foreach tap $taps {
    set x [expr {$x + [lindex $tap 0] / double([llength $taps])}]
    set y [expr {$y + [lindex $tap 1] / double([llength $taps])}]
  }
  set net [add_buffer $::trunk_buffer $name $x $y $input_net]
  if {[llength $taps] == 1} {
    foreach pin [lindex $taps 0 2] {
      lassign [$pin getAvgXY] found pin_x pin_y
      set lane [[$pin getInst] getName]
      $pin connect [add_buffer $::lane_driver ${name}_$lane $pin_x [expr {($pin_y + $y) / 2.0}] $net]
    }
    return
  }
  set half [expr {[llength $taps] / 2}]
  build_branch [lrange $taps 0 [expr {$half - 1}]] $net ${name}_west
  build_branch [lrange $taps $half end] $net ${name}_east
}

# Mean clock arrival over a list of pins, in the SDC's unit (ps)
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_max_fall]) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# Put a chain of delay buffers ahead of the given loads, on the net that now drives them
proc add_delay {loads count name} {
  set net [[lindex $loads 0] getNet]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set first [expr {[dict exists $::delay_counts $name] ? [dict get $::delay_counts $name] : 0}]
  dict set ::delay_counts $name [expr {$first + $count}]
  set input $net
  for {set index $first} {$index < $first + $count} {incr index} {
    set input [add_buffer $::delay_buffer ${name}_$index $x $y $input]
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
}

# Input pin of a buffer
proc input_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  error "cts_post: [$inst getName] has no input"
}

# Group the lane clock pins into columns, one tap each
set taps {}
set clock_nets {}
set lane_pins {}
foreach {name pin_name net_name clock_name} $lane_clocks {
  set pin [[$block findInst $name] findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  set key [expr {round($x / $dbu)}]
  dict lappend taps $key [list $x $y $pin]
  dict set clock_nets $net_name 1
  lappend lane_pins [get_pins $name/$pin_name]
}
if {[dict size $clock_nets] != 1} {
  error "cts_post: lane clock pins on [dict size $clock_nets] nets, expected one"
}
set port_net [$block findNet [lindex [dict keys $clock_nets] 0]]
set tap_list {}
foreach key [lsort -integer [dict keys $taps]] {
  set x 0.0
  set y 0.0
  set pins {}
  foreach entry [dict get $taps $key] {
    lassign $entry pin_x pin_y pin
    set x [expr {$x + $pin_x / double([llength [dict get $taps $key]])}]
    set y [expr {$y + $pin_y / double([llength [dict get $taps $key]])}]
    lappend pins $pin
  }
  lappend tap_list [list $x $y $pins]
}
puts "cts_post: [llength $tap_list] column taps for [llength $lane_pins] lane clock pins"

# Keep the register tree's own loads before the trunk is added
set register_loads [$port_net getITerms]

# Build the lane trunk from the clock port, a buffer at each branch point
build_branch $tap_list $port_net lane_clock
estimate_parasitics -placement

# Bring the registers behind each clock gate to the ungated registers of their clock
source $::env(TOP_FLOW)/cts_gates.tcl
balance_clock_gates

# Find the registers that the lanes talk to: those of the column hubs, else every register of the clock
set hub_pins {}
set register_pins [all_registers -clock $clock_name -clock_pins]
foreach pin $register_pins {
  if {[string match u_hub* [get_full_name $pin]]} {
    lappend hub_pins $pin
  }
}
if {![llength $hub_pins]} {
  set hub_pins $register_pins
}
puts "cts_post: [llength $hub_pins] hub register clock pins of [llength $register_pins] on $clock_name"

# Read the lanes' insertion delay from the abstract, unless it is given
if {[info exists ::env(LANE_CLOCK_INSERTION)] && $::env(LANE_CLOCK_INSERTION) ne ""} {
  set insertion $::env(LANE_CLOCK_INSERTION)
  puts "cts_post: lane insertion delay $insertion ps, as given"
} else {
  set insertion [clock_tree_path $::env(LANE_LIB_SLOW) [lindex $lane_clocks 1]]
  puts [format "cts_post: lane insertion delay %.1f ps from %s" $insertion $::env(LANE_LIB_SLOW)]
}

# Balance the lanes' registers against the hubs' at the slow corner
# The shorter side gets a chain of delay buffers at its root: the register trees when the lanes' own
# insertion is the longer, else the lane trunk. Each round counts the buffers from the last round's step.
proc clock_difference {} {
  upvar lane_pins lane_pins hub_pins hub_pins insertion insertion
  estimate_parasitics -placement
  set lane_arrival [mean_arrival $lane_pins]
  set hub_arrival [mean_arrival $hub_pins]
  puts [format "cts_post: lane pins at %.1f ps, lane registers at %.1f ps, hub registers at %.1f ps" \
    $lane_arrival [expr {$lane_arrival + $insertion}] $hub_arrival]
  return [expr {$lane_arrival + $insertion - $hub_arrival}]
}
set difference [clock_difference]
if {abs($difference) > $::env(LANE_CLOCK_MAX_DELAY)} {
  error [format "cts_post: the lanes' registers are %.1f ps from the hubs', more than %s ps of delay can mend;\
    check that the lane abstract was written from a lane with its clock tree" $difference $::env(LANE_CLOCK_MAX_DELAY)]
}
if {$difference > 0} {
  set loads $register_loads
  set name clock_delay_registers
} else {
  set loads [list [input_pin [$block findInst lane_clock]]]
  set name clock_delay_lanes
}
set sign [expr {$difference > 0 ? 1 : -1}]
set step 30.0
set total 0
for {set round 0} {$round < 6 && $sign * $difference > $step / 2.0} {incr round} {
  set count [expr {max(1, int(round($sign * $difference / $step)))}]
  add_delay $loads $count $name
  incr total $count
  set last $difference
  set difference [clock_difference]
  set step [expr {$sign * ($last - $difference) / $count}]
  if {$step <= 1.0} {
    error "cts_post: delay buffers did not reduce the lane skew"
  }
}
puts [format "cts_post: %d delay buffers on the %s side, %.1f ps each, lanes %.1f ps from the hubs" \
  $total [string map {clock_delay_ {}} $name] $step $difference]

# Read the constraints again, so port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -min

# Repair setup and hold with the flow's margins
# Every scan input of the top (about 12,000) needs a hold buffer, which is more than the resizer's default
# share of buffers allows (RSZ-0060 at 11,606).
repair_timing_helper -max_buffer_percent 50
detailed_placement
global_connect
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
