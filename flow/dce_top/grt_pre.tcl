# Edge strips cleared before global route

# Lane hold views for the repairs after global route
source $::env(HOLD_VIEWS_TCL)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]

# Find the outer edges of the two lane rows and the spine between them
set north_top [[$block getCoreArea] yMin]
set south_bottom [[$block getCoreArea] yMax]
set spine_top [[$block getCoreArea] yMax]
set spine_bottom [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $die_middle} {
    set north_top [expr {max($north_top, [$box yMax])}]
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}

# Move every cell but the port buffers from the edge strips to the spine below or above it
# The resizer's repeaters on the port wires and the hold buffers on the inputs were legalized into the
# 3.5 um strips beside the pins, up to 130 cells in 10 um, and global route then overflowed on M6 over the
# lane edges next to them. In the spine, a repeater drives the long wire from the spine end instead.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $north_top} {
    set y [expr {$spine_top - 2 * $row_height}]
  } elseif {[$box yMax] <= $south_bottom} {
    set y [expr {$spine_bottom + $row_height}]
  } else {
    continue
  }
  set port_buffer 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
      set port_buffer 1
    }
  }
  if {$port_buffer} {
    continue
  }
  $inst setLocation [$box xMin] $y
  incr moved
}
puts "grt_pre: moved $moved cells from the edge strips to the spine"
detailed_placement
check_placement -verbose
