# Repair after global route

# Repair slew and capacitance on the routed layers, then route the changed nets
# The flow's own repair is skipped (SKIP_INCREMENTAL_REPAIR), because its hold repair kept adding buffers
# for minutes on an endpoint that setup would not let it mend. This one caps the hold buffers.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup on the routed layers, bounded
# On global-route parasitics the resizer routes every changed net again after its moves, so the pass stops
# after GRT_REPAIR_ITERATIONS. That option does not bound the hold repair, which only the buffer cap stops.
estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations $::env(GRT_REPAIR_ITERATIONS)

# Repair hold on placement parasitics
# Hold paths are short, so the placement estimate finds nearly all of them at no routing cost. The clock wires
# are estimated on M6, where they are routed, as the tree was built. The platform's default clock wire, the M1
# figure, put 406 hold misses of about 100 ps on scan inputs that the tree's own estimate did not have. At most
# GRT_HOLD_BUFFER_PERCENT of the cells may be added as buffers. The resizer stops with RSZ-0060 at that cap and
# keeps the buffers it has added, so the flow goes on and the endpoints left are reported below.
# Global route enters its incremental mode before this repair, so that it sees the new buffers' nets.
# Entered after it, as for the passes on its own parasitics, the legalizer's call into the router crashed
# (signal 11 in addDirtyNet).
# A second hold pass on the routed layers followed until the fifth pass, where it ran 127 minutes over
# 4,303 endpoints for 21 buffers and left TNS at -4.75 ns (-4.87 ns 70 minutes earlier). The routed
# database's ECO repairs hold on extracted parasitics instead.
set_wire_rc -clock -layer M6
estimate_parasitics -placement
global_route -start_incremental
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT)} message]} {
  puts "grt_post: hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

# Report the result on the routed layers
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
source $::env(TOP_FLOW)/report_slews.tcl
report_design_area
