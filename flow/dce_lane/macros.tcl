# Lane macro placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# Place one macro, found by its instance name, at a snapped location
# Origins are kept on the site grid in x and on the M4 track pitch in y, so every macro pin lies on an M4 track.
proc place_memory {name x y orientation} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|/)${name}(/|$)" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macros: [llength $matches] macros match $name"
  }
  set inst [lindex $matches 0]
  set x [format %.3f [expr {floor($x / 0.054 + 1e-6) * 0.054}]]
  set y [format %.3f [expr {floor($y / 0.048 + 1e-6) * 0.048}]]
  puts "macros: [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

lassign [master_size fakeram7_64x256] row_width row_height
lassign [master_size fakeram7_128x64] bank_width bank_height
lassign [master_size fakeram7_256x32] table_width table_height

# Row memories along the west edge, pins facing east
# The limit and offset rows stand at the top beside the command tables, since the command loop runs from a
# table's read data to their address (run 5's worst paths). The code-length buffer goes below them, nearer the
# header logic that writes it. Stacked macros stand apart by LANE_MACRO_GAP: an abutting macro's obstruction
# lies 48 nm from the first read data pin of the one above, against 72 nm of wide-metal spacing, and a gap
# lets M4 wires cross the column, since M5 is the only layer over a macro and runs north-south.
set gap $::env(LANE_MACRO_GAP)
place_memory u_offset $core_left [expr {$core_top - $row_height}] MY
place_memory u_limit $core_left [expr {$core_top - 2 * $row_height - $gap}] MY
place_memory u_length $core_left [expr {$core_top - 3 * $row_height - 2 * $gap}] MY

# Banks in two columns at the east edge, pins facing the shared select channel
set channel $::env(LANE_BANK_CHANNEL)
set east_x [expr {$core_right - $bank_width}]
set west_x [expr {$east_x - $channel - $bank_width}]
for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$core_top - ($bank + 1) * $bank_height - $bank * $gap}]
  place_memory u_bank$bank $west_x $y MY
  place_memory u_bank[expr {$bank + 4}] $east_x $y R0
}

# Command tables in back-to-back pairs along the north edge
set span_left [expr {$core_left + $row_width}]
set span_right [expr {$west_x - 0.054}]
set table_gap [expr {($span_right - $span_left - 4 * $table_width) / 3.0}]
set table_y [expr {$core_top - $table_height}]
foreach {first second} {0 1 2 3} {
  set pair_x [expr {$span_left + ($first / 2 + 1) * $table_gap + ($first / 2) * 2 * $table_width}]
  place_memory u_command$first $pair_x $table_y R0
  place_memory u_command$second [expr {$pair_x + $table_width + 0.054}] $table_y MY
}
