# Region file placement

# Sourced after ring.tcl, whose spine rows, tap record and free_x it uses, so that no register lands on a
# tap cell or a ring register.
lassign $::env(REGION_FILE_BOX) box_left box_bottom box_right box_top

# Find the region file's registers by stream, bus and bit
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_region_file/g_stream\\?\[([0-9]+)\\?\]\.(base|size)_value\\?\[([0-9]+)} [$inst getName] -> stream bus bit]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    dict set registers "$bus $bit" $stream $inst
  }
}
if {[dict size $registers] != 36} {
  error "region: found [dict size $registers] register bits, expected 36"
}

# Order the bands so that base and size bit k, which share write data bit k, stand side by side
set bands {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend bands "base $bit"
  if {$bit < 16} {
    lappend bands "size $bit"
  }
}

# Take the spine rows inside the box
set box_rows {}
foreach entry $rows {
  lassign $entry y row
  if {$y >= $box_bottom * $dbu && $y + [[$row getSite] getHeight] <= $box_top * $dbu} {
    lappend box_rows $entry
  }
}
set band_rows [expr {[llength $box_rows] / [llength $bands]}]
set columns [expr {int(ceil(64.0 / $band_rows))}]
if {$band_rows < 1} {
  error "region: [llength $box_rows] rows in the box for [llength $bands] bands"
}
set pitch [expr {int(($box_right - $box_left) * $dbu / $columns / $site) * $site}]
puts [format "region: %d rows, %d bands of %d rows, %d columns %.2f um apart" \
  [llength $box_rows] [llength $bands] $band_rows $columns [expr {$pitch / $dbu}]]

# Stand each bit's 64 registers in a band of rows, stream s in column s / band_rows
# A bit's read select and write data then stay inside its band, and each stream's gated clock runs up one
# column. The registers are FIRM and keep four sites clear to their east for a later upsize, as the ring's do.
set placed 0
set band 0
foreach key $bands {
  set by_stream [dict get $registers $key]
  if {[dict size $by_stream] != 64} {
    error "region: $key has [dict size $by_stream] streams, expected 64"
  }
  for {set stream 0} {$stream < 64} {incr stream} {
    set inst [dict get $by_stream $stream]
    lassign [lindex $box_rows [expr {$band * $band_rows + $stream % $band_rows}]] y row
    set x [expr {round($box_left * $dbu) / $site * $site + ($stream / $band_rows) * $pitch}]
    set x [free_x $y $x [expr {[[$inst getMaster] getWidth] + 4 * $site}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
  incr band
}
puts "region: $placed registers placed in x $box_left to $box_right um, y $box_bottom to $box_top um"
