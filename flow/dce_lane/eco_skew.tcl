# Lane ECO hook: a later clock for the stream record's event-information registers
#
# Reason (run 6 after its first ECO, sign-off setup at SS): all 29 failing endpoints are
# u_record/lctl_evt_info[*], reached from u_sequencer/type_count through the header decoder's
# event condition (about 35 gates), and worst at -13.2 ps. Their clock arrives at 221 ps, 70 ps
# before the launching register's 291 ps and 19 ps before the mean register arrival (240 ps). They
# drive only the lane's lctl_evt_info outputs, which had 526 ps of setup slack, and their worst
# hold slack at FF was 35.9 ps. A buffer between each leaf net and these registers' clock pins
# moves them towards the mean arrival, well inside the port register skew limit of 62.5 ps
# (worst +48.4 ps, u_builder/u_banks/stage_q[62]). Their cells go to the SLVT flavour of the same
# size, which keeps footprint and pins.
#
# Sourced by flow/common/eco.tcl after the parasitics are read and before the repairs.

set eco_skew_pattern {u_record/lctl_evt_info*}
set eco_skew_buffer BUFx2_ASAP7_75t_R
set eco_skew_block [ord::get_db_block]

# Group the registers' clock pins by leaf net
set eco_skew_groups {}
foreach pin [get_pins -hier "$eco_skew_pattern/CLK"] {
  dict lappend eco_skew_groups [get_full_name [get_nets -of_objects $pin]] $pin
}
if {[dict size $eco_skew_groups] == 0} {
  error "eco_skew: no clock pins match $eco_skew_pattern"
}

set eco_skew_index 0
dict for {leaf pins} $eco_skew_groups {
  # The new buffer stands at the centre of its registers
  set xs {}
  set ys {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [$eco_skew_block getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
  set name eco_skew_buf_$eco_skew_index
  insert_buffer -buffer_cell $eco_skew_buffer -net $leaf -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name eco_skew_net_$eco_skew_index
  puts "eco_skew: $name on $leaf for [llength $pins] registers at ([format %.2f $x], [format %.2f $y]) um"
  incr eco_skew_index
}

set eco_skew_swapped 0
foreach cell [get_cells -hier $eco_skew_pattern] {
  set master [get_property $cell ref_name]
  if {[string match *_75t_L $master]} {
    replace_cell $cell [string map {_75t_L _75t_SL} $master]
    incr eco_skew_swapped
  }
}
puts "eco_skew: $eco_skew_index buffers, $eco_skew_swapped registers to SLVT"
