# Top pin constraints

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set centre [expr {$die_width / 2.0}]

# Find the spine between the two rows of lanes
set spine_bottom 0.0
set spine_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dce_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] / $dbu > $die_height / 2.0} {
    set spine_top [expr {min($spine_top, [$box yMin] / $dbu)}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / $dbu)}]
  }
}
puts [format "pins: spine from %.3f to %.3f um" $spine_bottom $spine_top]
set west_east [format "%.3f-%.3f" [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]]

# Put core_clk at the north edge centre, on M7 like the north ports
set track [expr {round(($centre - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name core_clk -layer M7 -location [list $track $die_height] -pin_size {0.032 0.5} -force_to_die_boundary

# North: input and context memory over the two middle lanes, descending to the spine centre
# Packed into 240 um the context-memory outputs ended farther from the arbiter, so the span stays at 360 um.
set north [format "%.3f-%.3f" [expr {$centre - 180.0}] [expr {$centre + 180.0}]]
set_io_pin_constraint -region top:$north -pin_names {core_rst_n in_* cm_*}

# South: tokens between the centres of the two middle south lanes, under hubs 1 and 2
# Packed into 120 um, the 258 token wires took 0.65 of the free M7 tracks over the south row, and the merge's
# output patch overflowed in global route beside them.
set middle_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dce_lane"} {
    set box [$inst getBBox]
    if {[$box yMax] / $dbu < $die_height / 2.0} {
      lappend middle_lanes [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set middle_lanes [lrange [lsort -real $middle_lanes] 1 2]
if {[llength $middle_lanes] != 2} {
  error "pins: found no two middle lanes in the south row"
}
set south [format "%.3f-%.3f" {*}$middle_lanes]
puts "pins: tokens from $south um"
set_io_pin_constraint -region bottom:$south -pin_names {tok_*}

# West: ring input, register port, scan inputs, ring and cfg clocks and resets, within the spine
set_io_pin_constraint -region left:$west_east \
  -pin_names {ring_in_* reg_* scan_in[*] scan_en test_mode ring_clk ring_rst_n cfg_clk cfg_rst_n}

# East: ring output and scan outputs, within the spine
set_io_pin_constraint -region right:$west_east -pin_names {ring_out_* scan_out[*]}
