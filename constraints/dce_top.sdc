# Top constraints, func and shift

# Pick the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(DCE_MODE)]} {
  set mode $::env(DCE_MODE)
}
if {$mode ni {func shift}} {
  error "dce_top.sdc: unknown mode '$mode'"
}

# core_clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1250
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 200 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan enable and test mode are held low in func and high in shift, as the two modes are defined. The flow
# leaves them free (DCE_TEST_FREE), because the resizer skips a constant net and so would leave the scan
# enable unbuffered across the die, and shift paths would get no hold repair.
set test_free [info exists ::env(DCE_TEST_FREE)]
if {$test_free} {
  puts "dce_top.sdc: scan_en and test_mode left free for the flow"
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# Timing views are written without the driver, because write_timing_model adds its delay to every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl

# Name the register that port budgets count from
# Flat timing sets dce_port_reference to the register that the top's own timing chose, because the lanes'
# registers would move the mean and with it every budget.
proc port_reference {clock} {
  if {[info exists ::dce_port_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::dce_port_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}

# Delay a group of ports against one clock, both directions
proc budget_ports {clock budget ports} {
  set outside [port_reference $clock]
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Compressed input and context memory, north
if {$mode eq "shift"} {
  budget_ports core_clk 4000 {in_* cm_*}
} else {
  budget_ports core_clk 500 in_*
  budget_ports core_clk 680 cm_*
}

# Tokens, south
if {$mode eq "shift"} {
  budget_ports core_clk 4000 tok_*
} else {
  budget_ports core_clk 560 tok_*
}

# Packet ring, west to east
if {$mode eq "shift"} {
  budget_ports ring_clk 4000 {ring_in_* ring_out_*}
} else {
  budget_ports ring_clk 500 {ring_in_* ring_out_*}
}

# Register port, west
budget_ports cfg_clk 4000 reg_*

# Resets, one for each clock
if {$mode eq "shift"} {
  budget_ports core_clk 4000 core_rst_n
  budget_ports ring_clk 4000 ring_rst_n
  budget_ports cfg_clk 4000 cfg_rst_n
} else {
  foreach {reset clock} {core_rst_n core_clk ring_rst_n ring_clk cfg_rst_n cfg_clk} {
    set_input_delay 0 -clock $clock [get_ports $reset]
    # The pin is asynchronous and reaches only its own synchronizer, so it is bounded by one period and has no hold check.
    set_max_delay [get_property [get_clocks $clock] period] -ignore_clock_latency -from [get_ports $reset]
    if {$test_free} {
      # With test_mode free the pin also reaches its reset delay register's data pin through the synchronizer's
      # bypass, which shift times for hold from the registers' mean clock arrival: the flow repairs that path.
      set_input_delay {*}[port_reference $clock] -min 0 [get_ports $reset]
    } else {
      set_false_path -hold -from [get_ports $reset]
    }
  }
}

# Register port crossings
# Every path between cfg_clk and core_clk ends on a synchronizer or on a register that the four-phase handshake holds
# stable (request fields, done, read data), so each is bounded by one core_clk period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Scan, 40% of the chain's clock in func
set core_scan {scan_en test_mode}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {$mode eq "shift"} {
  budget_ports core_clk 4000 $core_scan
  budget_ports ring_clk 4000 {scan_in[18] scan_out[18]}
  budget_ports cfg_clk 4000 {scan_in[19] scan_out[19]}
} else {
  budget_ports core_clk 500 $core_scan
  budget_ports ring_clk 400 {scan_in[18] scan_out[18]}
  budget_ports cfg_clk 4000 {scan_in[19] scan_out[19]}
}

# Free test controls in the flow
# Left free, scan_en and test_mode reach every clock domain as static levels, so in the flow each is bounded
# like a shift input and has no hold check.
if {$test_free} {
  set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}
