# Placement outline dump

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(PICTURE_DUMP) w]

# Write the die, then every placed instance with its top-level module
set die [$block getDieArea]
puts $output "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}] -"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  set name [$inst getName]
  set group [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : [$block getName]}]
  set box [$inst getBBox]
  puts $output "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $group"
}
close $output
puts "picture_dump: wrote $::env(PICTURE_DUMP)"
