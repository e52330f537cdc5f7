# Slew at clock pins and gate enables

# Report the worst slew at the slow corner on register clock pins and on the clock gates' enables, so that
# each stage's log shows whether the tree and the enable repair held
set clock_slews {}
foreach pin [all_registers -clock_pins] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set over 0
foreach entry $clock_slews {
  if {[lindex $entry 0] > $::env(CLOCK_SLEW_TARGET)} {
    incr over
  }
}
puts [format "slews: clock pins, worst %.1f ps at %s, %d of %d over %s ps" {*}[lindex $clock_slews 0] \
  $over [llength $clock_slews] $::env(CLOCK_SLEW_TARGET)]

foreach pin_name {ENA SE} {
  set worst {0 -}
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/$pin_name] slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [$inst getName]]
    }
    if {$slew > $::env(ENABLE_SLEW_LIMIT)} {
      incr over
    }
  }
  puts [format "slews: gate %s, worst %.1f ps at %s, %d over %s ps" $pin_name {*}$worst $over $::env(ENABLE_SLEW_LIMIT)]
}
