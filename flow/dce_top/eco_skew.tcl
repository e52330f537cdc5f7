# Top ECO hook: port registers onto clock branches near the mean arrival
#
# Reason (third pass, routed parasitics, slow corner): the leaf buffers of core_clk take their input
# between 675 and 826 ps, so the port registers on the latest and earliest branches stood +99 and -76 ps
# from the mean register arrival, against the port register skew limits of 62.5 ps (core_clk) and 50 ps
# (ring_clk). The ring's reset delay register, pulled to its port at the west edge, hung 80 um from its
# leaf buffer behind a long-wire repeater (+76 ps). In the fourth pass a ring register stood 264 ps after
# its scan neighbour, four repeaters from its leaf buffer, and hold repair left -133.8 ps on its scan input.
# Each group of such registers on one leaf net (port registers over ECO_SKEW_TOLERANCE from the mean, any
# register over ECO_SKEW_OUTLIER) gets a clock buffer of its own beside it, driven from the nearby clock net
# of the same gate domain whose arrival brings the group nearest the mean. A group is at most ECO_SKEW_SPREAD
# (um) across: in the fourth pass's ECO one buffer took six registers and a seventh 100 um away, whose clock
# then came 106 ps late through the new wire (hold -118 ps, clock slew 311 ps).
#
# Sourced by flow/common/eco.tcl after the parasitics are read and before the repairs.

set eco_skew_block [ord::get_db_block]
set eco_skew_dbu [$eco_skew_block getDbUnitsPerMicron]
set eco_skew_tolerance $::env(ECO_SKEW_TOLERANCE)
set eco_skew_radius [expr {$::env(ECO_SKEW_RADIUS) * $eco_skew_dbu}]
set eco_skew_spread [expr {$::env(ECO_SKEW_SPREAD) * $eco_skew_dbu}]
set eco_skew_wire $::env(ECO_SKEW_WIRE)
set eco_skew_master [[ord::get_db] findMaster $::env(ECO_SKEW_BUFFER)]
if {$eco_skew_master eq "NULL"} {
  error "eco_skew: no master $::env(ECO_SKEW_BUFFER)"
}

proc eco_skew_arrival {inst_name term_name} {
  set pin [sta::find_pin "$inst_name/$term_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

proc eco_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Name the clock gate above a clock net, or the clock port for an ungated net
proc eco_skew_domain {net} {
  global eco_skew_domains
  set name [$net getName]
  if {[info exists eco_skew_domains($name)]} {
    return $eco_skew_domains($name)
  }
  set driver [eco_skew_driver $net]
  set domain none
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      set domain [$bterm getName]
    }
  } else {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set domain [$inst getName]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set domain [eco_skew_domain [$iterm getNet]]
          break
        }
      }
    }
  }
  set eco_skew_domains($name) $domain
  return $domain
}

# Find the port registers: ends of paths from the data inputs, starts of paths to the outputs
set eco_skew_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode core_rst_n ring_rst_n cfg_rst_n}} {
    lappend eco_skew_inputs $port
  }
}
set eco_skew_ports {}
foreach path [find_timing_paths -from $eco_skew_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  dict set eco_skew_ports [get_full_name $cell] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  dict set eco_skew_ports [get_full_name [get_cells -of_objects $start]] 1
}
puts "eco_skew: [dict size $eco_skew_ports] cells at the ports"

# Candidate driving nets: every clock net driven by a strong clock buffer, with its arrival and place
set eco_skew_candidates {}
foreach net [$eco_skew_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [eco_skew_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match $::env(ECO_SKEW_DRIVERS) [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [eco_skew_arrival [$inst getName] [[$driver getMTerm] getName]]
  if {$arrival eq ""} {
    continue
  }

  # Leave alone the nets that clock a gate, whose delay the gate balance has set
  set gates 0
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend eco_skew_candidates [list $net $arrival $x $y [eco_skew_domain $net]]
}
puts "eco_skew: [llength $eco_skew_candidates] clock nets to drive from"

# Each net drives one new buffer at most, so that its own sinks keep their arrival
set eco_skew_index 0
set eco_skew_used {}
foreach clock {core_clk ring_clk} {
  # Mean arrival over the top's own registers of the clock
  set total 0.0
  set count 0
  set groups {}
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr count
    lappend arrivals [list $inst $arrival [get_full_name [get_cells -of_objects $pin]]]
  }
  set mean [expr {$total / $count}]

  # Port registers outside the tolerance, and any register that stands far out (hold on its scan input)
  foreach entry $arrivals {
    lassign $entry inst arrival name
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set port [dict exists $eco_skew_ports $name]
    if {($port && abs($arrival - $mean) > $eco_skew_tolerance) || abs($arrival - $mean) > $::env(ECO_SKEW_OUTLIER)} {
      dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
    }
  }
  puts [format "eco_skew: %s, %d registers, mean arrival %.1f ps, registers to move on %d leaf nets" $clock $count $mean [dict size $groups]]

  dict for {leaf members} $groups {
    # Take the group's registers that stand outside the tolerance, all on one side of the mean
    set late {}
    set early {}
    foreach member $members {
      lassign $member iterm arrival
      if {$arrival > $mean + $eco_skew_tolerance} {
        lappend late $member
      } elseif {$arrival < $mean - $eco_skew_tolerance} {
        lappend early $member
      }
    }
    set side [expr {[llength $late] >= [llength $early] ? $late : $early}]
    if {![llength $side]} {
      continue
    }

    # Delay through a leaf buffer and its wire, read off the present leaf
    set leaf_net [$eco_skew_block findNet $leaf]
    set driver [eco_skew_driver $leaf_net]
    set driver_inst [$driver getInst]
    set leaf_input ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set leaf_input [eco_skew_arrival [$driver_inst getName] [[$iterm getMTerm] getName]]
      }
    }

    # Cut the registers into clusters at most ECO_SKEW_SPREAD across
    set clusters {}
    while {[llength $side]} {
      lassign [[lindex $side 0 0] getAvgXY] found seed_x seed_y
      set cluster {}
      set rest {}
      foreach member $side {
        lassign [[lindex $member 0] getAvgXY] found x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $eco_skew_spread} {
          lappend cluster $member
        } else {
          lappend rest $member
        }
      }
      lappend clusters $cluster
      set side $rest
    }

    foreach moved $clusters {
      set xs {}
      set ys {}
      set arrivals {}
      foreach member $moved {
        lassign $member iterm arrival
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend arrivals $arrival
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set old [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$leaf_input eq ""} {
        set stage 40.0
      } else {
        set stage [expr {$old - $leaf_input}]
      }

      # Pick the nearby net of the same domain that brings the group nearest the mean
      # The new wire from that net to the buffer adds ECO_SKEW_WIRE (ps/um) to the leaf's own stage.
      set domain [eco_skew_domain $leaf_net]
      set best ""
      set best_cost inf
      foreach candidate $eco_skew_candidates {
        lassign $candidate net arrival cx cy cdomain
        if {$cdomain ne $domain || $net eq $leaf_net || [dict exists $eco_skew_used [$net getName]]} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance > $eco_skew_radius} {
          continue
        }
        set cost [expr {abs($arrival + $stage + $eco_skew_wire * $distance / $eco_skew_dbu - $mean) + 0.1 * $distance / $eco_skew_dbu}]
        if {$cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        puts "eco_skew: no clock net within reach of the [llength $moved] registers on $leaf"
        continue
      }
      lassign $best net arrival cx cy
      set expected [expr {$arrival + $stage + $eco_skew_wire * (abs($cx - $x) + abs($cy - $y)) / $eco_skew_dbu}]
      if {abs($expected - $mean) >= abs($old - $mean)} {
        puts [format "eco_skew: %s kept, %d registers at %+.1f ps, best %s at %+.1f ps" $leaf [llength $moved] \
          [expr {$old - $mean}] [$net getName] [expr {$expected - $mean}]]
        continue
      }

      # Buffer the group from that net
      set buffer [odb::dbInst_create $eco_skew_block $eco_skew_master eco_skew_buf_$eco_skew_index]
      set output [odb::dbNet_create $eco_skew_block eco_skew_net_$eco_skew_index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach member $moved {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      dict set eco_skew_used [$net getName] 1
      puts [format "eco_skew: %s for %d registers of %s, from %s (%.0f um away): %+.1f ps expected, %+.1f ps before" \
        [$buffer getName] [llength $moved] $leaf [$net getName] [expr {(abs($cx - $x) + abs($cy - $y)) / double($eco_skew_dbu)}] \
        [expr {$expected - $mean}] [expr {$old - $mean}]]
      incr eco_skew_index
    }
  }
}
puts "eco_skew: $eco_skew_index buffers"

# Split every clock net whose sinks see more than ECO_CLOCK_SLEW (ps) at the slow corner
# Reason (third pass): the clock slew limit of 60 ps at the typical corner failed on 76 pins, leaf nets up to
# 106 um long behind one buffer (the arbiter's assembly and write-data registers, some hub registers), whose
# wire sets the slew at every corner alike. The half of the sinks farther from the driver gets a buffer of
# the driver's master from the same parent net, so its arrival stays that of its neighbours.
set eco_slew_split 0
foreach net [$eco_skew_block getNets] {
  # The lane trunk is balanced by cts_post.tcl and stays as it is
  if {[$net getSigType] ne "CLOCK" || [string match eco_skew_net_* [$net getName]] || [string match lane_clock_* [$net getName]]} {
    continue
  }
  set driver [eco_skew_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set parent NULL
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  # Split leaf nets only. A buffer on a net that drives other clock buffers delays their whole subtree: in the
  # fourth pass's second ECO one on clknet_1_0_2_core_clk added 58 ps ahead of the arbiter's assembly
  # registers, the worst hold endpoint in sign-off (-97.2 ps at FF).
  set sinks {}
  set worst 0.0
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && $pin ne "NULL"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {$trunk || $worst <= $::env(ECO_CLOCK_SLEW) || [llength $sinks] < 2 || $parent eq "NULL"} {
    continue
  }

  # Cut the sinks across the longer side of their box, and move the half farther from the driver
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_centre [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
  set high_centre [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
  set moved [expr {abs($low_centre - $driver_position) > abs($high_centre - $driver_position) ? $low : $high}]

  set buffer [odb::dbInst_create $eco_skew_block $master eco_slew_buf_$eco_slew_split]
  set output [odb::dbNet_create $eco_skew_block eco_slew_net_$eco_slew_split]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  foreach sink $moved {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / double([llength $moved]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 2}]] / double([llength $moved]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "eco_skew: %s takes %d of %d sinks of %s (%.1f ps)" [$buffer getName] [llength $moved] [llength $sinks] \
    [$net getName] $worst]
  incr eco_slew_split
}
puts "eco_skew: $eco_slew_split clock nets split for slew"
