# Clock tree completion and timing repair

set block [ord::get_db_block]
global memory_clocks

# Follow a clock net up through buffers and inverters to its root
# Returns the root net, or NULL where the path passes a clock gate.
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return NULL
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net $input
  }
  return $net
}

# Collect the leaf nets of the ungated tree, those whose buffer drives flop clock pins
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    continue
  }
  set root [clock_root $net]
  if {$root eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $net [$root getName] $x $y]
}
puts "cts_post: [llength $leaves] ungated leaf nets"

# Give each SRAM clock pin a buffer of its own beside it, on the nearest leaf net of its clock
# In the third run each SRAM pin (25 fF) hung on a leaf net 10 to 43 um from its buffer, and those leaves came
# 120 ps after the mean with their registers (port register skew 123 ps against 62.5). A buffer on a leaf's
# parent net instead (run 4) clocked the command tables with the flops, which moved the worst path onto
# their address inputs (-154 ps at global route, against -86 ps). A buffer at the pin on the leaf net loads the
# leaf with one input and clocks the SRAM one buffer after the flops, which the address paths need. One SRAM
# to a leaf.
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(LANE_ROWS_HALO_X) * $dbu)}]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
if {$buffer_master eq "NULL"} {
  error "cts_post: no master [lindex $::env(CTS_BUF_LIST) 0]"
}
set used {}
set count 0
foreach {name original} $memory_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net root x y
    if {$root ne $original || [$net getName] in $used} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no leaf net of $original for $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_${count}_$original]
  set output [odb::dbNet_create $block clknet_memory_${count}_$original]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  $pin connect $output

  # Place it just outside the keep-out on the pin's side; detailed placement legalises it below
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo_x - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo_x}]
  }
  $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend used [$best getName]
  incr count
  puts [format "cts_post: %s/clk on its own buffer on %s, whose buffer is %.1f um away" $name \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Read the constraints again, so port budgets count from the built tree
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Repair setup and hold with the flow's margins
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_design_area
