# Project checks that the sign-off command does not make, a result line each in $(CHECKS)

# The final views by default. Before routing, give ODB=build/blaj_bsa/placed.odb
# and NETLIST=build/checks/netlist/placed.v: a netlist in that folder is written
# from ODB.
FLOW_HOME ?= /opt/orfs/flow
CHECKS ?= build/checks
ODB ?= build/blaj_bsa/final.odb
NETLIST ?= build/blaj_bsa/final.v
SPEF ?= build/blaj_bsa/final_tt.spef
SPEF_ss ?= $(dir $(ODB))final_ss.spef
SPEF_ff ?= $(dir $(ODB))final_ff.spef
VIEWS ?= build/views
LEF ?= $(VIEWS)/blaj_bsa.lef
LIBERTY_ss ?= $(VIEWS)/blaj_bsa_ss.lib
LIBERTY_ff ?= $(VIEWS)/blaj_bsa_ff.lib
LIBERTY_MIN_ss ?= $(VIEWS)/blaj_bsa_ss_min.lib
LIBERTY_MIN_ff ?= $(VIEWS)/blaj_bsa_ff_min.lib
VIEW_PARTS ?= lef ss ff
CLOCK_CORNERS ?= ss ff
CHECK_JOBS ?= 4
OPENROAD_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(CHECK_JOBS)
export FLOW_HOME CHECK_JOBS

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_RTL := $(sort $(wildcard rtl/*.v rtl/*.vh))
CHECK_BENCH := tb/blaj_bsa_tb.sv tb/trace_top.sv $(wildcard models/*.v)
NETLIST_NAME := $(notdir $(basename $(NETLIST)))
GATE_BENCH := $(CHECKS)/gate_$(NETLIST_NAME)/trace_top
RTL_BENCH := $(CHECKS)/rtl/trace_top
SIM_MODELS := $(CHECKS)/models
NETLIST_SIM_MODELS := $(CHECKS)/models_$(NETLIST_NAME)

# A step that cannot run leaves its failure as the result.
define check_failed
{ mkdir -p $(CHECKS); echo "FAIL $(1): $(2)" | tee $(CHECKS)/$(1).txt; exit 1; }
endef

# One result line from the lines of the check's parts (corners), each of
# which must pass
define join_parts
verdict=PASS; lines=""; \
for part in $(2); do \
  line=$$(cat $(CHECKS)/$(1)_$$part.txt 2>/dev/null || echo "FAIL $(1) $$part: OpenROAD ended without a result, see $(CHECKS)/$(1)_$$part.log"); \
  case $$line in PASS*) ;; *) verdict=FAIL ;; esac; \
  lines="$$lines$${lines:+; }$${line#* $(1) }"; \
done; \
echo "$$verdict $(1): $$lines" | tee $(CHECKS)/$(1).txt; \
test $$verdict = PASS
endef

.PHONY: checks power latency slvt scan_shift xcheck view_check clock_insertion memory_views

CHECK_NAMES := power latency slvt scan_shift xcheck view_check clock_insertion memory_views

checks:
	@status=0; \
	for check in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || status=1; \
	done; \
	echo "== project checks"; \
	for check in $(CHECK_NAMES); do \
	  cat $(CHECKS)/$$check.txt 2>/dev/null || echo "FAIL $$check: no result"; \
	done; \
	exit $$status

# simulation models
$(SIM_MODELS)/icg.v: scripts/sim_models.sh
	scripts/sim_models.sh $(SIM_MODELS)

$(NETLIST_SIM_MODELS)/cells.v: scripts/sim_models.sh $(NETLIST)
	scripts/sim_models.sh $(NETLIST_SIM_MODELS) $(NETLIST)

$(CHECKS)/netlist/%.v: $(ODB) scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	ODB=$(ODB) NETLIST=$@ openroad -no_init -threads 1 -exit scripts/write_netlist.tcl

# testbench builds, RTL for latency and the netlist for power
$(RTL_BENCH): $(CHECK_RTL) $(CHECK_BENCH) $(SIM_MODELS)/icg.v scripts/build_trace.sh
	JOBS=$(CHECK_JOBS) scripts/build_trace.sh rtl $(dir $@) $(SIM_MODELS)

$(GATE_BENCH): $(NETLIST) $(NETLIST_SIM_MODELS)/cells.v $(CHECK_BENCH) scripts/build_trace.sh
	JOBS=$(CHECK_JOBS) scripts/build_trace.sh gate $(dir $@) $(NETLIST_SIM_MODELS) $(NETLIST)

# the checks
power:
	@rm -f $(CHECKS)/power.txt
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(NETLIST) \
	  || $(call check_failed,power,netlist $(NETLIST) not found)
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(GATE_BENCH) \
	  || $(call check_failed,power,the gate-level testbench does not build)
	scripts/power.sh $(CHECKS) $(GATE_BENCH) $(ODB) $(SPEF)

latency:
	@rm -f $(CHECKS)/latency.txt
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(RTL_BENCH) \
	  || $(call check_failed,latency,the RTL testbench does not build)
	scripts/latency.sh $(CHECKS) $(RTL_BENCH) RTL

slvt:
	@rm -f $(CHECKS)/slvt.txt
	CHECKS=$(CHECKS) ODB=$(ODB) openroad -no_init -threads 1 -exit scripts/slvt.tcl \
	  || { test -f $(CHECKS)/slvt.txt || echo "FAIL slvt: OpenROAD ended without a result" > $(CHECKS)/slvt.txt; exit 1; }

scan_shift:
	@rm -f $(CHECKS)/scan_shift.txt
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(NETLIST) \
	  || $(call check_failed,scan_shift,netlist $(NETLIST) not found)
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(NETLIST_SIM_MODELS)/cells.v \
	  || $(call check_failed,scan_shift,no cell models)
	scripts/scan_shift.sh $(CHECKS) $(NETLIST_SIM_MODELS) $(NETLIST)

xcheck:
	@rm -f $(CHECKS)/xcheck.txt
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(SIM_MODELS)/icg.v \
	  || $(call check_failed,xcheck,no clock-gate model)
	scripts/xcheck.sh $(CHECKS) $(SIM_MODELS)

# Hand-off views against the final database: the abstract's pins, and each
# corner's latest and earliest timing models against flat timing
view_check:
	@rm -f $(CHECKS)/view_check*.txt
	@mkdir -p $(CHECKS)
	@$(if $(filter lef,$(VIEW_PARTS)),$(OPENROAD_ENV) VIEW=lef CHECKS=$(CHECKS) ODB=$(ODB) LEF=$(LEF) \
	  openroad -no_init -threads 1 -exit scripts/view_check.tcl > $(CHECKS)/view_check_lef.log 2>&1;) \
	$(foreach corner,$(filter-out lef,$(VIEW_PARTS)),$(OPENROAD_ENV) VIEW=$(corner) CHECKS=$(CHECKS) ODB=$(ODB) \
	  SPEF=$(SPEF_$(corner)) LIBERTY=$(LIBERTY_$(corner)) LIBERTY_MIN=$(LIBERTY_MIN_$(corner)) \
	  openroad -no_init -threads $(CHECK_JOBS) -exit scripts/view_check.tcl > $(CHECKS)/view_check_$(corner).log 2>&1;) true
	@$(call join_parts,view_check,$(VIEW_PARTS))

# clock insertion delay and skew at each corner, for the chip's tree
clock_insertion:
	@rm -f $(CHECKS)/clock_insertion*.txt
	@mkdir -p $(CHECKS)
	@$(foreach corner,$(CLOCK_CORNERS),$(OPENROAD_ENV) CORNER=$(corner) CHECKS=$(CHECKS) ODB=$(ODB) SPEF=$(SPEF_$(corner)) \
	  openroad -no_init -threads $(CHECK_JOBS) -exit scripts/clock_insertion.tcl > $(CHECKS)/clock_insertion_$(corner).log 2>&1;) true
	@$(call join_parts,clock_insertion,$(CLOCK_CORNERS))

# The flow's scaled memory views against the kit's view with the corner
# derates, as sign-off reads the macros; KIT_LIB_DIR can point at other views
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
memory_views:
	@rm -f $(CHECKS)/memory_views*.txt
	@mkdir -p $(CHECKS)
	@$(foreach corner,SS FF,$(foreach side,kit flow,$(OPENROAD_ENV) SIDE=$(side) CORNER=$(corner) CHECKS=$(CHECKS) \
	  KIT_LIB_DIR=$(KIT_LIB_DIR) openroad -no_init -threads 1 -exit scripts/memory_views.tcl \
	  > $(CHECKS)/memory_views_$(side)_$(corner).log 2>&1;)) true
	@SIDE=compare CHECKS=$(CHECKS) openroad -no_init -threads 1 -exit scripts/memory_views.tcl > $(CHECKS)/memory_views.log 2>&1; \
	  cat $(CHECKS)/memory_views.txt 2>/dev/null || echo "FAIL memory_views: no result, see $(CHECKS)/memory_views.log" | tee $(CHECKS)/memory_views.txt; \
	  grep -q '^PASS' $(CHECKS)/memory_views.txt

# Worst setup and hold slack at the memory macros' pins, a report beside the
# sign-off's slack check, in both modes at SS and FF
.PHONY: memory_slack
memory_slack:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/memory_slack.txt
	@set -e; $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(OPENROAD_ENV) MODE=$(mode) CORNER=$(corner) \
	  ODB=$(ODB) SPEF=$(SPEF_$(corner)) openroad -no_init -threads $(CHECK_JOBS) -exit scripts/memory_slack.tcl \
	  > $(CHECKS)/memory_slack_$(mode)_$(corner).log 2>&1 || { echo "memory_slack: $(mode) $(corner) did not finish, see $(CHECKS)/memory_slack_$(mode)_$(corner).log"; exit 1; }; \
	  grep -v WARNING $(CHECKS)/memory_slack_$(mode)_$(corner).log | grep -A4 '^memory_slack ' >> $(CHECKS)/memory_slack.txt;)) true
	@cat $(CHECKS)/memory_slack.txt

# Each check, the floorplan and model checks too, made to fail on a bad input
.PHONY: negative_checks
negative_checks:
	scripts/negative_checks.sh
