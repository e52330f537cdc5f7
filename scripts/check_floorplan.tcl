# Lane floorplan and scan check

set failures 0
proc fail {item message} {
  incr ::failures
  puts "check_floorplan: FAIL $item $message"
}

# Load the placed lane and the flow settings
foreach name {RESULTS_DIR LANE_ODB MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y LANE_MACRO_GAP MAX_ROUTING_LAYER SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_ENABLE_PORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: setting $name is missing"
  }
}
set database $::env(RESULTS_DIR)/$::env(LANE_ODB)
if {![file exists $database]} {
  error "check_floorplan: no database $database"
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization: cells with taps, without fill and decap, plus macros, over the core
# The specification sets 52% for the routed lane, so the placed lane must not exceed it.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "check_floorplan: utilization %.1f%% of %.0f um2" $utilization [expr {$core_area / $dbu / $dbu}]]
if {$utilization > 52.0} {
  fail utilization [format "%.1f%% is over 52%%" $utilization]
}

# Keep-outs: rows cut and placement blocked around every macro, and no cell inside once legalized
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
# Cells are on their rows from detailed placement on
set legal [expr {![regexp {^([12]_|3_[123]_)} $::env(LANE_ODB)]}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      incr rows
    }
  }
  if {$rows} {
    fail keepout "$rows rows enter the keep-out of [$macro getName]"
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    fail keepout "no placement blockage covers the keep-out of [$macro getName]"
  }
  if {!$legal} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail keepout "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$legal} {
  puts "check_floorplan: $intruders cells inside macro keep-outs"
  if {$intruders > 5} {
    fail keepout "$intruders cells in all lie inside macro keep-outs"
  }
}

# Stacked macros: at least the gap apart in y wherever they overlap in x
# An abutting macro's obstruction breaks the wide-metal spacing at the first read data pin of the one above.
set gap [expr {round($::env(LANE_MACRO_GAP) * $dbu)}]
set close 0
foreach lower $macros {
  set low [$lower getBBox]
  foreach upper $macros {
    set high [$upper getBBox]
    if {$upper eq $lower || [$high xMin] >= [$low xMax] || [$high xMax] <= [$low xMin] || [$high yMin] < [$low yMax]} {
      continue
    }
    set distance [expr {[$high yMin] - [$low yMax]}]
    if {$distance < $gap} {
      incr close
      fail stacking [format "%s stands %.3f um above %s, less than %s um" [$upper getName] \
        [expr {$distance / $dbu}] [$lower getName] $::env(LANE_MACRO_GAP)]
    }
  }
}
puts "check_floorplan: $close stacked macros closer than $::env(LANE_MACRO_GAP) um"

# Macro orientation: the side on which each macro's signal pins face
set facing {
  u_length east u_limit east u_offset east
  u_bank0 east u_bank1 east u_bank2 east u_bank3 east
  u_bank4 west u_bank5 west u_bank6 west u_bank7 west
  u_command0 west u_command1 east u_command2 west u_command3 east
}
dict for {role side} $facing {
  set found {}
  foreach macro $macros {
    if {[regexp "(^|/)${role}(/|$)" [$macro getName]]} {
      lappend found $macro
    }
  }
  if {[llength $found] != 1} {
    fail orientation "[llength $found] macros match $role"
    continue
  }
  set macro [lindex $found 0]
  set box [$macro getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set actual [expr {$sum / $count > $middle ? "east" : "west"}]
  puts "check_floorplan: [$macro getName] [$macro getOrient], pins face $actual"
  if {$actual ne $side} {
    fail orientation "[$macro getName] pins face $actual, expected $side"
  }
}

# Pins: every signal pin on the south edge, on M3 or M5
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr misplaced
    fail pins "[$bterm getName] is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] != [$die yMin] || $layer ni {M3 M5}} {
        incr misplaced
        if {$misplaced <= 5} {
          fail pins "[$bterm getName] on $layer at [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] is off the south edge or layers"
        }
      }
    }
  }
}
puts "check_floorplan: $pin_count signal pins, $misplaced off the south edge on M3 and M5"
if {$misplaced > 5} {
  fail pins "$misplaced pins in all are misplaced"
}

# Layers: signals and supplies stop at M5, supply pins on M5
if {$::env(MAX_ROUTING_LAYER) ne "M5"} {
  fail layers "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M5"
}
set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getRoutingLevel] > $top_level} {
        fail layers "[$net getName] has a special wire on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail layers "[$net getName] is routed above M5"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail layers "no $supply pin"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          fail layers "$supply pin on [[$box getTechLayer] getName], not M5"
        }
      }
    }
  }
}

# Follow a net through buffers and inverters to its other loads
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  return $found
}

# Scan: every scan flop enabled by the shift enable
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set enabled 0
set enable_term [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_term ne "NULL" && [$enable_term getNet] ne "NULL"} {
  foreach load [loads [$enable_term getNet]] {
    lassign $load kind load
    if {$kind eq "pin" && [[$load getMTerm] getName] eq "SE" && [dict exists $scan_flops [[$load getInst] getName]]} {
      incr enabled
    }
  }
}
puts "check_floorplan: [dict size $scan_flops] scan flops, $enabled enabled by $::env(SCAN_ENABLE_PORT)"
if {![dict size $scan_flops] || $enabled != [dict size $scan_flops]} {
  fail scan "[expr {[dict size $scan_flops] - $enabled}] scan flops are not enabled by $::env(SCAN_ENABLE_PORT)"
}

# Scan: trace each chain from its input to its output
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_term [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_name "$::env(SCAN_OUT_PORT)\[$chain\]"
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail scan "chain $chain has no input"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set ended 0
  while {$length <= [dict size $scan_flops]} {
    set next {}
    foreach load [loads $net] {
      lassign $load kind load
      if {$kind eq "port" && [$load getName] eq $out_name} {
        set ended 1
      } elseif {$kind eq "pin" && [[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[dict get $scan_flops [$flop getName]]} {
      fail scan "chain $chain passes [$flop getName] twice"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  puts "check_floorplan: chain $chain has $length flops"
  if {!$ended} {
    fail scan "chain $chain does not reach $out_name"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  fail scan "$unchained scan flops are on no chain"
}
if {[llength $lengths] == $::env(SCAN_CHAINS)} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 2} {
    fail scan "chain lengths differ by $spread flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
