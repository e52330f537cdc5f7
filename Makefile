# Laudanum-DCE build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_OUT = $(ROOT)/build/signoff

include flow/dce_lane/lane.mk
include flow/dce_top/top.mk
include flow/handoff.mk

.PHONY: ci ci-flow check-function check-early check-withdrawn check-lane-split check-rate model vectors check-model \
  design-json signoff \
  signoff-layouts signoff-lane signoff-top handoff

# Continuous integration: sources, benches, lane through global placement, early sign-off
# The function checks run beside the flow, since they share nothing
ci:
	mkdir -p build
	$(MAKE) check-function > build/ci_function.log 2>&1 & function_job=$$!; \
	status=0; \
	$(MAKE) ci-flow || status=1; \
	wait $$function_job || status=1; \
	echo "ci: function checks"; \
	cat build/ci_function.log; \
	exit $$status

ci-flow: lane-gp check-early check-withdrawn

# Function checks at both levels, side by side, beside the flow's four threads
FUNCTION_JOBS ?= 5
check-function:
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/dce_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_lane_function \
	  -j $(FUNCTION_JOBS) > $(SIGNOFF_OUT)/ci_lane_function.log 2>&1 & lane_job=$$!; \
	signoff run signoff/dce_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top_function \
	  -j $(FUNCTION_JOBS) || status=1; \
	wait $$lane_job || status=1; \
	echo "check-function: lane"; \
	cat $(SIGNOFF_OUT)/ci_lane_function.log; \
	exit $$status

# The top reads the lane as a macro, through its abstract: the placed lane's for the CI's early checks,
# the routed lane's in sign-off, which writes those views first and empties this prerequisite
TOP_LANE_ABSTRACT ?= lane-abstract
top-synth: $(TOP_LANE_ABSTRACT)

# Constraints and taps before routing: the placed lane, the synthesized top
check-early: lane-gp top-synth
	signoff run signoff/dce_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/ci_lane_early
	signoff run signoff/dce_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/ci_top_early

check-withdrawn: lane-gp top-synth
	python3 scripts/check_withdrawn.py build

# Sign-off: both levels from a clean checkout to GDS, then signoff and the project's own checks
# The lane goes first, since the top reads its routed views. The lane's signoff run and own checks then run beside
# the top's layout, on SIGNOFF_LANE_JOBS threads (the top's flow takes four threads in most steps and twelve in
# detailed route), and the top's signoff run and own checks follow the top's GDS. Each check's result is kept in a
# status file; the target fails at the end if any check failed.
# The layouts' steps keep their databases and the ECO steps their stamps, and a level's checks are not run again
# while their status is newer than its final database, so make signoff run again after a stop goes on from the
# step that had not ended.
SIGNOFF_LANE_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 15
SIGNOFF_LANE_STATUS = $(SIGNOFF_OUT)/dce_lane.status
SIGNOFF_TOP_STATUS = $(SIGNOFF_OUT)/dce_top.status
signoff:
	$(MAKE) lane-views
	$(MAKE) -j 2 signoff-lane signoff-layouts
	tail -n 40 $(SIGNOFF_OUT)/signoff_lane.log
	$(MAKE) signoff-top
	@echo "signoff: lane checks $$(cat $(SIGNOFF_LANE_STATUS)), top checks $$(cat $(SIGNOFF_TOP_STATUS)) (0 is pass)"
	test "$$(cat $(SIGNOFF_LANE_STATUS))" = 0 && test "$$(cat $(SIGNOFF_TOP_STATUS))" = 0

# The top's flow runs one step at a time (-j 1), whatever the caller's job count
signoff-layouts: lane-views
	$(MAKE) -j 1 top-views TOP_LANE_ABSTRACT=

# The lane's signoff run and own checks, on the routed lane, with their output in signoff_lane.log
signoff-lane:
	mkdir -p $(SIGNOFF_OUT)
	[ $(SIGNOFF_LANE_STATUS) -nt $(LANE_RESULTS)/6_final.odb ] || { exec > $(SIGNOFF_OUT)/signoff_lane.log 2>&1; \
	  status=0; \
	  signoff run signoff/dce_lane.toml --out $(SIGNOFF_OUT)/dce_lane -j $(SIGNOFF_LANE_JOBS) || status=1; \
	  scripts/own_check.sh utilization env UTILIZATION_DB=$(LANE_RESULTS)/6_final.odb openroad -exit scripts/check_utilization.tcl || status=1; \
	  scripts/own_check.sh vt_share python3 scripts/check_vt_share.py $(SIGNOFF_OUT)/dce_lane/layout/final.v || status=1; \
	  python3 scripts/reset_sim/run.py dce_lane || status=1; \
	  $(MAKE) -j 1 check-rate || status=1; \
	  scripts/own_check.sh scan_shift python3 scripts/scan_shift/run.py dce_lane --netlist $(LANE_RESULTS)/6_final.v || status=1; \
	  echo $$status > $(SIGNOFF_LANE_STATUS); }

# The top's signoff run and own checks, on the routed top with the routed lane's views
signoff-top:
	mkdir -p $(SIGNOFF_OUT)
	[ $(SIGNOFF_TOP_STATUS) -nt $(TOP_RESULTS)/6_final.odb ] || { \
	  status=0; \
	  signoff run signoff/dce_top.toml --out $(SIGNOFF_OUT)/dce_top -j $(SIGNOFF_TOP_JOBS) || status=1; \
	  for corner in slow fast; do \
	    for mode in func shift; do \
	      scripts/own_check.sh flat_timing env FLAT_CORNER=$$corner FLAT_MODE=$$mode sta -exit scripts/flat_timing.tcl || status=1; \
	    done; \
	  done; \
	  scripts/own_check.sh vt_share python3 scripts/check_vt_share.py $(SIGNOFF_OUT)/dce_top/layout/final.v || status=1; \
	  python3 scripts/check_withdrawn.py build || status=1; \
	  python3 scripts/reset_sim/run.py dce_top || status=1; \
	  scripts/own_check.sh scan_shift python3 scripts/scan_shift/run.py dce_top --netlist $(TOP_RESULTS)/6_final.v \
	    --netlist $(LANE_RESULTS)/6_final.v || status=1; \
	  echo $$status > $(SIGNOFF_TOP_STATUS); }

# Hand-off views of both levels, from the layouts and sign-off runs that make signoff leaves
handoff: handoff-check

# Protocol models, outside CI
model:
	model/murphi/run.sh

# Test streams and their expected tokens
vectors:
	python3 tests/cases/generate.py

check-model:
	python3 model/check_model.py

# Lane bench, built on its own for runs that sign-off does not make
LANE_BENCH = build/lane_bench/sim
BENCH_JOBS ?= 3
LANE_BENCH_SOURCES = $(shell cat rtl/lane/files.f) models/fakeram7_128x64.sv models/fakeram7_256x32.sv \
  models/fakeram7_64x256.sv tb/dce_tb_pkg.sv tb/dce_tb_ring.sv tb/dce_lane_tb.sv

# The clock gate instantiates a kit cell, whose model comes from the platform
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(LANE_BENCH): $(LANE_BENCH_SOURCES)
	mkdir -p build
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(BENCH_JOBS) -Itb \
	  --top-module dce_lane_tb -Mdir build/lane_bench -o sim $(CELL_MODELS) $(LANE_BENCH_SOURCES) \
	  > build/lane_bench.log 2>&1 || (tail -n 20 build/lane_bench.log; exit 1)

# Command rate of the rate streams, outside CI: a stream above its class bound fails, and streams above
# 3.0 cycles a command symbol are the item limit, which signoff/pending lists
check-rate: $(LANE_BENCH)
	scripts/own_check.sh command_rate scripts/check_rate.sh $(LANE_BENCH)

design-json:
	python3 scripts/make_design_json.py

# Equivalence of the lane after the split into units, against the frozen lane
check-lane-split:
	python3 scripts/equiv_lane/run.py
