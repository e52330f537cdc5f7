# Hand-off views for the NPU top level

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF = $(HANDOFF_ROOT)/build/handoff
LANE_SIGNOFF ?= $(SIGNOFF_OUT)/dce_lane
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/dce_top
LANE_ABSTRACT_LOGS ?= $(abspath $(LANE_RESULTS)/../../../../logs/asap7/dce_lane/base)
LANE_RUN ?= checkout
TOP_RUN ?= checkout
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: handoff-views handoff-lane handoff-top-abstract handoff-top handoff-tables handoff-check

# Start an empty folder and its manifest
handoff-views:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_collect.py begin $(HANDOFF)

# Lane: layout, netlists, constraints and parasitics from its sign-off run, abstract from the lane flow
handoff-lane: handoff-views
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_collect.py lane $(HANDOFF) --results $(LANE_RESULTS) \
	  --signoff $(LANE_SIGNOFF) --abstract $(LANE_ABSTRACT) --logs $(LANE_ABSTRACT_LOGS) --run '$(LANE_RUN)'

# Top abstract from the database and parasitics that sign-off timed, one corner a session
handoff-top-abstract: handoff-lane top-platform
	$(foreach corner,SS TT FF,$(TOP_ORFS) run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/dce_top/abstract.tcl \
	  RUN_LOG_NAME_STEM=handoff_abstract_$(corner) ABSTRACT_CORNER=$(corner) \
	  TOP_ABSTRACT_ODB=$(TOP_SIGNOFF)/layout/final.odb TOP_ABSTRACT_SPEF=$(TOP_SIGNOFF)/parasitics/$(corner).spef \
	  TOP_ABSTRACT_DIR=$(HANDOFF)/dce_top TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(LANE_ABSTRACT)/dce_lane_typical.lib'$(newline))

# Top: layout, netlists, constraints and parasitics, and the abstract into the manifest
handoff-top: handoff-top-abstract
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_collect.py top $(HANDOFF) --results $(TOP_RESULTS) \
	  --signoff $(TOP_SIGNOFF) --run '$(TOP_RUN)'

# Pins and clock insertion of both levels, read from the views
handoff-tables: handoff-top
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_tables.py $(HANDOFF) \
	  --tracks $(HANDOFF_ROOT)/build/platform/asap7/openRoad/make_tracks.tcl

handoff-check: handoff-tables
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_handoff.py $(HANDOFF)
