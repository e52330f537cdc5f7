# Read data buffers: legal, firm places beside their pins

# The placement before pin placement moves every unfixed cell, the read data buffers too: in the third run 46
# of the 120 ended 10 to 45 um from their pins, and the SRAM's weak output then drove that wire again (a 167 ps
# buffer stage on the worst path). Before the main global placement, put each buffer back on the first free
# sites beside its pin, on the nearest rows, and make it FIRM, so that neither placement nor legalisation
# moves it. Taps, end caps and the buffers already placed are the obstacles; rows stop at the macros' keep-outs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(LANE_ROWS_HALO_X) * $dbu)}]
# Rows within this many row heights of the pin, and sites within this distance of the keep-out, are tried
set row_reach 4
set site_reach [expr {round(12.0 * $dbu)}]

# Row segments by their y
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
    [[$row getSite] getHeight]]
}
if {![dict size $rows]} {
  error "read_buffers_place: no rows"
}

# Fixed standard cells by row y: taps and end caps
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc read_buffer_free {taken y x1 x2} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span a b
    if {$x1 < $b && $x2 > $a} {
      return 0
    }
  }
  return 1
}

set count 0
set worst 0
foreach inst [$block getInsts] {
  if {![string match */read_buffer_* [$inst getName]] && ![string match read_buffer_* [$inst getName]]} {
    continue
  }
  # The SRAM pin that the buffer loads
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  if {$input eq "NULL"} {
    error "read_buffers_place: [$inst getName] has no input net"
  }
  set pin NULL
  foreach iterm [$input getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq "NULL"} {
    error "read_buffers_place: [$inst getName] is not on a macro pin"
  }
  set macro [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found px py
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set right [expr {$px - [$macro xMin] >= [$macro xMax] - $px}]

  # Best candidate over the nearby rows: least distance from the pin
  set best {}
  set best_cost inf
  dict for {y segments} $rows {
    if {abs($y + $height / 2 - $py) > $row_reach * $height} {
      continue
    }
    foreach segment $segments {
      lassign $segment sx1 sx2 orient site_width site_height
      # First site outside the keep-out, on the row's site grid
      if {$right} {
        set start [expr {$sx1 + int(ceil(double([$macro xMax] + $halo_x - $sx1) / $site_width)) * $site_width}]
        set step $site_width
      } else {
        set start [expr {$sx1 + int(floor(double([$macro xMin] - $halo_x - $width - $sx1) / $site_width)) * $site_width}]
        set step [expr {-$site_width}]
      }
      for {set x $start} {abs($x - $start) <= $site_reach} {incr x $step} {
        if {$x < $sx1 || $x + $width > $sx2} {
          continue
        }
        if {![read_buffer_free $taken $y $x [expr {$x + $width}]]} {
          continue
        }
        set cx [expr {$right ? $x : $x + $width}]
        set cost [expr {abs($cx - $px) + abs($y + $height / 2 - $py)}]
        if {$cost < $best_cost} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "read_buffers_place: no free site beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  set worst [expr {max($worst, $best_cost)}]
  incr count
}
if {!$count} {
  error "read_buffers_place: no read data buffer found"
}
puts [format "read_buffers_place: %d read data buffers made firm, at most %.2f um from their pins" $count \
  [expr {double($worst) / $dbu}]]
