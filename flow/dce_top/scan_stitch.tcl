# Top scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set in_port $::env(SCAN_IN_PORT)
set out_port $::env(SCAN_OUT_PORT)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  error "scan_stitch: no cell $::env(SCAN_LOCKUP_CELL)"
}

# Trace a clock net back through clock gates, buffers and inverters to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net of [$inst getName] passes through $master"
    }
  }
  error "scan_stitch: clock net [$net getName] is deeper than 32 cells"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops west to east in vertical bands, going up and down in turn
proc snake {members band} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {$x / $band}]
    lappend keyed [list $member $column [expr {$column % 2 ? -$y : $y}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -increasing -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# Order a few flops by nearest neighbour from a start point
proc nearest {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    lappend order $member
    set members [lreplace $members $best $best]
    lassign $member inst x y
  }
  return $order
}

# Cut a list into parts of nearly equal length
proc cut {members parts} {
  set total [llength $members]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $members [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
  }
  return $result
}

# Free a net that only tie cells, or buffers of a tie, still drive
proc release_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        lappend inputs [$input getName]
      }
    } elseif {![string match TIE* $master]} {
      error "scan_stitch: net $name is left driven by [$inst getName] ($master)"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    release_net $input
  }
}

proc input_term {element} {
  lassign $element kind inst pin
  return [$inst findITerm $pin]
}

proc output_net {element name} {
  lassign $element kind inst pin
  set iterm [$inst findITerm [expr {$kind eq "lane" ? [string map {scan_in scan_out} $pin] : ($kind eq "flop" ? "QN" : "Q")}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  } elseif {$kind eq "lane" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
    error "scan_stitch: [$inst getName] $pin output already drives [$net getName]"
  }
  return $net
}

# Find the lanes and their chains
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm "$in_port\[0\]"] ne "NULL"} {
    lassign [centre [$inst getBBox]] x y
    lappend lanes [list $inst $x $y]
  }
}
if {![llength $lanes]} {
  error "scan_stitch: no block with a $in_port pin"
}
set lane_master [[lindex $lanes 0 0] getMaster]
set lane_chains 0
while {[$lane_master findMTerm "$in_port\[$lane_chains\]"] ne "NULL"} {
  incr lane_chains
}

# Read the lane's own chain lengths
set lane_length {}
set handle [open $::env(LANE_SCAN_REPORT)]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    dict set lane_length $chain $length
  }
}
close $handle
if {[dict size $lane_length] != $lane_chains} {
  error "scan_stitch: $::env(LANE_SCAN_REPORT) gives [dict size $lane_length] chains, the lane has $lane_chains"
}

# Split the lanes into a north and a south row, each west to east
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {}
foreach side {north south} {
  set row {}
  foreach lane $lanes {
    if {([lindex $lane 2] > $middle) == ($side eq "north")} {
      lappend row $lane
    }
  }
  lappend rows [lsort -integer -index 1 $row]
}
if {[llength [lindex $rows 0]] != [llength [lindex $rows 1]]} {
  error "scan_stitch: the rows hold [llength [lindex $rows 0]] and [llength [lindex $rows 1]] lanes"
}
set columns [llength [lindex $rows 0]]
set column_x [lmap lane [lindex $rows 0] {lindex $lane 1}]

# Group the top's scan flops by the clock port that reaches them
set row_pattern "^([join $::env(SCAN_ROW_MODULES) |])(\\$|$)"
set row_prefixes {}
foreach modinst [$block getModInsts] {
  if {[regexp $row_pattern [[$modinst getMaster] getName]]} {
    lappend row_prefixes "[$modinst getHierarchicalName]/"
  }
}
set by_clock {}
set by_module {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [centre [$inst getBBox]] x y
  set member [list $inst $x $y]
  set prefix ""
  foreach candidate $row_prefixes {
    if {[string first $candidate [$inst getName]] == 0} {
      set prefix $candidate
    }
  }
  if {$prefix ne "" && $clock eq $::env(SCAN_ROW_CLOCK)} {
    dict lappend by_module $prefix $member
  } else {
    dict lappend by_clock $clock $member
  }
}

# Give each column module's flops to the row chains that pass its column
# The upper half of the flops joins the north row and the lower half the south row, in strips by x that follow
# the lanes' own scan-out pins, so a column segment stays under its column.
set column_flops {}
dict for {prefix members} $by_module {
  set mean 0
  foreach member $members {
    incr mean [lindex $member 1]
  }
  set mean [expr {$mean / [llength $members]}]
  set column 0
  for {set index 1} {$index < $columns} {incr index} {
    if {abs([lindex $column_x $index] - $mean) < abs([lindex $column_x $column] - $mean)} {
      set column $index
    }
  }
  set members [lsort -integer -decreasing -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set halves [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
  for {set side 0} {$side < 2} {incr side} {
    set lane [lindex $rows $side $column 0]
    set pins {}
    for {set chain 0} {$chain < $lane_chains} {incr chain} {
      lappend pins [list $chain {*}[centre [[$lane findITerm "$out_port\[$chain\]"] getBBox]]]
    }
    set pins [lsort -integer -index 1 $pins]
    set strips [cut [lsort -integer -index 1 [lindex $halves $side]] $lane_chains]
    foreach pin $pins strip $strips {
      lassign $pin chain x y
      dict lappend column_flops "$side $column $chain" {*}[nearest $strip $x $y]
    }
  }
  puts "scan_stitch: [string trimright $prefix /] has [llength $members] flops, in column $column"
}

# Build the row chains: each lane's chain, its column segment, then a lockup latch before the next lane
set chains {}
for {set side 0} {$side < 2} {incr side} {
  for {set chain 0} {$chain < $lane_chains} {incr chain} {
    set elements {}
    for {set column 0} {$column < $columns} {incr column} {
      set lane [lindex $rows $side $column 0]
      if {$column > 0} {
        lappend elements [list latch $lane "$in_port\[$chain\]"]
      }
      lappend elements [list lane $lane "$in_port\[$chain\]"]
      foreach member [expr {[dict exists $column_flops "$side $column $chain"] ? [dict get $column_flops "$side $column $chain"] : {}}] {
        lappend elements [list flop [lindex $member 0] SI]
      }
    }
    lappend chains [list $::env(SCAN_ROW_CLOCK) $elements]
  }
}

# Build the chains of the top's own flops, one clock to a chain, west to east
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach {clock count} $::env(SCAN_CLOCK_CHAINS) {
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set members [lsort -integer -decreasing -index 2 [dict get $by_clock $clock]]
  dict unset by_clock $clock
  foreach part [cut $members $count] {
    lappend chains [list $clock [lmap member [snake $part $band] {list flop [lindex $member 0] SI}]]
  }
}
if {[dict size $by_clock]} {
  error "scan_stitch: scan flops on clocks with no chain: [dict keys $by_clock]"
}
if {[$block findBTerm "$in_port\[[llength $chains]\]"] ne "NULL"} {
  error "scan_stitch: more $in_port ports than [llength $chains] chains"
}

# Wire each chain from its scan-in port to its scan-out port
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set detail {}
set lengths {}
set tie_nets {}
set index 0
foreach entry $chains {
  lassign $entry clock elements
  set in_term [$block findBTerm "$in_port\[$index\]"]
  set out_term [$block findBTerm "$out_port\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch: no port $in_port\[$index\] or $out_port\[$index\]"
  }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$in_port\[$index\]"]
    $in_term connect $net
  }
  set flops 0
  set latches 0
  set passed {}
  set last_clock NULL
  set step 0
  lappend detail "chain $index"
  foreach element $elements {
    lassign $element kind inst pin

    # Add a lockup latch, open while the launching clock is low
    if {$kind eq "latch"} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_[incr latches]"]
      lassign [centre [[$inst findITerm $pin] getBBox]] x y
      $latch setLocation $x [expr {$y < $middle ? $y + 2000 : $y - 2000}]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $last_clock
      set element [list latch $latch D]
      lappend detail "  [$latch getName] (lockup, [$last_clock getName])"
    } elseif {$kind eq "lane"} {
      regexp {\[(\d+)\]} $pin -> lane_chain
      set length [dict get $lane_length $lane_chain]
      lappend detail "  [$inst getName] $pin ($length flops)"
    } else {
      lappend detail "  [$inst getName]"
    }

    # Take the input off its tie cell and join it to the chain
    set iterm [input_term $element]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend tie_nets [$old getName]
    }
    $iterm connect $net
    set net [output_net $element "scan_${index}_[incr step]"]

    # Count the flops and remember the clock that launches the next stage
    set kind [lindex $element 0]
    set inst [lindex $element 1]
    if {$kind eq "lane"} {
      incr flops $length
      lappend passed [$inst getName]
      set last_clock [[$inst findITerm $::env(SCAN_ROW_CLOCK)] getNet]
    } elseif {$kind eq "flop"} {
      incr flops
      set last_clock [[$inst findITerm CLK] getNet]
    }
  }
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    lappend tie_nets [$old getName]
  }
  $out_term connect $net
  lappend lengths [list $index $clock $flops [expr {[llength $passed] ? $passed : "-"}] $latches]
  puts "scan_stitch: chain $index on $clock has $flops flops, $latches lockup latches"
  incr index
}

# Buffer every scan input at its pin, with the cell that the other inputs got
# The flow buffers the ports before the chains exist, when a scan input has no load yet.
set port_buffer NULL
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
foreach iterm [$enable_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [[$iterm getInst] getMaster]
  }
}
if {$port_buffer eq "NULL"} {
  error "scan_stitch: $::env(SCAN_ENABLE_PORT) has no port buffer to copy"
}
set core [$block getCoreArea]
for {set chain 0} {$chain < $index} {incr chain} {
  set in_term [$block findBTerm "$in_port\[$chain\]"]
  set net [$in_term getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [centre [$in_term getBBox]] x y
  $buffer setLocation [expr {max($x, [$core xMin])}] $y
  $buffer setPlacementStatus PLACED
}
puts "scan_stitch: $index scan inputs buffered with [$port_buffer getName]"

# Buffer every scan output at its pin too: a chain that ends on a flop of the top shares that flop's output
# net with its functional loads, which the flow's port buffering, run before the chains exist, never saw.
for {set chain 0} {$chain < $index} {incr chain} {
  set out_term [$block findBTerm "$out_port\[$chain\]"]
  set net [$out_term getNet]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $out_term disconnect
  $out_term connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [centre [$out_term getBBox]] x y
  $buffer setLocation [expr {min($x, [$core xMax] - [[$buffer getMaster] getWidth])}] $y
  $buffer setPlacementStatus PLACED
}
puts "scan_stitch: $index scan outputs buffered with [$port_buffer getName]"

# Remove the tie cells that held the lane inputs and the outputs low
foreach name [lsort -unique $tie_nets] {
  release_net $name
}
global_connect

# Write the chain report
puts $report [format "%-6s %-9s %7s %8s  %s" chain clock flops latches lanes]
foreach line $lengths {
  lassign $line chain clock flops passed latches
  puts $report [format "%-6s %-9s %7d %8d  %s" $chain $clock $flops $latches [join $passed " "]]
}
puts $report ""
puts $report [join $detail "\n"]
close $report

# Stop if a chain of the top's own flops is longer than the shortest row chain
set rows_chains [expr {2 * $lane_chains}]
set shortest [tcl::mathfunc::min {*}[lmap line [lrange $lengths 0 [expr {$rows_chains - 1}]] {lindex $line 2}]]
foreach line [lrange $lengths $rows_chains end] {
  if {[lindex $line 2] > $shortest} {
    error "scan_stitch: chain [lindex $line 0] has [lindex $line 2] flops, the shortest row chain $shortest"
  }
}
puts "scan_stitch: longest chain [tcl::mathfunc::max {*}[lmap line $lengths {lindex $line 2}]] flops, shortest row chain $shortest"
