# Clock gate balance

# The tree builder balances the clock gates' input pins against the ungated registers, not the registers
# behind the gates, and its register tree is several levels deeper. Gated registers therefore took their clock
# up to 150 ps (fast) and 300 ps (slow) before ungated ones, which broke hold on about 2,300 scan inputs and
# left the gates' enables a short cycle. Each gate gets a chain of delay buffers at its clock input that
# brings its registers to the ungated registers' mean arrival at the slow corner.

# Clock pins of the registers behind a gate, found by walking its output through the tree's buffers
proc gated_register_pins {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend found [get_full_name [sta::find_pin "[$inst getName]/[[$load getMTerm] getName]"]]
      } elseif {![$master isBlock]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

# Mean slow-corner clock arrival over pins named in a dict of STA pins, in ps
proc mean_named_arrival {pin_names pin_table} {
  set total 0.0
  set count 0
  foreach name $pin_names {
    if {![dict exists $pin_table $name]} {
      continue
    }
    set pin [dict get $pin_table $name]
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_max_fall]) / 2.0}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

proc balance_clock_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    puts "cts_gates: no clock gates"
    return
  }
  estimate_parasitics -placement

  # Index every register clock pin by name
  set pin_table {}
  foreach pin [all_registers -clock_pins] {
    dict set pin_table [get_full_name $pin] $pin
  }

  # Sort the registers into gated and ungated
  set gated {}
  set gated_names {}
  foreach gate $gates {
    set names [gated_register_pins $gate]
    dict set gated [$gate getName] $names
    foreach name $names {
      dict set gated_names $name 1
    }
  }
  set missing 0
  dict for {name flag} $gated_names {
    if {![dict exists $pin_table $name]} {
      incr missing
    }
  }
  if {$missing} {
    error "cts_gates: $missing gated register pins not found in the timing graph"
  }

  # Add delay ahead of each gate whose registers are early against the ungated ones of its clock
  set total_buffers 0
  set balanced 0
  foreach gate $gates {
    set names [dict get $gated [$gate getName]]
    if {![llength $names]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set sta_pin [sta::find_pin "[$gate getName]/CLK"]
    set clocks [get_property $sta_pin clocks]
    if {![llength $clocks]} {
      continue
    }
    set clock [lindex $clocks 0]
    set clock_name [get_name $clock]
    if {![info exists ::ungated_arrival($clock_name)]} {
      set ungated {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $gated_names $name] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          lappend ungated $name
        }
      }
      set ::ungated_arrival($clock_name) [mean_named_arrival $ungated $pin_table]
      puts [format "cts_gates: %s, %d ungated registers at %.1f ps" $clock_name [llength $ungated] $::ungated_arrival($clock_name)]
    }
    set target $::ungated_arrival($clock_name)
    set arrival [mean_named_arrival $names $pin_table]
    set early [expr {$target - $arrival}]
    set count [expr {int(round($early / $::env(CLOCK_GATE_DELAY_STEP)))}]
    if {$count < 1} {
      continue
    }
    add_delay [list $clock_pin] $count gate_delay_[incr balanced]
    incr total_buffers $count
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach gate $gates {
    set names [dict get $gated [$gate getName]]
    if {![llength $names]} {
      continue
    }
    set arrival [mean_named_arrival $names $pin_table]
    set sta_pin [sta::find_pin "[$gate getName]/CLK"]
    set clock_name [get_name [lindex [get_property $sta_pin clocks] 0]]
    set offset [expr {$arrival - $::ungated_arrival($clock_name)}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts [format "cts_gates: %d gates, %d delayed by %d buffers, worst gate %.1f ps from its clock's ungated registers" \
    [llength $gates] $balanced $total_buffers $worst]
}
