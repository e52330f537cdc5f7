# Top abstract for the NPU

set corner $::env(ABSTRACT_CORNER)
set database $::env(TOP_ABSTRACT_ODB)
set parasitics $::env(TOP_ABSTRACT_SPEF)
set output $::env(TOP_ABSTRACT_DIR)
foreach input [list $database $parasitics] {
  if {![file exists $input]} {
    error "abstract: no $input"
  }
}
file mkdir $output/lib $output/lef

# Load one corner only, the lanes through their view of the same corner
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
puts "abstract: corner $corner from $database"
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $database

# Read the parasitics
# The extraction writes '|' as its divider, and the names of the database hold '/', so the divider is set
# for the read alone.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /
puts "abstract: parasitics from $parasitics"

# Read the functional constraints without port drivers, with the built tree
# DCE_TEST_FREE comes from the flow's settings and would leave scan_en and test_mode free.
unset -nocomplain ::env(DCE_TEST_FREE)
set ::env(ABSTRACT_VIEW) 1
set ::env(DCE_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Write the timing view, counting from the clock pins
# Its scalar constraints hold at one input slew, so it is written at the cells' slew limit and at no slew, and
# merged into one view whose setup comes from the first and hold from the second (flow/common/merge_view.py).
set_clock_latency -source 0 [all_clocks]
set slew $::env(VIEW_INPUT_SLEW)
set view $output/lib/dce_top_$corner
set_input_transition $slew [all_inputs -no_clocks]
write_timing_model -library_name dce_top_$corner -cell_name dce_top ${view}_slew.lib
set_input_transition 0 [all_inputs -no_clocks]
write_timing_model -library_name dce_top_$corner -cell_name dce_top ${view}_sharp.lib
puts [exec python3 $::env(COMMON_FLOW)/merge_view.py ${view}_sharp.lib ${view}_slew.lib $slew $view.lib]
file delete ${view}_sharp.lib ${view}_slew.lib
puts "abstract: wrote $view.lib"

# Write the LEF once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/lef/dce_top.lef
  puts "abstract: wrote $output/lef/dce_top.lef"
}
