# Read data buffers

source [file join [file dirname [info script]] keepouts.tcl]

# Put a fixed buffer beside each read data pin of the listed memories
# The SRAM's output is weak, and in run R1 a command table's read data crossed the lane to the symbol
# engine before its first gate (50.8 fF, 311 ps at the slow corner). The buffer stands just outside the
# macro's keep-out, in line with its pin, and is kept from the resizer so that the long wire is driven by it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {round(($::env(MACRO_ROWS_HALO_X) + 0.5) * $dbu)}]
# Tie each buffer to the supplies here, since global_connect passes over cells kept from the resizer
set supplies {}
foreach {type name} {POWER VDD GROUND VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  dict set supplies $type $net
}

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set memory [lindex [split $name /] 0]
  if {$memory ni $::env(LANE_READ_BUFFER_MACROS)} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    if {![string match $::env(LANE_READ_BUFFER_PINS) [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    lassign [$pin getAvgXY] found x y

    # Step outside the keep-out on the pin's side
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $gap}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    insert_buffer -buffer_cell $::env(LANE_READ_BUFFER_CELL) -net [sta::find_net [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name read_buffer_$count

    # Keep the buffer that now loads the pin
    set loads {}
    foreach load [[$pin getNet] getITerms] {
      if {$load ne $pin} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      error "read_buffers: no buffer alone on [$net getName]"
    }
    set buffer [lindex $loads 0]
    foreach supply_pin [$buffer getITerms] {
      set supply_type [[$supply_pin getMTerm] getSigType]
      if {$supply_type in {POWER GROUND}} {
        $supply_pin connect [dict get $supplies $supply_type]
      }
    }
    $buffer setDoNotTouch 1
    incr count
  }
}
if {!$count} {
  error "read_buffers: no read data pin found on $::env(LANE_READ_BUFFER_MACROS)"
}
puts "read_buffers: $count read data buffers"
