# Port buffers at their pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Move the buffer of every north and south port into the edge row next to its pin
# The global placer keeps these buffers out of the softly blocked edges along with all other cells, which
# leaves the port wires that cross the lanes to be driven from the spine end and timed at their far end.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set y [expr {[$core yMax] - $row_height}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set y [$core yMin]
  } else {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x $y
  incr moved
}
puts "port_buffers: moved $moved buffers to the north and south edges"

# Stand each north or south output's register, with the inverter after it, in the spine row nearest
# its pin, so that the port path is one lane crossing and the register's own input gets the whole cycle.
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 0
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dce_lane"} {
    set box [$inst getBBox]
    if {[$box yMin] > [$die yMax] / 2} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
  }
}
set top_row 0
set bottom_row [$die yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set top_row [expr {max($top_row, [$box yMin])}]
    set bottom_row [expr {min($bottom_row, [$box yMin])}]
  }
}
set registers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set y $top_row
  } elseif {[$box yMin] <= [$die yMin]} {
    set y $bottom_row
  } else {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set in_net [$iterm getNet]
        if {[llength [$in_net getITerms]] == 2} {
          foreach other [$in_net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getType] eq "BLOCK"} {
      break
    }
    $driver setLocation $x $y
    if {[[$driver getMaster] isSequential]} {
      incr registers
      break
    }
    set inst $driver
  }
}
puts "port_buffers: moved $registers output registers to the spine edge rows"

# Pull the cells that global placement left over a lane back among their neighbours in the spine
# On run 5's lane views 35 cells, 14 of them arbiter registers, stood over the lanes when global placement
# stopped, and legalization put them in the edge strips up to 180 um from their unit. The tree builder then
# cloned their clock gates out to them, and the clones' enables missed setup by up to 190 ps. Each such cell
# moves to the median of the cells that it connects to in the spine, over nets of at most 64 pins.
set pulled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    continue
  }
  set xs {}
  set ys {}
  set port 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set port 1
    }
    if {[llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set other_box [[$other getInst] getBBox]
      if {[$other getInst] ne $inst && ![[[$other getInst] getMaster] isBlock]
          && [$other_box yMin] >= $spine_bottom && [$other_box yMax] <= $spine_top} {
        lappend xs [$other_box xMin]
        lappend ys [$other_box yMin]
      }
    }
  }
  if {$port || ![llength $xs]} {
    continue
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  $inst setLocation $x [expr {min(max($y, $bottom_row), $top_row)}]
  incr pulled
}
puts "port_buffers: pulled $pulled cells from over the lanes into the spine"
