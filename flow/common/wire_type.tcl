# Wire type of routed nets

# Encode a net's wire again with every path of one type
# The detailed router takes a wire as fixed from the type in its own encoding, not from the net's flag, so the
# whole wire is decoded and written again with the new type.
proc set_wire_type {net type} {
  set wire [$net getWire]

  # Decode the wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set rect_index 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode {
      0 {
        lappend steps [list path [$decoder getLayer]]
      }
      1 {
        lappend steps [list junction [$decoder getJunctionValue]]
      }
      2 {
        lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]]
      }
      3 {
        lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer]]
      }
      4 {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      }
      7 {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      }
      8 {
        # The decoder returns patch offsets only by reference, so they are read from the raw wire data
        while {([$wire getOpcode $rect_index] & 0x0F) != 14} {
          incr rect_index
        }
        set offsets {}
        foreach step {0 1 2 3} {
          lappend offsets [$wire getData [expr {$rect_index + $step}]]
        }
        incr rect_index 4
        lappend steps [list rect {*}$offsets]
      }
      9 {
        lappend steps [list iterm [$decoder getITerm]]
      }
      10 {
        lappend steps [list bterm [$decoder getBTerm]]
      }
      11 {
        # A rule belongs to the path above it
        set last [lindex $steps end]
        lset steps end [linsert $last end [$decoder getRule]]
      }
    }
  }
  $decoder -delete

  # Encode it again
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach step $steps {
    set values [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path {
        $encoder newPath [lindex $values 0] $type {*}[lrange $values 1 end]
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $values 0]] $type {*}[lrange $values 1 end]
      }
      short {
        $encoder newPathShort [dict get $junctions [lindex $values 0]] [lindex $values 1] $type \
          {*}[lrange $values 2 end]
      }
      virtual {
        $encoder newPathVirtualWire [dict get $junctions [lindex $values 0]] [lindex $values 1] $type \
          {*}[lrange $values 2 end]
      }
      point {
        dict set junctions [lindex $values 0] [$encoder addPoint {*}[lrange $values 1 end]]
      }
      via {
        dict set junctions [lindex $values 0] [$encoder addVia [lindex $values 1]]
      }
      tech_via {
        dict set junctions [lindex $values 0] [$encoder addTechVia [lindex $values 1]]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        $encoder addITerm [lindex $values 0]
      }
      bterm {
        $encoder addBTerm [lindex $values 0]
      }
    }
  }
  $encoder end
  $encoder -delete
  $net setWireType $type
}
