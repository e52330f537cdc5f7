# Lane clock trunk and timing repair

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
global lane_clocks
set ::trunk_buffer [lindex $::env(CTS_BUF_LIST) 0]
set ::delay_buffer $::env(CLOCK_DELAY_BUFFER)
set ::root_delay_buffer $::env(CLOCK_ROOT_DELAY_BUFFER)
set ::lane_driver $::env(LANE_CLOCK_DRIVER)
set ::delay_counts {}

# Lane hold views for the repairs below
source $::env(HOLD_VIEWS_TCL)

# Drop the tree builder's double-spacing rule from the clock root nets
# Confined to M6 and M7, a root net with the rule found too few free tracks in a single layer beside the
# region file and the event queue, and global route charged it 200 a gcell: 175 of the 348 gcells over
# on the 990c6ef top were such nets.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "cts_post: non-default rule taken off $ruled clock nets"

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
# The chain stands at the loads' centre.
proc add_delay {loads count name {master {}}} {
  if {$master eq {}} {
    set master $::delay_buffer
  }
  set net [[lindex $loads 0] getNet]
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
  }
  set first [expr {[dict exists $::delay_counts $name] ? [dict get $::delay_counts $name] : 0}]
  dict set ::delay_counts $name [expr {$first + $count}]
  set input $net
  for {set index $first} {$index < $first + $count} {incr index} {
    set input [add_buffer $master ${name}_$index $x $y $input]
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

# Put repeaters on the trunk's long wires
# With one buffer at each branch point the trunk was wire-bound: one 230 um net of it took 226 ps at FF on
# global-route parasitics, and the lanes' clock pins arrived at 0.80 of their slow-corner time at FF against
# 0.74 for the registers, which broke hold into the lanes at FF. Repeaters at most LANE_TRUNK_SPACING apart
# keep its delay in the cells, so it scales with the corner as the register trees do.
proc repeat_wire {net sink spacing name} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lassign [$pin getAvgXY] found x0 y0
    }
  }
  lassign [$sink getAvgXY] found x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  if {$count < 1} {
    return 0
  }
  $sink disconnect
  set input $net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $dbu * $index / ($count + 1)}]
    set horizontal [expr {abs($x1 - $x0)}]
    if {$along <= $horizontal} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]
    }
    set input [add_buffer $::trunk_buffer ${name}_$index $x $y $input]
  }
  $sink connect $input
  return $count
}
set repeaters 0
foreach net [$block getNets] {
  if {![string match lane_clock* [$net getName]]} {
    continue
  }
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  set index 0
  foreach sink $sinks {
    incr repeaters [repeat_wire $net $sink $::env(LANE_TRUNK_SPACING) "[$net getName]_repeat[incr index]"]
  }
}
puts "cts_post: $repeaters repeaters on the lane trunk"
estimate_parasitics -placement

# Hang registers that the tree builder left far from their leaf on the nearest leaf of the same tree
# In the clock-tree trial on the repaired RTL, a ring-stage register at x 227 um hung on a leaf at x 690 um
# behind four repeaters and took its clock 240 ps after its neighbours, which broke hold on its scan input
# by 176 ps. A register more than CLOCK_SINK_REACH (um) from the buffer that leads its leaf net, and
# nearer another leaf buffer of the same tree by that reach or more, moves to that buffer. Repeaters left
# without loads are removed.
proc leaf_tree {name} {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} $name whole tree]} {
    return $tree
  }
  return ""
}
proc reattach_far_sinks {reach} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set leaves {}
  foreach inst [$block getInsts] {
    set tree [leaf_tree [$inst getName]]
    if {$tree ne ""} {
      set box [$inst getBBox]
      dict lappend leaves $tree [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  set moved 0
  dict for {tree members} $leaves {
    foreach member $members {
      lassign $member leaf leaf_x leaf_y
      set output NULL
      foreach pin [$leaf getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$output eq "NULL"} {
        continue
      }
      # Registers on the leaf net or behind its repeaters
      set sinks {}
      set nets [list $output]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set master [[$load getInst] getMaster]
          if {[$master isSequential]} {
            lappend sinks $load
          } elseif {[string match BUF* [$master getName]] && [leaf_tree [[$load getInst] getName]] eq ""} {
            foreach pin [[$load getInst] getITerms] {
              if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend nets [$pin getNet]
              }
            }
          }
        }
      }
      foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
        if {$distance <= $reach} {
          continue
        }
        set best {}
        set best_distance $distance
        foreach other $members {
          lassign $other other_leaf other_x other_y
          set d [expr {(abs($x - $other_x) + abs($y - $other_y)) / $dbu}]
          if {$d < $best_distance} {
            set best $other_leaf
            set best_distance $d
          }
        }
        if {$best eq {} || $distance - $best_distance < $reach} {
          continue
        }
        foreach pin [$best getITerms] {
          if {[$pin isOutputSignal]} {
            set target [$pin getNet]
          }
        }
        puts [format "cts_post: %s/%s moved from %s (%.0f um) to %s (%.0f um)" [[$sink getInst] getName] \
          [[$sink getMTerm] getName] [$leaf getName] $distance [$best getName] $best_distance]
        $sink disconnect
        $sink connect $target
        incr moved
      }
    }
  }
  # Remove repeaters whose output drives nothing, until none is left
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] || [$inst getName] eq "" } {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set net [$pin getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
          }
        }
      }
    }
  }
  puts "cts_post: $moved registers moved to a nearer leaf, $removed repeaters removed"
}
reattach_far_sinks $::env(CLOCK_SINK_REACH)

# Buffer again the clock nets whose register pins see more than CLOCK_SLEW_TARGET at the slow corner
# The tree builder gives a gate with few registers no leaf buffers, so a gate whose registers are strewn
# along the spine drove them over long wires, and its own repair then put single repeaters on them. The
# arbiter's flit registers read up to 192 ps. This runs before the gates and the lanes are balanced, so
# that the balance counts the stages that it adds.
proc repair_nets {nets target} {
  set length [rsz::check_max_wire_length 0 true]
  set margin [expr {100.0 * (1.0 - double($target) / $::env(LIBRARY_SLEW_LIMIT))}]
  foreach name $nets {
    rsz::repair_net_cmd [get_nets $name] $length $margin 0
  }
}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set nets {}
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  foreach pin $pins {
    if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_TARGET)} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  puts "cts_post: [dict size $nets] clock nets over $::env(CLOCK_SLEW_TARGET) ps"
  repair_nets [dict keys $nets] $::env(CLOCK_SLEW_TARGET)
}
detailed_placement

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
  return [expr {$lane_arrival + $insertion - $hub_arrival - $::env(LANE_CLOCK_OFFSET)}]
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
  add_delay $loads $count $name $::root_delay_buffer
  incr total $count
  set last $difference
  set difference [clock_difference]
  set step [expr {$sign * ($last - $difference) / $count}]
  if {$step <= 1.0} {
    error "cts_post: delay buffers did not reduce the lane skew"
  }
}
puts [format "cts_post: %d delay buffers on the %s side, %.1f ps each, lanes %.1f ps from the hubs plus %s ps" \
  $total [string map {clock_delay_ {}} $name] $step $difference $::env(LANE_CLOCK_OFFSET)]

# Read the constraints again, so port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -min

# Give the clock gates' test enables a tree of their own from the scan-enable port buffer
# They hung on the scan flops' enable tree, and the gates that the tree builder cloned and moved kept their
# old branch: one BUFx5 drove 44 gates along the spine with 1.57 ns at the far end. One buffer serves the
# gates of each TEST_ENABLE_COLUMN of the die's width, and the slew repair below buffers the trunk.
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set port_buffer NULL
foreach pin [[$enable_port getNet] getITerms] {
  if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
    set port_buffer [$pin getInst]
  }
}
if {$port_buffer eq "NULL"} {
  error "cts_post: no port buffer on $::env(SCAN_ENABLE_PORT)"
}
foreach pin [$port_buffer getITerms] {
  if {[$pin isOutputSignal]} {
    set enable_root [$pin getNet]
  }
}
set columns {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    lassign [$pin getAvgXY] found x y
    dict lappend columns [expr {int($x / ($::env(TEST_ENABLE_COLUMN) * $dbu))}] [list $pin $x $y]
  }
}
set trunk [add_buffer $::env(TEST_ENABLE_BUFFER) test_enable_root [[$port_buffer getBBox] xMin] [[$port_buffer getBBox] yMin] $enable_root]
$trunk setSigType SIGNAL
dict for {column members} $columns {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1] / double([llength $members])}]
    set y [expr {$y + [lindex $member 2] / double([llength $members])}]
  }
  set branch [add_buffer $::env(TEST_ENABLE_BUFFER) test_enable_$column $x $y $trunk]
  $branch setSigType SIGNAL
  foreach member $members {
    set pin [lindex $member 0]
    $pin disconnect
    $pin connect $branch
  }
}
puts "cts_post: test-enable tree of [dict size $columns] branches from [$port_buffer getName]"

# Repair the gates' enables and test enables to ENABLE_SLEW_LIMIT
# They were last repaired at placement, and the tree builder stretched them when it cloned and moved
# gates. The same target on every net added 4,976 buffers after the tree, and legalization pushed port
# buffers up to 184 um from their pins.
set nets [list [$trunk getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach pin_name {ENA SE} {
      lappend nets [[[$inst findITerm $pin_name] getNet] getName]
    }
  }
}
estimate_parasitics -placement
repair_nets [lsort -unique $nets] $::env(ENABLE_SLEW_LIMIT)
detailed_placement
estimate_parasitics -placement
source $::env(TOP_FLOW)/report_slews.tcl

# Repair setup and hold with the flow's margins
# Every scan input of the top (about 12,000) needs a hold buffer, which is more than the resizer's default
# share of buffers allows (RSZ-0060 at 11,606).
repair_timing_helper -max_buffer_percent 50
# One call makes one hold pass, one buffer a driver on each failing path, and left the lane outputs into the
# hubs at -200 ps in the clock-tree trial. Further calls run while the worst hold slack still moves.
for {set round 0} {$round < $::env(HOLD_REPAIR_ROUNDS)} {incr round} {
  set before [worst_slack -min]
  if {$before >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 50
  set after [worst_slack -min]
  puts [format "cts_post: hold round %d, worst hold slack %.1f to %.1f ps" [expr {$round + 1}] $before $after]
  if {$after - $before < 1.0} {
    break
  }
}
detailed_placement

# Delay the reset synchronizers' asynchronous pins until shift mode's removal check holds
# In shift a reset pin is budgeted from the registers' mean clock arrival with a minimum delay of 0, so its
# removal check at the synchronizer is live, while func exempts it from hold. The synchronizers' clocks
# arrive after that mean (ring_clk by about 230 ps at the tree), and the resizer's hold repair does not
# mend a removal check, so each pin that misses gets a chain of delay buffers of its own.
set ::env(SIGNOFF_MODE) shift
foreach reset {core_rst_n ring_rst_n cfg_rst_n} {
  unset_path_exceptions -hold -from [get_ports $reset]
}
source $::env(TOP_SDC)
estimate_parasitics -placement
set removal_pins {}
foreach inst [$block getInsts] {
  if {![string match u_*_reset_sync/* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {RESETN SETN}} {
      lappend removal_pins $pin
    }
  }
}
if {![llength $removal_pins]} {
  error "cts_post: no asynchronous pin found on a reset synchronizer"
}

# Count the chain from the slow corner's buffer delay, and add to it while the fast corner still misses
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  for {set index 0} {$index < [llength $removal_pins]} {incr index} {
    set pin [lindex $removal_pins $index]
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set path [find_timing_paths -path_delay min -to [get_pins $name]]
    if {![llength $path]} {
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    set count [expr {int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / $::env(CLOCK_GATE_DELAY_STEP)))}]
    if {$count < 1} {
      continue
    }
    add_delay [list $pin] $count removal_delay_$index
    incr delayed $count
    puts [format "cts_post: %s removal %.1f ps in shift, %d delay buffers" $name $slack $count]
  }
}
foreach net [$block getNets] {
  if {[string match removal_delay_* [$net getName]]} {
    $net setSigType SIGNAL
  }
}
puts "cts_post: $delayed removal delay buffers"
unset ::env(SIGNOFF_MODE)
source $::env(TOP_SDC)
detailed_placement
global_connect
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
source $::env(TOP_FLOW)/report_slews.tcl
report_design_area
