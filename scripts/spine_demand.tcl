# Spine routing demand and track supply

proc stop {message} {
  puts "spine_demand: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the database
set database [setting SPINE_ODB ""]
if {$database eq "" || ![file readable $database]} {
  stop "no database at '$database' (set SPINE_ODB)"
}
puts "spine_demand: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [$die xMin]
set die_right [$die xMax]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

# Find the lanes and split them into rows
set lane_master [setting SPINE_LANE_MASTER dce_lane]
set north_lanes {}
set south_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  if {![$inst isPlaced]} {
    stop "lane [$inst getName] is not placed"
  }
  if {[[$inst getBBox] yMin] > $die_middle} {
    lappend north_lanes $inst
  } else {
    lappend south_lanes $inst
  }
}
if {[llength $north_lanes] == 0 || [llength $south_lanes] == 0} {
  stop "found [llength $north_lanes] north and [llength $south_lanes] south instances of $lane_master"
}

# Take the spine as the gap between the rows
set spine_top [$die yMax]
set north_top [$die yMin]
foreach inst $north_lanes {
  set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
}
set spine_bottom [$die yMin]
set south_bottom [$die yMax]
foreach inst $south_lanes {
  set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  set south_bottom [expr {min($south_bottom, [[$inst getBBox] yMin])}]
}
if {$spine_top <= $spine_bottom} {
  stop "the lane rows overlap, no spine between them"
}
puts [format "spine_demand: %d north and %d south lanes, spine from %.3f to %.3f um" \
  [llength $north_lanes] [llength $south_lanes] [expr {$spine_bottom / $dbu}] [expr {$spine_top / $dbu}]]

# Cut the die width into columns
set column_width [expr {round([setting SPINE_COLUMN 25] * $dbu)}]
set columns [expr {int(ceil(double($die_right - $die_left) / $column_width))}]
set boundaries [expr {$columns - 1}]
proc column_of {x} {
  set column [expr {($x - $::die_left) / $::column_width}]
  return [expr {max(0, min($::columns - 1, $column))}]
}

# Routing layers and the global router's adjustments
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
if {$min_level < 1 || $max_level <= $min_level} {
  set min_level [[$tech findLayer [setting MIN_ROUTING_LAYER M2]] getRoutingLevel]
  set max_level [[$tech findLayer [setting MAX_ROUTING_LAYER M7]] getRoutingLevel]
}
set horizontal_layers {}
set vertical_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level < $min_level || $level > $max_level} {
    continue
  }
  set name [$layer getName]
  set by_level($level) $name
  set adjustment($name) 0.0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal_layers $name
  } else {
    lappend vertical_layers $name
  }
}
set routing_layers [concat $horizontal_layers $vertical_layers]
puts "spine_demand: routing layers $by_level($min_level) to $by_level($max_level)"

# Read the adjustments from the flow's global route scripts, with only those commands evaluated
# A region adjustment would change the supply in part of the die, which this count does not model.
proc record_adjustment {layers value} {
  if {![regexp {^(\w+)-(\w+)$} $layers -> first last]} {
    set first $layers
    set last $layers
  }
  set low [[$::tech findLayer $first] getRoutingLevel]
  set high [[$::tech findLayer $last] getRoutingLevel]
  for {set level $low} {$level <= $high} {incr level} {
    if {[info exists ::by_level($level)]} {
      set ::adjustment($::by_level($level)) $value
    }
  }
}
set reader [interp create]
$reader alias set_global_routing_layer_adjustment record_adjustment
$reader eval [list set ::env(MIN_ROUTING_LAYER) $by_level($min_level)]
$reader eval [list set ::env(MAX_ROUTING_LAYER) $by_level($max_level)]
foreach script [setting SPINE_GRT_SCRIPTS ""] {
  if {![file readable $script]} {
    stop "no global route script $script"
  }
  set channel [open $script]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*set_global_routing_region_adjustment} $text]} {
    stop "$script sets a region adjustment, which the count cannot take"
  }
  foreach line [regexp -all -inline -line {^\s*set_global_routing_layer_adjustment\s.*$} $text] {
    puts "spine_demand: from [file tail $script]: [string trim $line]"
    $reader eval $line
  }
}
interp delete $reader

# Find the layers that the lanes obstruct
set master [[lindex $north_lanes 0] getMaster]
set lane_layers {}
foreach obstruction [$master getObstructions] {
  set name [[$obstruction getTechLayer] getName]
  if {[info exists adjustment($name)] && $name ni $lane_layers} {
    lappend lane_layers $name
  }
}
set free_layers {}
foreach name $routing_layers {
  if {$name ni $lane_layers} {
    lappend free_layers $name
  }
}
puts "spine_demand: lanes obstruct [join $lane_layers {, }], free over the lanes: [join $free_layers {, }]"

# List the tracks of each layer
# Horizontal tracks of the layers that the lanes obstruct count only inside the spine.
foreach name $routing_layers {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid eq "NULL"} {
    stop "no track grid on $name"
  }
  if {$name in $horizontal_layers} {
    set tracks($name) {}
    foreach y [lsort -integer -unique [$grid getGridY]] {
      if {($y >= $spine_bottom && $y <= $spine_top) || ($name in $free_layers && $y >= $south_bottom && $y <= $north_top)} {
        lappend tracks($name) $y
      }
    }
  } else {
    set tracks($name) [lsort -integer -unique [$grid getGridX]]
  }
}

# Record where a shape takes a track
# Every track whose centre line passes within the layer's spacing of the shape, plus half a wire, is blocked
# along the shape's length and that clearance.
proc block_tracks {name x1 y1 x2 y2} {
  set layer [$::tech findLayer $name]
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  set reach [expr {max([$layer getSpacing $width], [$layer getSpacing]) + [$layer getWidth] / 2}]
  if {$name in $::horizontal_layers} {
    set across_low [expr {$y1 - $reach}]
    set across_high [expr {$y2 + $reach}]
    set along [list [expr {$x1 - $reach}] [expr {$x2 + $reach}]]
  } else {
    set across_low [expr {$x1 - $reach}]
    set across_high [expr {$x2 + $reach}]
    set along [list [expr {$y1 - $reach}] [expr {$y2 + $reach}]]
  }
  set list $::tracks($name)
  set first [expr {[lsearch -sorted -integer -bisect $list $across_low] + 1}]
  if {$first > 0 && [lindex $list $first-1] == $across_low} {
    incr first -1
  }
  for {set index $first} {$index < [llength $list] && [lindex $list $index] <= $across_high} {incr index} {
    lappend ::blocked($name,$index) $along
  }
}

# Take the supply nets' wires and via metal
set via_shapes [dict create]
set special_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {[info exists adjustment($name)]} {
          block_tracks $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr special_shapes
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set key [$via getName]
      if {![dict exists $via_shapes $key]} {
        set metal {}
        foreach part [$via getBoxes] {
          set name [[$part getTechLayer] getName]
          if {[info exists adjustment($name)]} {
            lappend metal [list $name [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          }
        }
        dict set via_shapes $key $metal
      }
      lassign [$box getViaXY] x y
      foreach part [dict get $via_shapes $key] {
        lassign $part name x1 y1 x2 y2
        block_tracks $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        incr special_shapes
      }
    }
  }
}
puts "spine_demand: $special_shapes supply shapes on the routing layers"

# Take the lanes' obstructions, mirrored with the lane
set master_height [$master getHeight]
foreach inst [concat $north_lanes $south_lanes] {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    stop "lane [$inst getName] is placed $orientation, only R0 and MX are handled"
  }
  foreach obstruction [$master getObstructions] {
    set name [[$obstruction getTechLayer] getName]
    if {![info exists adjustment($name)]} {
      continue
    }
    set x1 [expr {[$box xMin] + [$obstruction xMin]}]
    set x2 [expr {[$box xMin] + [$obstruction xMax]}]
    if {$orientation eq "R0"} {
      set y1 [expr {[$box yMin] + [$obstruction yMin]}]
      set y2 [expr {[$box yMin] + [$obstruction yMax]}]
    } else {
      set y1 [expr {[$box yMin] + $master_height - [$obstruction yMax]}]
      set y2 [expr {[$box yMin] + $master_height - [$obstruction yMin]}]
    }
    block_tracks $name $x1 $y1 $x2 $y2
  }
}
# Measure the free length of a track within a window
proc free_length {name index low high} {
  if {![info exists ::blocked($name,$index)]} {
    return [expr {$high - $low}]
  }
  set covered 0
  set reach $low
  foreach interval [lsort -integer -index 0 $::blocked($name,$index)] {
    lassign $interval start end
    set start [expr {max($start, $reach)}]
    set end [expr {min($end, $high)}]
    if {$end > $start} {
      incr covered [expr {$end - $start}]
      set reach $end
    }
  }
  return [expr {$high - $low - $covered}]
}

# Count the horizontal supply at each column boundary, over one column width centred on it
for {set boundary 0} {$boundary < $boundaries} {incr boundary} {
  set x [expr {$die_left + ($boundary + 1) * $column_width}]
  set low [expr {$x - $column_width / 2}]
  set high [expr {$x + $column_width / 2}]
  foreach name $horizontal_layers {
    foreach band {spine north south} {
      set free($band) 0.0
    }
    set index 0
    foreach y $tracks($name) {
      if {$y >= $spine_bottom && $y <= $spine_top} {
        set band spine
      } elseif {$y > $spine_top} {
        set band north
      } else {
        set band south
      }
      set free($band) [expr {$free($band) + double([free_length $name $index $low $high]) / ($high - $low)}]
      incr index
    }
    set h_supply($boundary,$name) [expr {$free(spine) * (1.0 - $adjustment($name))}]
    set h_over($boundary,north,$name) [expr {$free(north) * (1.0 - $adjustment($name))}]
    set h_over($boundary,south,$name) [expr {$free(south) * (1.0 - $adjustment($name))}]
  }
}

# Count the vertical supply of each column in the spine and over each lane row
foreach name $vertical_layers {
  for {set column 0} {$column < $columns} {incr column} {
    foreach band {spine north south} {
      set v_supply($column,$band,$name) 0.0
    }
  }
  set index 0
  foreach x $tracks($name) {
    set column [column_of $x]
    foreach band {spine north south} low [list $spine_bottom $spine_top $south_bottom] \
      high [list $spine_top $north_top $spine_bottom] {
      set fraction [expr {double([free_length $name $index $low $high]) / ($high - $low)}]
      set v_supply($column,$band,$name) [expr {$v_supply($column,$band,$name) + $fraction * (1.0 - $adjustment($name))}]
    }
    incr index
  }
}
puts "spine_demand: supply counted on [llength $horizontal_layers] horizontal and [llength $vertical_layers] vertical layers"

# Name the unit behind each pin
# Buffers and inverters are traced through to the unit that drives the net and the units that it reaches,
# because the resizer's repeaters stand in the top module or inside the driving module along the wire.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc unit_of_inst {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $::lane_master} {
    return $name
  }
  if {[regexp {^([A-Za-z0-9_]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

proc unit_of_port {bterm} {
  regsub {\[.*$} [$bterm getName] {} name
  if {[regexp {^(ring_in|ring_out|scan_in|scan_out)} $name -> group]} {
    return "port $group"
  }
  set group $name
  regexp {^([a-z]+)_} $name -> group
  return "port $group"
}

proc signal_pins {net direction} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set io [$pin getIoType]
    if {($direction eq "out" && $io eq "OUTPUT") || ($direction eq "in" && $io ne "OUTPUT")} {
      lappend pins $pin
    }
  }
  return $pins
}

proc driver_unit {net {depth 0}} {
  set id [$net getId]
  if {[info exists ::driver_of($id)]} {
    return $::driver_of($id)
  }
  set unit none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      set unit [unit_of_port $bterm]
    }
  }
  foreach pin [signal_pins $net out] {
    set inst [$pin getInst]
    if {[is_repeater $inst] && $depth < 200} {
      set source [lindex [signal_pins_of_inst $inst in] 0]
      if {$source ne "" && [$source getNet] ne "NULL"} {
        set unit [driver_unit [$source getNet] [expr {$depth + 1}]]
      }
    } else {
      set unit [unit_of_inst $inst]
    }
  }
  set ::driver_of($id) $unit
  return $unit
}

proc signal_pins_of_inst {inst direction} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set io [$pin getIoType]
    if {($direction eq "out" && $io eq "OUTPUT") || ($direction eq "in" && $io ne "OUTPUT")} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sink_units {net {depth 0}} {
  set id [$net getId]
  if {[info exists ::sinks_of($id)]} {
    return $::sinks_of($id)
  }
  set units {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend units [unit_of_port $bterm]
    }
  }
  foreach pin [signal_pins $net in] {
    set inst [$pin getInst]
    if {[is_repeater $inst] && $depth < 200} {
      foreach output [signal_pins_of_inst $inst out] {
        if {[$output getNet] ne "NULL"} {
          set units [concat $units [sink_units [$output getNet] [expr {$depth + 1}]]]
        }
      }
    } else {
      lappend units [unit_of_inst $inst]
    }
  }
  set units [lsort -unique $units]
  set ::sinks_of($id) $units
  return $units
}

# Place every pin of every signal net
# A standard cell's pins are taken at its centre, a lane's and a port's at their own shapes.
set edge_margin [expr {round(1.0 * $dbu)}]
set counted 0
set pair_nets [dict create]
set pair_crossings [dict create]
for {set boundary 0} {$boundary < $boundaries} {incr boundary} {
  set h_demand($boundary) 0
  set h_wire($boundary) 0.0
}
for {set column 0} {$column < $columns} {incr column} {
  foreach item {lane_north lane_south feed_north feed_south cells pins} {
    set v_demand($column,$item) 0
  }
  set v_wire($column) 0.0
}
set logical [dict create]
set unit_sets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set in_spine 0
  set places {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq $lane_master} {
      set box [$pin getBBox]
      set kind lane
    } else {
      set box [$inst getBBox]
      set kind cell
    }
    lappend places [list $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $places] < 2} {
    continue
  }
  set ys {}
  foreach place $places {
    lassign $place kind x y
    lappend xs $x
    lappend ys [expr {max($spine_bottom, min($spine_top, $y))}]
    if {$y >= $spine_bottom - $edge_margin && $y <= $spine_top + $edge_margin} {
      set in_spine 1
    }
  }
  if {!$in_spine} {
    continue
  }
  incr counted

  # Count the boundaries that the pins span
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set first [column_of [lindex $xs 0]]
  set last [column_of [lindex $xs end]]
  for {set boundary $first} {$boundary < $last} {incr boundary} {
    incr h_demand($boundary)
  }

  # Spread the net's half perimeter over the windows that it passes, to include the short nets
  set x_low [lindex $xs 0]
  set x_high [lindex $xs end]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  for {set boundary [expr {max(0, $first - 1)}]} {$boundary <= $last && $boundary < $boundaries} {incr boundary} {
    set centre [expr {$die_left + ($boundary + 1) * $column_width}]
    set low [expr {max($x_low, $centre - $column_width / 2)}]
    set high [expr {min($x_high, $centre + $column_width / 2)}]
    if {$high > $low} {
      set h_wire($boundary) [expr {$h_wire($boundary) + double($high - $low) / $column_width}]
    }
  }
  if {$height > 0} {
    if {$last == $first} {
      set v_wire($first) [expr {$v_wire($first) + double($height) / ($spine_top - $spine_bottom)}]
    } else {
      for {set column $first} {$column <= $last} {incr column} {
        set low [expr {max($x_low, $die_left + $column * $column_width)}]
        set high [expr {min($x_high, $die_left + ($column + 1) * $column_width)}]
        set share [expr {double($high - $low) / ($x_high - $x_low)}]
        set v_wire($column) [expr {$v_wire($column) + $share * $height / ($spine_top - $spine_bottom)}]
      }
    }
  }

  # Count the exits into the lane rows, once a column and edge
  set exits {}
  foreach place $places {
    lassign $place kind x y
    set column [column_of $x]
    if {$kind eq "lane"} {
      set item [expr {$y > $die_middle ? "lane_north" : "lane_south"}]
    } elseif {$y > $spine_top + $edge_margin} {
      set item feed_north
    } elseif {$y < $spine_bottom - $edge_margin} {
      set item feed_south
    } else {
      if {$kind eq "cell"} {
        incr v_demand($column,pins)
      }
      continue
    }
    dict set exits "$column,$item" 1
  }
  foreach key [dict keys $exits] {
    incr v_demand($key)
  }

  # Credit the net's crossings to the units that it joins
  set root 1
  foreach pin [signal_pins $net out] {
    if {[is_repeater [$pin getInst]]} {
      set root 0
    }
  }
  if {$root} {
    set driver [driver_unit $net]
    foreach sink [sink_units $net] {
      if {$sink ne $driver} {
        dict incr logical [list $driver $sink]
      }
    }
    dict incr unit_sets [lsort -unique [concat [list $driver] [sink_units $net]]]
  }
  if {$last > $first} {
    set driver [driver_unit $net]
    set sinks [sink_units $net]
    if {[llength $sinks] > 3} {
      set key "$driver -> [llength $sinks] units"
    } else {
      set key "$driver -> [join $sinks {, }]"
    }
    dict incr pair_nets $key
    dict incr pair_crossings $key [expr {$last - $first}]
    for {set boundary $first} {$boundary < $last} {incr boundary} {
      dict incr pair_at($boundary) $key
    }
  }
}
if {$counted == 0} {
  stop "no signal net has a pin in the spine"
}
puts "spine_demand: $counted signal nets with a pin in the spine"

# Place the spine's cells by unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lane_master || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$y >= $spine_bottom && $y <= $spine_top} {
    incr v_demand([column_of $x],cells)
  }
  set unit [unit_of_inst $inst]
  if {$unit eq "top" && [is_repeater $inst]} {
    set unit "top repeaters"
  }
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_box($unit) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set unit_area($unit) 0.0
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {$unit_area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign $unit_box($unit) x1 y1 x2 y2
  set unit_box($unit) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  lappend unit_xs($unit) $x
  lappend unit_ys($unit) $y
}

proc percentile {values fraction} {
  set values [lsort -integer $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# Place every unit at one point, the lanes, ports and fixed units where they are
# Each free unit moves to the weighted median of the units it talks to, which gives the fewest boundary
# crossings for a unit of no size. The count at that placement is the floor that moving logic can reach.
foreach lane [concat $north_lanes $south_lanes] {
  set box [$lane getBBox]
  set position([$lane getName]) [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  lappend port_xs([unit_of_port $bterm]) [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach unit [array names port_xs] {
  set position($unit) [percentile $port_xs($unit) 0.5]
}
set fixed_units [setting SPINE_FIXED_UNITS "u_ring_stage0 u_ring_stage1"]
foreach unit $fixed_units {
  if {![info exists unit_xs($unit)]} {
    stop "fixed unit $unit has no cells"
  }
  set position($unit) [percentile $unit_xs($unit) 0.5]
}
set free_units {}
dict for {pair bits} $logical {
  foreach unit $pair {
    if {![info exists position($unit)] && $unit ne "none"} {
      lappend free_units $unit
      set position($unit) [expr {[info exists unit_xs($unit)] ? [percentile $unit_xs($unit) 0.5] : ($die_left + $die_right) / 2}]
    }
  }
}
set free_units [lsort -unique $free_units]
for {set round 0} {$round < 30} {incr round} {
  foreach unit $free_units {
    set weights {}
    dict for {pair bits} $logical {
      lassign $pair from to
      if {$from eq $unit && [info exists position($to)]} {
        lappend weights [list $position($to) $bits]
      } elseif {$to eq $unit && [info exists position($from)]} {
        lappend weights [list $position($from) $bits]
      }
    }
    if {[llength $weights] == 0} {
      continue
    }
    set half 0
    foreach item $weights {
      incr half [lindex $item 1]
    }
    set half [expr {$half / 2.0}]
    set sum 0
    foreach item [lsort -integer -index 0 $weights] {
      incr sum [lindex $item 1]
      if {$sum >= $half} {
        set position($unit) [lindex $item 0]
        break
      }
    }
  }
}
for {set boundary 0} {$boundary < $boundaries} {incr boundary} {
  set ideal($boundary) 0
}
dict for {units count} $unit_sets {
  set xs {}
  foreach unit $units {
    if {[info exists position($unit)]} {
      lappend xs $position($unit)
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  for {set boundary [column_of [lindex $xs 0]]} {$boundary < [column_of [lindex $xs end]]} {incr boundary} {
    incr ideal($boundary) $count
  }
}

# Write the report
set report_path [setting SPINE_REPORT ""]
set lines {}
proc out {line} {
  lappend ::lines $line
}
proc um {value} {
  return [format %.1f [expr {$value / $::dbu}]]
}
out "Spine demand and supply of [file tail $database]"
out [format "spine %.3f to %.3f um high, %d columns of %.1f um, %d signal nets with a pin in the spine" \
  [expr {$spine_bottom / $dbu}] [expr {$spine_top / $dbu}] $columns [expr {$column_width / $dbu}] $counted]
set adjusted {}
foreach name $routing_layers {
  lappend adjusted "$name $adjustment($name)"
}
out "global route adjustment: [join $adjusted {, }]"
out "lanes obstruct [join $lane_layers {, }], free over the lanes: [join $free_layers {, }]"
out ""
out "Horizontal: nets that cross each column boundary inside the spine, against the free tracks there"
out "(wire: half perimeters within one column width around the boundary, in tracks; floor: units at one point each;"
out "last columns: free tracks over the north and south lane rows)"
set header [format "%-9s %8s %8s %8s" "x um" nets wire floor]
foreach name $horizontal_layers {
  append header [format " %7s" $name]
}
append header [format " %7s %6s" supply ratio]
foreach name $free_layers {
  if {$name in $horizontal_layers} {
    append header [format " %8s %8s" "$name N" "$name S"]
  }
}
out $header
set h_rows {}
for {set boundary 0} {$boundary < $boundaries} {incr boundary} {
  set total 0.0
  set row [format "%-9s %8d %8.0f %8d" [um [expr {$die_left + ($boundary + 1) * $column_width}]] $h_demand($boundary) \
    $h_wire($boundary) $ideal($boundary)]
  foreach name $horizontal_layers {
    set total [expr {$total + $h_supply($boundary,$name)}]
    append row [format " %7.0f" $h_supply($boundary,$name)]
  }
  set ratio [expr {$total > 0 ? $h_demand($boundary) / $total : 1e9}]
  append row [format " %7.0f %6.2f" $total $ratio]
  foreach name $free_layers {
    if {$name in $horizontal_layers} {
      append row [format " %8.0f %8.0f" $h_over($boundary,north,$name) $h_over($boundary,south,$name)]
    }
  }
  out $row
  lappend h_rows [list $boundary $ratio $h_demand($boundary) $total [expr {$h_wire($boundary) / $total}] \
    [expr {double($ideal($boundary)) / $total}]]
}
out ""
out "Vertical: nets that end at lane pins or leave the spine for a lane row, by column and edge"
out "(pins and cells of the spine's own cells in the column; supply in the spine and over each lane row)"
set header [format "%-13s %6s %6s %6s %6s %6s %6s %6s" "x um" "pin N" "pin S" "feed N" "feed S" cells pins wire]
foreach name $vertical_layers {
  append header [format " %6s" $name]
}
append header [format " %6s %6s %6s %6s %6s" spine ratio "over N" "over S" "f.rat"]
out $header
set v_rows {}
for {set column 0} {$column < $columns} {incr column} {
  set x1 [expr {$die_left + $column * $column_width}]
  set x2 [expr {min($die_right, $x1 + $column_width)}]
  set row [format "%-13s %6d %6d %6d %6d %6d %6d %6.0f" "[um $x1]-[um $x2]" $v_demand($column,lane_north) \
    $v_demand($column,lane_south) $v_demand($column,feed_north) $v_demand($column,feed_south) \
    $v_demand($column,cells) $v_demand($column,pins) $v_wire($column)]
  set spine 0.0
  set over_north 0.0
  set over_south 0.0
  foreach name $vertical_layers {
    set spine [expr {$spine + $v_supply($column,spine,$name)}]
    set over_north [expr {$over_north + $v_supply($column,north,$name)}]
    set over_south [expr {$over_south + $v_supply($column,south,$name)}]
    append row [format " %6.0f" $v_supply($column,spine,$name)]
  }
  set demand [expr {$v_demand($column,lane_north) + $v_demand($column,lane_south) + \
    $v_demand($column,feed_north) + $v_demand($column,feed_south)}]
  set ratio [expr {$spine > 0 ? $demand / $spine : 1e9}]
  set feed_ratio 0.0
  foreach feed [list $v_demand($column,feed_north) $v_demand($column,feed_south)] over [list $over_north $over_south] {
    if {$feed > 0} {
      set feed_ratio [expr {max($feed_ratio, $over > 0 ? $feed / $over : 1e9)}]
    }
  }
  append row [format " %6.0f %6.2f %6.0f %6.0f %6.2f" $spine $ratio $over_north $over_south $feed_ratio]
  out $row
  lappend v_rows [list $column $ratio $demand $spine $feed_ratio [expr {$v_wire($column) / $spine}]]
}
out ""
out "Worst boundaries, horizontal"
foreach item [lrange [lsort -real -decreasing -index 1 $h_rows] 0 4] {
  lassign $item boundary ratio demand supply
  set x [um [expr {$die_left + ($boundary + 1) * $column_width}]]
  set top_pairs {}
  if {[info exists pair_at($boundary)]} {
    foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pair_at($boundary)] 0 15] {
      lappend top_pairs "$key $count"
    }
  }
  out [format "x %s um: %d nets on %.0f tracks, ratio %.2f; %s" $x $demand $supply $ratio [join $top_pairs {; }]]
}
out "Worst boundaries, horizontal wire"
foreach item [lrange [lsort -real -decreasing -index 4 $h_rows] 0 4] {
  lassign $item boundary ratio demand supply wire_ratio
  out [format "x %s um: wire %.0f tracks of %.0f, ratio %.2f" [um [expr {$die_left + ($boundary + 1) * $column_width}]] \
    $h_wire($boundary) $supply $wire_ratio]
}
out "Worst boundaries, floor with every unit at one point"
foreach item [lrange [lsort -real -decreasing -index 5 $h_rows] 0 4] {
  lassign $item boundary ratio demand supply wire_ratio floor_ratio
  out [format "x %s um: %d nets on %.0f tracks, ratio %.2f" [um [expr {$die_left + ($boundary + 1) * $column_width}]] \
    $ideal($boundary) $supply $floor_ratio]
}
out "Worst columns, vertical in the spine"
foreach item [lrange [lsort -real -decreasing -index 1 $v_rows] 0 4] {
  lassign $item column ratio demand supply
  out [format "x %s-%s um: %d nets on %.0f tracks, ratio %.2f" [um [expr {$die_left + $column * $column_width}]] \
    [um [expr {min($die_right, $die_left + ($column + 1) * $column_width)}]] $demand $supply $ratio]
}
out "Worst columns, vertical wire in the spine"
foreach item [lrange [lsort -real -decreasing -index 5 $v_rows] 0 4] {
  lassign $item column ratio demand supply feed_ratio wire_ratio
  out [format "x %s-%s um: wire %.0f tracks of %.0f, ratio %.2f" [um [expr {$die_left + $column * $column_width}]] \
    [um [expr {min($die_right, $die_left + ($column + 1) * $column_width)}]] $v_wire($column) $supply $wire_ratio]
}
out "Worst columns, feeds over the lane rows"
foreach item [lrange [lsort -real -decreasing -index 4 $v_rows] 0 4] {
  lassign $item column ratio demand supply feed_ratio
  out [format "x %s-%s um: feeds %d north, %d south, ratio %.2f" [um [expr {$die_left + $column * $column_width}]] \
    [um [expr {min($die_right, $die_left + ($column + 1) * $column_width)}]] $v_demand($column,feed_north) \
    $v_demand($column,feed_south) $feed_ratio]
}
out ""
out "Unit pairs by boundaries crossed (driver -> units reached, traced through repeaters)"
out [format "%-60s %8s %10s" pair nets crossings]
set total_crossings 0
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $pair_crossings] {
  incr total_crossings $count
}
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pair_crossings] 0 59] {
  out [format "%-60s %8d %10d" $key [dict get $pair_nets $key] $count]
}
out "total boundary crossings $total_crossings"
out ""
out "Logical connections between units, in nets (repeaters traced, x of each unit placed and at its point)"
out [format "%-40s %6s %9s %9s %9s %9s" pair nets "placed" "" "point" ""]
foreach {pair bits} [lrange [lsort -stride 2 -index 1 -integer -decreasing $logical] 0 79] {
  lassign $pair from to
  set placed {}
  set point {}
  foreach unit $pair {
    lappend placed [expr {[info exists unit_xs($unit)] ? [um [percentile $unit_xs($unit) 0.5]] : \
      ([info exists position($unit)] ? [um $position($unit)] : "-")}]
    lappend point [expr {[info exists position($unit)] ? [um $position($unit)] : "-"}]
  }
  out [format "%-40s %6d %9s %9s %9s %9s" "$from -> $to" $bits {*}$placed {*}$point]
}
out ""
out "Units in the placement (bounding box of all cells, and of the middle 80 % in x and y)"
out [format "%-20s %7s %9s %29s %29s %8s %8s" unit cells "area um2" "all cells um" "middle 80 % um" "median x" "point x"]
foreach unit [lsort [array names unit_cells]] {
  lassign $unit_box($unit) x1 y1 x2 y2
  set core "([um [percentile $unit_xs($unit) 0.1]], [um [percentile $unit_ys($unit) 0.1]])\
 ([um [percentile $unit_xs($unit) 0.9]], [um [percentile $unit_ys($unit) 0.9]])"
  out [format "%-20s %7d %9.0f %29s %29s %8s %8s" $unit $unit_cells($unit) $unit_area($unit) \
    "([um $x1], [um $y1]) ([um $x2], [um $y2])" $core [um [percentile $unit_xs($unit) 0.5]] \
    [expr {[info exists position($unit)] ? [um $position($unit)] : "-"}]]
}

foreach line $lines {
  puts $line
}
if {$report_path ne ""} {
  set channel [open $report_path w]
  puts $channel [join $lines \n]
  close $channel
  puts "spine_demand: report written to $report_path"
}
