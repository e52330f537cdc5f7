# Port budget reference against the mean clock arrival

source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(REFERENCE_ODB)
set constraints $::env(REFERENCE_SDC)
set resource_sdc [expr {[info exists ::env(REFERENCE_COMMITTED_SDC)] && $::env(REFERENCE_COMMITTED_SDC) ne ""}]
if {$resource_sdc} {
  load_design $database 1_synth.sdc
} else {
  load_design $database $constraints
}
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_VIEWS_TCL)]} {
  source $::env(HOLD_VIEWS_TCL)
}

# Read the layout's parasitics, extracted or estimated from its global route
if {[info exists ::env(REFERENCE_SPEF)] && $::env(REFERENCE_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REFERENCE_SPEF)
  }
  set source "extracted parasitics $::env(REFERENCE_SPEF)"
} else {
  estimate_parasitics -global_routing
  set source "global-route parasitics"
}
puts "port_reference: $database, $source"

# Name the reference registers, from the written constraints or picked again as the ECO does
source /opt/signoff/sdc.tcl
set named {}
if {$resource_sdc} {
  set ::clock_tree_built 1
  source $::env(REFERENCE_COMMITTED_SDC)
  foreach {key pin} [array get ::clock_arrival::chosen] {
    dict set named [lindex [split $key ,] 0] [sta::get_full_name $pin]
  }
  puts "port_reference: $::env(REFERENCE_COMMITTED_SDC) read again on these parasitics"
} else {
  set stream [open $::env(RESULTS_DIR)/$constraints]
  set text [read $stream]
  close $stream
  foreach {whole clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks (\{[^\}]+\}|[^\]\s]+)\][^\n]*-reference_pin \[get_pins (\{[^\}]+\}|[^\]\s]+)\]} $text] {
    dict set named [string trim $clock "{}"] [string trim $pin "{}"]
  }
  puts "port_reference: reference registers as written in $constraints"
}
if {![dict size $named]} {
  error "port_reference: no reference register named"
}

# Compare each named register with the mean and with the register nearest it
set unit [sta::unit_scale time]
dict for {clock pin} $named {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "port_reference: no clock arrival for $clock"
  }
  set found 0
  set best {}
  dict for {sink corners} $pins {
    set label [sta::get_full_name $sink]
    set off 0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    if {![llength $best] || $off < [lindex $best 0]} {
      set best [list $off $label]
    }
    if {$label ne $pin} {
      continue
    }
    set found 1
    dict for {corner time} $corners {
      set mean [dict get $means $corner]
      puts [format "port_reference: %s %s mean %.1f ps, %s %.1f ps (%+.1f ps)" $clock $corner \
        [expr {$mean / $unit}] $pin [expr {$time / $unit}] [expr {($time - $mean) / $unit}]]
    }
  }
  if {!$found} {
    error "port_reference: $pin of $clock is no register clock pin of the design"
  }
  puts [format "port_reference: %s nearest the mean %s, at most %.1f ps from it" $clock [lindex $best 1] \
    [expr {[lindex $best 0] / $unit}]]
}

# Report the worst paths from and to the ports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -from [all_inputs -no_clocks] -digits 1 -format end -group_path_count 5
report_checks -path_delay max -to [all_outputs] -digits 1 -format end -group_path_count 5
report_checks -path_delay min -from [all_inputs -no_clocks] -digits 1 -format end -group_path_count 5
report_checks -path_delay min -to [all_outputs] -digits 1 -format end -group_path_count 5

# Write the constraints in force, to compare with the flow's own
if {[info exists ::env(REFERENCE_WRITE_SDC)] && $::env(REFERENCE_WRITE_SDC) ne ""} {
  write_sdc -no_timestamp $::env(REFERENCE_WRITE_SDC)
}
