# Flat timing across the lanes and the top

set root [file normalize [file join [file dirname [info script]] ..]]
set lanes 8

proc finish {verdict {message ""}} {
  if {$message ne ""} {
    puts "flat_timing: $message"
  }
  puts "flat_timing: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    finish FAIL "missing input $path"
  }
  return $path
}

# Pick the corner and mode
set corner [setting FLAT_CORNER ""]
if {$corner ni {slow fast}} {
  finish FAIL "set FLAT_CORNER to slow or fast"
}
set mode [setting FLAT_MODE func]
if {$mode ni {func shift}} {
  finish FAIL "FLAT_MODE must be func or shift"
}
puts "flat_timing: corner $corner, mode $mode"

# Find each level's final netlist and parasitics (sign-off names its extractions by process corner)
set spef_name [dict get {slow SS fast FF} $corner]
set lane_netlist [need_file [setting FLAT_LANE_NETLIST $root/build/signoff/dce_lane/layout/final.v]]
set lane_spef [need_file [setting FLAT_LANE_SPEF $root/build/signoff/dce_lane/parasitics/$spef_name.spef]]
set top_netlist [need_file [setting FLAT_TOP_NETLIST $root/build/signoff/dce_top/layout/final.v]]
set top_spef [need_file [setting FLAT_TOP_SPEF $root/build/signoff/dce_top/parasitics/$spef_name.spef]]
set sdc [need_file [setting FLAT_SDC $root/constraints/dce_top.sdc]]

# Read the corner's cell and SRAM libraries
if {![info exists ::env(FLOW_HOME)]} {
  finish FAIL "FLOW_HOME is not set, so the ASAP7 libraries cannot be found"
}
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob -nocomplain $library_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
    if {![string match *FAKE* $library]} {
      lappend libraries $library
    }
  }
}
foreach macro {fakeram7_128x64 fakeram7_256x32 fakeram7_64x256} {
  lappend libraries [need_file $library_dir/$macro.lib]
}
if {[llength $libraries] < 18} {
  finish FAIL "only [llength $libraries] libraries found for $corner in $library_dir"
}
puts "flat_timing: reading [llength $libraries] libraries"
suppress_msg 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    finish FAIL "read_liberty $library: $message"
  }
}

# Link the top with the lane's netlist under every lane instance
puts "flat_timing: reading $lane_netlist"
puts "flat_timing: reading $top_netlist"
if {[catch {read_verilog $lane_netlist; read_verilog $top_netlist; link_design dce_top} message]} {
  finish FAIL "linking failed: $message"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set instance [get_cells -quiet u_lane$lane]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "dce_lane"} {
    finish FAIL "no dce_lane instance u_lane$lane in the top netlist"
  }
}

# Annotate the top's nets, then each lane's under its instance
puts "flat_timing: reading $top_spef"
if {[catch {read_spef $top_spef} message]} {
  finish FAIL "read_spef $top_spef: $message"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  puts "flat_timing: reading $lane_spef for u_lane$lane"
  if {[catch {read_spef -path u_lane$lane $lane_spef} message]} {
    finish FAIL "read_spef -path u_lane$lane: $message"
  }
}

# Take the port budgets' reference registers from the top's own timing at this corner and mode
set process_corner [dict get {slow SS fast FF} $corner]
set reference_table [need_file [setting FLAT_REFERENCE $root/build/signoff/dce_top/timing/$mode/$process_corner/sta.tsv]]
set table [open $reference_table]
while {[gets $table line] >= 0} {
  if {[regexp {^nearest\t([^,]+),(\S+)$} $line -> clock pin]} {
    set ::dce_port_reference($clock) $pin
  }
}
close $table
foreach clock {core_clk ring_clk cfg_clk} {
  if {![info exists ::dce_port_reference($clock)]} {
    finish FAIL "$reference_table names no reference register for $clock"
  }
  if {[get_pins -quiet $::dce_port_reference($clock)] eq ""} {
    finish FAIL "reference register pin $::dce_port_reference($clock) of $clock is not in the flat design"
  }
  puts "flat_timing: $clock budgets count from $::dce_port_reference($clock)"
}

# Constrain the top in the chosen mode
# Propagate the clocks through the built trees. FLAT_IDEAL_CLOCKS=1 keeps them ideal, for databases placed before clock tree synthesis.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {[setting FLAT_IDEAL_CLOCKS 0] ? 0 : 1}]
puts "flat_timing: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  finish FAIL "read_sdc $sdc: $message"
}

# Derate the SRAMs inside the lanes as the lane constraints do, since the top's constraints leave them out.
# Their Liberty is a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Refuse unannotated nets that have a load
# A port or pin that drives nothing has no wire to extract, so it is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found\s+(\d+)\s+unannotated} $annotation -> reported]} {
  puts $annotation
  finish FAIL "the parasitic annotation report has no count of unannotated drivers"
}
set unannotated {}
set unloaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    finish FAIL "cannot find the unannotated driver $name"
  }
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts "flat_timing: $reported unannotated drivers, $unloaded of them without a load"

# Report the worst paths and the totals
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "flat_timing: %-6s %-5s %-5s %12s %12s" check corner mode "worst (ps)" "TNS (ps)"]
puts [format "flat_timing: %-6s %-5s %-5s %12.1f %12.1f" setup $corner $mode [expr {$setup_slack * 1e12}] [expr {$setup_tns * 1e12}]]
puts [format "flat_timing: %-6s %-5s %-5s %12.1f %12.1f" hold $corner $mode [expr {$hold_slack * 1e12}] [expr {$hold_tns * 1e12}]]

# Judge
if {[llength $unannotated]} {
  finish FAIL "[llength $unannotated] loaded nets have no parasitics, first: [join [lrange $unannotated 0 9] {, }]"
}

# An unconstrained design reports an infinite slack, which must not pass
if {$setup_slack > 1e-6 || $hold_slack > 1e-6} {
  finish FAIL "no constrained setup or hold path"
}
if {$setup_slack < 0 || $hold_slack < 0} {
  finish FAIL "negative slack"
}
finish PASS
