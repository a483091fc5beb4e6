# Blaj-BSA implementation flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8

ROOT := $(abspath .)
BUILD := $(ROOT)/build/blaj_bsa
ORFS_WORK := $(ROOT)/build/flow
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/blaj_bsa/base

RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.v))
RTL_INCLUDES := $(sort $(wildcard $(ROOT)/rtl/*.vh))

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan equivalent.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD := openroad -no_init -threads $(THREADS) -exit
export FLOW_HOME PLATFORM_DIR THREADS

# Each stage runs again only when the content of its inputs changes. Its
# stamp holds a digest of those inputs and is rewritten only when that differs.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage runner with a log and its wall time
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "== $(1)"
	@set -eo pipefail; start=$$(date +%s); \
	( $(2) ) 2>&1 | tee $(BUILD)/logs/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/$(1).log $(BUILD)/logs/runtime.txt
endef

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global_place place check_floorplan clean_flow FORCE

synth: $(BUILD)/synth.v $(BUILD)/synth_units.rpt
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/placed.odb

# synthesis
$(BUILD)/.synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(RTL_INCLUDES) constraints/func.sdc flow/config.mk,$(FLOW_HOME) $(DONT_USE_CELLS))

$(BUILD)/synth.v: $(BUILD)/.synth.stamp
	$(call run_stage,synth,$(ORFS) do-yosys-canonicalize do-yosys)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/.synth_units.stamp: $(BUILD)/synth.v FORCE
	$(call content_stamp,$(BUILD)/synth.v flow/unit_cells.tcl flow/libraries.tcl)

$(BUILD)/synth_units.rpt: $(BUILD)/.synth_units.stamp
	$(call run_stage,synth_units,$(OPENROAD) flow/unit_cells.tcl)

# floorplan, grid and placement
$(BUILD)/.floorplan.stamp: $(BUILD)/synth.v $(BUILD)/synth_units.rpt FORCE
	$(call content_stamp,$(BUILD)/synth.v constraints/func.sdc constraints/memory_derates.tcl constraints/memory_scale.tcl flow/floorplan.tcl flow/plan.tcl flow/libraries.tcl flow/wire_rc.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/.floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/.pdn.stamp: $(BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(BUILD)/floorplan.odb flow/pdn.tcl flow/plan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/.pdn.stamp
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/.global_place.stamp: $(BUILD)/pdn.odb FORCE
	$(call content_stamp,$(BUILD)/pdn.odb constraints/func.sdc constraints/memory_derates.tcl constraints/memory_scale.tcl flow/global_place.tcl flow/scan.tcl flow/checks.tcl flow/plan.tcl flow/libraries.tcl flow/wire_rc.tcl)

$(BUILD)/global_place.odb: $(BUILD)/.global_place.stamp
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/.place.stamp: $(BUILD)/global_place.odb FORCE
	$(call content_stamp,$(BUILD)/global_place.odb constraints/func.sdc constraints/memory_derates.tcl constraints/memory_scale.tcl flow/place.tcl flow/checks.tcl flow/plan.tcl flow/libraries.tcl flow/wire_rc.tcl)

$(BUILD)/placed.odb: $(BUILD)/.place.stamp
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# floorplan and scan check, on the latest placed database
CHECK_ODB ?= $(firstword $(wildcard $(BUILD)/placed.odb $(BUILD)/global_place.odb))
check_floorplan:
	CHECK_ODB=$(CHECK_ODB) openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(BUILD) $(ORFS_WORK)

# landing checks
PYTHON ?= /usr/bin/python3
# Python with the klayout module
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_JOBS := 6
.PHONY: ci ci_model ci_bench ci_flow

ci_model:
	$(PYTHON) model/check_numbers.py
	$(PYTHON) model/gen_cases.py --check

ci_bench:
	signoff run signoff/blaj_bsa.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench

ci_flow: global_place
	signoff run signoff/blaj_bsa.toml --early $(BUILD)/global_place.odb --out build/signoff/ci_early
	$(MAKE) --no-print-directory check_floorplan CHECK_ODB=$(BUILD)/global_place.odb

# The bench and mutants run beside the flow, since they share no files.
ci: ci_model
	@mkdir -p build
	@set -e; \
	$(MAKE) --no-print-directory ci_bench > build/ci_bench.log 2>&1 & bench=$$!; \
	flow=0; $(MAKE) --no-print-directory ci_flow || flow=$$?; \
	bench_rc=0; wait $$bench || bench_rc=$$?; \
	cat build/ci_bench.log; \
	echo "ci: flow exit $$flow, bench exit $$bench_rc"; \
	test $$flow -eq 0 -a $$bench_rc -eq 0

# clock trees to GDS, hand-off views and the own checks
include flow/backend.mk
include scripts/checks.mk

# layout picture for the README, from the newest database
PICTURE_ODB ?= $(firstword $(wildcard $(BUILD)/final.odb $(BUILD)/placed.odb))
.PHONY: picture routed_picture signoff
# metal of the final GDS, for the README
routed_picture: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/final.gds doc/layout_routed.png 1600

picture:
	mkdir -p build/picture
	ODB=$(PICTURE_ODB) BOXES=build/picture/layout.boxes openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON) scripts/layout_picture.py build/picture/layout.boxes doc/layout.png

# Full sign-off from a clean checkout: every stage, the views, the command and the own checks.
signoff: finish views
	status=0; \
	signoff run signoff/blaj_bsa.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
