# Lane flow entry points

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_WORK ?= $(LANE_ROOT)/build/flow/dce_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/dce_lane/base
LANE_LOGS = $(LANE_WORK)/logs/asap7/dce_lane/base
LANE_ABSTRACT_SOURCE ?= 3_place.odb
LANE_ABSTRACT_SPEF ?=

define newline


endef

# The platform sets DONT_USE_CELLS with '=', so the flow only takes it from the command line.
# DFFHQx4 has no scan twin.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LANE_ORFS_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LANE_ROOT)/flow/dce_lane/config.mk \
  WORK_HOME=$(LANE_WORK) DONT_USE_CELLS='$(LANE_DONT_USE)'
LANE_ORFS = $(MAKE) $(LANE_ORFS_ARGS) NUM_CORES=4
LANE_ROUTE_CORES ?= 8
LANE_ROUTE_ORFS = $(MAKE) $(LANE_ORFS_ARGS) NUM_CORES=$(LANE_ROUTE_CORES)

.PHONY: lane-eco-incremental lane-port-reference lane-clock-groups lane-eco lane-eco-skew lane-signed platform lane-synth lane-floorplan lane-place lane-place-timing lane-cts lane-grt lane-route lane-gp lane-abstract lane-abstract-routed lane-abstract-only lane-views lane-picture \
  lane-route-picture

platform:
	$(LANE_ROOT)/flow/platform.sh

lane-synth: platform
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

lane-place: lane-floorplan
	$(LANE_ORFS) place

# Placed timing after the flow's placement-stage setup and hold repair, as a side step
# The chain goes on from the placement without it, since the clock tree stage repairs again.
lane-place-timing: lane-place
	$(LANE_ORFS) do-3_6_place_repair_timing

lane-cts: lane-place
	$(LANE_ORFS) cts

lane-grt: lane-cts
	$(LANE_ROUTE_ORFS) grt

# Clock arrival by tree group, on the global route's parasitics where there is one
LANE_CLOCK_GROUPS_ODB ?= 5_1_grt.odb
lane-clock-groups:
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/scripts/clock_groups.tcl RUN_LOG_NAME_STEM=clock_groups \
	  LANE_ODB=$(LANE_CLOCK_GROUPS_ODB)

# Detailed route, fill, final report and GDS
lane-route: lane-grt
	$(LANE_ROUTE_ORFS) finish

# Routed-layout ECO: slew, setup and hold repair on the extracted parasitics, the changed nets and those under
# the router's markers routed again, then fill, the final report and the GDS again
# Setup repair only sizes cells and swaps their threshold voltage: on run 6 every move that changes a net stopped
# with RSZ-0074, as the resizer could not rebuild one net's tree from the kept global routes.
LANE_REPORTS = $(LANE_WORK)/reports/asap7/dce_lane/base
LANE_ECO_CORES ?= $(LANE_ROUTE_CORES)
LANE_ECO_PRE_TCL ?=
LANE_ECO_SLEW_MARGIN ?= 0
LANE_ECO_SETUP_MARGIN ?= 0
LANE_ECO_ARGS = ECO_SPEF=$(LANE_RESULTS)/eco_input.spef ECO_DRC_REPORT=$(LANE_REPORTS)/eco_input_drc.rpt \
  ECO_SLEW_MARGIN=$(LANE_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=0 ECO_SETUP=1 ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_SETUP_PASSES=20 ECO_HOLD_MARGIN=10 ECO_HOLD_BUFFER_PERCENT=2 \
  ECO_ROUTE_ALL=1 ECO_SETUP_ARGS="-skip_buffering -skip_buffer_removal -skip_gate_cloning" \
  ECO_PRE_TCL=$(LANE_ECO_PRE_TCL)
# Each step leaves a stamp once it has ended, so that make signoff run again after a stop goes on from the step
# that had not ended. A stamp counts only when it is newer than the route before the ECO (5_3_fillcell.odb, which
# no ECO step writes), so a new route runs the ECO again.
LANE_PRE_ECO = $(LANE_RESULTS)/5_3_fillcell.odb
lane_done = [ $(LANE_RESULTS)/$(1).done -nt $(LANE_PRE_ECO) ]
lane-eco:
	$(call lane_done,5_4_eco) || { \
	  cp $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route_pre_eco.odb && \
	  cp $(LANE_RESULTS)/6_final.spef $(LANE_RESULTS)/eco_input.spef && \
	  cp $(LANE_REPORTS)/5_route_drc.rpt $(LANE_REPORTS)/eco_input_drc.rpt && \
	  $(MAKE) $(LANE_ORFS_ARGS) NUM_CORES=$(LANE_ECO_CORES) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco $(LANE_ECO_ARGS) && touch $(LANE_RESULTS)/5_4_eco.done; }
	$(call lane_done,5_5_eco_route) || { \
	  $(MAKE) $(LANE_ORFS_ARGS) NUM_CORES=$(LANE_ECO_CORES) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_route $(LANE_ECO_ARGS) && touch $(LANE_RESULTS)/5_5_eco_route.done; }
	$(call lane_done,6_final) || { $(LANE_ORFS) do-finish && $(LANE_ORFS) do-gds && touch $(LANE_RESULTS)/6_final.done; }

# Second ECO round, outside the chain: a later clock for the registers that flow/dce_lane/eco_skew.tcl
# names (with its reason), slew repair with a 10% margin and setup repair to 10 ps. Run 6 needed it (commit
# f132a8f); run 8 is signed after the first round alone.
lane-eco-skew:
	$(MAKE) -f $(LANE_ROOT)/flow/dce_lane/lane.mk lane-eco LANE_ECO_PRE_TCL=$(LANE_ROOT)/flow/dce_lane/eco_skew.tcl \
	  LANE_ECO_SLEW_MARGIN=10 LANE_ECO_SETUP_MARGIN=10

# The signed lane: routed, then one ECO round
lane-signed: lane-route
	$(MAKE) -f $(LANE_ROOT)/flow/dce_lane/lane.mk lane-eco

# CI: synthesis through global placement, then the checks
# The stage reports are left out to keep the CI within its 15 minutes.
lane-gp: platform
	$(LANE_ORFS) SKIP_REPORT_METRICS=1 $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/dce_lane/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_func LANE_ODB=3_3_place_gp.odb DCE_MODE=func
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/dce_lane/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift LANE_ODB=3_3_place_gp.odb DCE_MODE=shift
	$(LANE_ROOT)/scripts/own_check.sh check_floorplan $(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan LANE_ODB=3_3_place_gp.odb

# Timing views are written one corner a session
lane-abstract: lane-place
	$(foreach corner,slow fast typical,$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/dce_lane/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_CORNER=$(corner) LANE_ODB=$(LANE_ABSTRACT_SOURCE) \
	  LANE_SPEF=$(LANE_ABSTRACT_SPEF) LANE_ABSTRACT_DIR=$(LANE_WORK)/abstract$(newline))

# Views of the routed lane for the top, from its extracted parasitics
# They are not written again while their stamp is newer than the final database, since the top's synthesis
# reads the slow view and would start again
lane-abstract-routed: lane-signed
	[ $(LANE_RESULTS)/abstract_routed.done -nt $(LANE_RESULTS)/6_final.odb ] || { \
	  $(MAKE) -f $(LANE_ROOT)/flow/dce_lane/lane.mk lane-abstract-only LANE_ABSTRACT_SOURCE=6_final.odb \
	    LANE_ABSTRACT_SPEF=$(LANE_RESULTS)/6_final.spef && touch $(LANE_RESULTS)/abstract_routed.done; }

lane-abstract-only:
	$(foreach corner,slow fast typical,$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/dce_lane/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_CORNER=$(corner) LANE_ODB=$(LANE_ABSTRACT_SOURCE) \
	  LANE_SPEF=$(LANE_ABSTRACT_SPEF) LANE_ABSTRACT_DIR=$(LANE_WORK)/abstract$(newline))

# Hand-off views: netlist, parasitics, constraints, abstract and layout
# The platform has one set of extraction rules, so every corner reads the same parasitics.
LANE_VIEWS = $(LANE_WORK)/views
lane-views: lane-abstract-routed
	mkdir -p $(LANE_VIEWS)
	cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/dce_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_VIEWS)/dce_lane.spef
	cp $(LANE_ROOT)/constraints/dce_lane.sdc $(LANE_VIEWS)/dce_lane.sdc
	cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/dce_lane.gds
	cp $(LANE_WORK)/abstract/dce_lane.lef $(LANE_WORK)/abstract/dce_lane_*.lib $(LANE_VIEWS)/
	ls -l $(LANE_VIEWS)

# Placement picture for runs/, coloured by module
lane-picture: lane-place
	PICTURE_ODB=$(LANE_RESULTS)/3_place.odb PICTURE_DUMP=$(LANE_WORK)/place_dump.txt \
	  openroad -no_init -exit $(LANE_ROOT)/flow/common/picture_dump.tcl
	$(or $(PYTHON_EXE),python3) $(LANE_ROOT)/flow/common/picture.py $(LANE_WORK)/place_dump.txt $(LANE_ROOT)/runs/dce_lane_place.png

# Routed picture for runs/
lane-route-picture:
	PICTURE_ODB=$(LANE_RESULTS)/6_final.odb PICTURE_DUMP=$(LANE_WORK)/route_dump.txt \
	  openroad -no_init -exit $(LANE_ROOT)/flow/common/picture_dump.tcl
	$(or $(PYTHON_EXE),python3) $(LANE_ROOT)/flow/common/picture.py $(LANE_WORK)/route_dump.txt $(LANE_ROOT)/runs/dce_lane_route.png

# Register that the port budgets count from, against the mean clock arrival on a routed or globally routed lane
# With LANE_REFERENCE_AGAIN=1 the committed constraints are read again on those parasitics, as the ECO does.
LANE_REFERENCE_STAGE ?= 6_final
LANE_REFERENCE_AGAIN ?=
lane-port-reference:
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/port_reference.tcl RUN_LOG_NAME_STEM=port_reference \
	  REFERENCE_ODB=$(LANE_REFERENCE_STAGE).odb REFERENCE_SDC=$(LANE_REFERENCE_STAGE).sdc \
	  REFERENCE_SPEF=$(if $(filter 6_final,$(LANE_REFERENCE_STAGE)),$(LANE_RESULTS)/6_final.spef) \
	  REFERENCE_COMMITTED_SDC=$(if $(LANE_REFERENCE_AGAIN),$(LANE_ROOT)/constraints/dce_lane.sdc)

# Outside the chain: repairs on the final report's parasitics, routing only the changed nets and keeping every other
# wire, written as 6_eco_incremental.odb
lane-eco-incremental:
	$(LANE_ROUTE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/common/eco_incremental.tcl RUN_LOG_NAME_STEM=eco_incremental \
	  ECO_SLEW_MARGIN=10 ECO_SETUP=1 ECO_SETUP_PASSES=5 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_HOLD_BUFFER_PERCENT=2
