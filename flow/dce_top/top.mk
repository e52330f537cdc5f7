# Top flow entry points

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK ?= $(TOP_ROOT)/build/flow/dce_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/dce_top/base
LANE_ABSTRACT ?= $(TOP_ROOT)/build/flow/dce_lane/abstract
LANE_LEF = $(LANE_ABSTRACT)/dce_lane.lef
PYTHON_EXE ?= python3

# The platform sets DONT_USE_CELLS with '=', so the flow only takes it from the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_ROOT)/flow/dce_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)'

# Global and detailed route take more threads than the other steps
# Detailed route takes twelve: the top's routes took 67 to 108 minutes a call on ten and twelve threads.
# Results repeat exactly only at the same counts.
TOP_ROUTE_CORES ?= 8
TOP_DRT_CORES ?= 12
TOP_ORFS_ROUTE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_ROOT)/flow/dce_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_ROUTE_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS_DRT = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_ROOT)/flow/dce_top/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_DRT_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_VIEWS = $(TOP_WORK)/views

.PHONY: top-eco-incremental top-port-reference top-platform top-synth top-floorplan top-place top-place-grt top-cts top-grt top-route top-finish \
  top-views top-signed top-picture top-route-picture top-rename-nets top-eco top-eco-route top-eco-route-repair top-eco-route-second top-eco-route-first top-spine-report

top-platform:
	$(TOP_ROOT)/flow/platform.sh

top-synth: top-platform
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/dce_top/report_place.tcl RUN_LOG_NAME_STEM=report_place TOP_ODB=3_place.odb

# Global route of the placed design, before the clock tree, for the spine's track use
top-place-grt: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/dce_top/global_route.tcl RUN_LOG_NAME_STEM=top_grt

# Routing demand against track supply across the spine, on a placed or routed database
# The router's layer adjustments are read from the platform's global route script and the flow's hook.
SPINE_ODB ?= $(TOP_RESULTS)/3_place.odb
SPINE_REPORT ?= $(TOP_WORK)/reports/asap7/dce_top/base/top_spine_demand.rpt
top-spine-report: top-platform
	mkdir -p $(dir $(SPINE_REPORT))
	SPINE_ODB=$(SPINE_ODB) SPINE_REPORT=$(SPINE_REPORT) \
	  SPINE_GRT_SCRIPTS="$(TOP_ROOT)/build/platform/asap7/fastroute.tcl $(TOP_ROOT)/flow/dce_top/grt_pre.tcl" \
	  openroad -no_init -exit $(TOP_ROOT)/scripts/spine_demand.tcl

# Clock trees, then global route, detailed route and fill, then the final report and GDS
top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS_ROUTE) grt

top-route: top-grt
	$(TOP_ORFS_DRT) route

top-finish: top-route
	$(TOP_ORFS) finish

# The signed top: routed and finished, then its routed-layout ECO, which reads 6_final and writes it again
top-signed: top-finish
	$(MAKE) -f $(TOP_ROOT)/flow/dce_top/top.mk top-eco

# Hand-off views: netlist, parasitics of each corner, constraints, abstract and layout
# The platform has one set of extraction rules, so both corners' parasitics come from the same extraction.
top-views: top-signed
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/dce_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/dce_top_slow.spef
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/dce_top_fast.spef
	cp $(TOP_ROOT)/constraints/dce_top.sdc $(TOP_VIEWS)/dce_top.sdc
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/dce_top.gds
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/dce_top/views.tcl RUN_LOG_NAME_STEM=top_views TOP_VIEWS=$(TOP_VIEWS)
	ls -l $(TOP_VIEWS)

# Placement picture from the placed DEF
# Rename nets that share an instance's name in a routed database made before the clock hooks named them apart
top-rename-nets:
	RENAME_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit $(TOP_ROOT)/flow/dce_top/rename_nets.tcl

# Picture of the routed top, cells coloured by module, lanes in grey
top-route-picture:
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_DUMP=$(TOP_WORK)/route_dump.txt \
	  openroad -no_init -exit $(TOP_ROOT)/flow/common/picture_dump.tcl
	$(or $(PYTHON_EXE),python3) $(TOP_ROOT)/flow/common/picture.py $(TOP_WORK)/route_dump.txt $(TOP_ROOT)/runs/dce_top_route.png

top-picture: top-place
	$(PYTHON_EXE) $(TOP_ROOT)/flow/dce_top/picture.py $(TOP_RESULTS)/3_place.def $(TOP_WORK)/dce_top_place.png \
	  $(wildcard $(TOP_ROOT)/build/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(LANE_LEF)

# Routed-layout ECO: slew, setup and hold repair on parasitics extracted in the same session, then in a
# session of its own every signal wire dropped and the top routed again from the kept guides to convergence,
# as the lane's ECO does, then fill, the final report and the GDS again
# Routing only the changed nets on the routed top made the router count millions of violations against the
# old wires in its first pass, so the second pass bounded it at six passes and left shorts.
# Ahead of the repairs, flow/dce_top/eco_skew.tcl gives port registers that stand more than ECO_SKEW_TOLERANCE (ps)
# from the mean clock arrival a buffer from a nearby clock net that brings them to it.
# The slew and setup margins cover the change from the repair's parasitics to the new route's.
# The ECO reads the committed constraints again on the routed parasitics (ECO_SDC), so that its port budgets count
# from the register that sign-off picks on the routed layout, not from the one picked at the tree step.
# The detailed route starts from a full global route: from the guides of the incremental one, the third pass's
# ECO route stalled at about 3,700 violations after seven passes.
# The repair round on the full global route mends slew and setup only (ECO_GRT_HOLD=0): its hold repair on
# global-route parasitics stalled twice in the fifth pass. New clock nets are estimated on M6, where the tree
# is routed. The route is not started below ECO_STOP_SETUP (ps) on the global route; the fifth pass read
# -44.2 and -56.7 ps there against -238.8 ps before its ECO. The sixth pass read -94.9 ps there on one endpoint,
# u_ring_stage1/side_out[41], whose last net of about 450 um reads 1.0 ns of slew on global-route parasitics:
# the route session's slew repair on extracted parasitics mends such a net, so the bound is -100.
TOP_ECO_ARGS = ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=0 ECO_SETUP=1 ECO_SETUP_PASSES=20 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 \
  ECO_HOLD_BUFFER_PERCENT=10 ECO_ROUTE_ALL=1 ECO_GLOBAL_ROUTE_FULL=1 ECO_GRT_REPAIR=1 ECO_GRT_ITERATIONS=30 ECO_GRT_HOLD=0 \
  ECO_CLOCK_WIRE_LAYER=M6 \
  ECO_PRE_TCL=$(TOP_ROOT)/flow/dce_top/eco_skew.tcl ECO_SKEW_TOLERANCE=30 ECO_SKEW_OUTLIER=60 ECO_SKEW_RADIUS=50 \
  ECO_SKEW_SPREAD=20 ECO_SKEW_WIRE=0.3 ECO_SKEW_BUFFER=BUFx12f_ASAP7_75t_L ECO_SKEW_DRIVERS='BUFx12f_ASAP7_75t_*' \
  ECO_CLOCK_SLEW=62 ECO_STOP_SETUP=-100 ECO_SDC=$(TOP_ROOT)/constraints/dce_top.sdc
# The route session's own repairs and second route (slew margin 10%, five setup passes, hold margin 5 ps, at most
# 2% new buffers), outside the chain: see top-eco-route-second
TOP_ECO_POST_ROUTE_ARGS = ECO_POST_ROUTE=1 ECO_POST_ROUTE_SLEW_MARGIN=10 ECO_POST_ROUTE_SETUP_PASSES=5 \
  ECO_POST_ROUTE_HOLD_MARGIN=5 ECO_POST_ROUTE_HOLD_BUFFER_PERCENT=2

# Each ECO step leaves a stamp once it has ended, so that make signoff run again after a stop goes on from the
# step that had not ended. A stamp counts only when it is newer than the route before the ECO (5_3_fillcell.odb,
# which no ECO step writes), so a new route runs the ECO again.
TOP_PRE_ECO = $(TOP_RESULTS)/5_3_fillcell.odb
top_done = [ $(TOP_RESULTS)/$(1).done -nt $(TOP_PRE_ECO) ]
top-eco:
	[ $(TOP_RESULTS)/5_route_pre_eco.odb -nt $(TOP_PRE_ECO) ] || $(call top_done,5_4_eco) || \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	$(call top_done,5_4_eco) || { $(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco $(TOP_ECO_ARGS) && touch $(TOP_RESULTS)/5_4_eco.done; }
	$(MAKE) -f $(TOP_ROOT)/flow/dce_top/top.mk top-eco-route

# The ECO's detailed route, fill, final report and GDS, from the repairs' 5_4_eco_grt.odb
# The route session routes every net once from its guides and fills; its own repairs on that route's extraction
# and the second route that they need stay outside the chain (top-eco-route-second), since that second route kept
# one marker from its 29th pass to its 53rd in the sixth pass and wrote no database.
top-eco-route:
	$(call top_done,5_5_eco_route) || { $(TOP_ORFS_DRT) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_route $(TOP_ECO_ARGS) ECO_POST_ROUTE=0 && touch $(TOP_RESULTS)/5_5_eco_route.done; }
	$(call top_done,6_final) || { cp $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/5_route.sdc && \
	  $(TOP_ORFS) do-finish do-gds && touch $(TOP_RESULTS)/6_final.done; }

# Outside the chain: a route session that also repairs on its first route's extraction and routes the block a
# second time, writing that first route as 5_5_eco_route_first.odb ahead of its repairs
top-eco-route-repair:
	$(TOP_ORFS_DRT) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
	  $(TOP_ECO_ARGS) $(TOP_ECO_POST_ROUTE_ARGS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_ORFS) do-finish do-gds

# Outside the chain: the first route of such a session, filled and finished without its repairs and second route
top-eco-route-first:
	test -f $(TOP_RESULTS)/5_5_eco_route_first.odb
	$(TOP_ORFS_DRT) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_fill \
	  $(TOP_ECO_ARGS) ECO_ROUTE_FROM_FIRST=1 ECO_POST_ROUTE=0
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_ORFS) do-finish do-gds

# Outside the chain: the repairs and second route from such a session's 5_5_eco_route_first.odb, every signal
# wire dropped first
top-eco-route-second:
	test -f $(TOP_RESULTS)/5_5_eco_route_first.odb
	$(TOP_ORFS_DRT) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_second \
	  $(TOP_ECO_ARGS) $(TOP_ECO_POST_ROUTE_ARGS) ECO_ROUTE_FROM_FIRST=1
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_ORFS) do-finish do-gds

# Register that the port budgets count from, against the mean clock arrival on a routed or globally routed top
# With TOP_REFERENCE_AGAIN=1 the committed constraints are read again on those parasitics, as the ECO does.
TOP_REFERENCE_STAGE ?= 6_final
TOP_REFERENCE_AGAIN ?=
top-port-reference:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/port_reference.tcl RUN_LOG_NAME_STEM=port_reference \
	  REFERENCE_ODB=$(TOP_REFERENCE_STAGE).odb REFERENCE_SDC=$(TOP_REFERENCE_STAGE).sdc \
	  REFERENCE_SPEF=$(if $(filter 6_final,$(TOP_REFERENCE_STAGE)),$(TOP_RESULTS)/6_final.spef) \
	  REFERENCE_COMMITTED_SDC=$(if $(TOP_REFERENCE_AGAIN),$(TOP_ROOT)/constraints/dce_top.sdc)

# Outside the chain: the route session's repairs on the final report's parasitics, routing only the changed nets and
# keeping every other wire, written as 6_eco_incremental.odb
top-eco-incremental:
	$(TOP_ORFS_DRT) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=eco_incremental \
	  ECO_SDC=$(TOP_ROOT)/constraints/dce_top.sdc ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=0 ECO_SETUP=1 ECO_SETUP_PASSES=5 \
	  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_HOLD_BUFFER_PERCENT=2
