# Project checks that the sign-off command does not make, a result line each in $(CHECKS)

# The final views by default. Before routing, give ODB=build/blaj_bsa/placed.odb
# and NETLIST=build/checks/netlist/placed.v: a netlist in that folder is written
# from ODB.
FLOW_HOME ?= /opt/orfs/flow
CHECKS ?= build/checks
ODB ?= build/blaj_bsa/final.odb
NETLIST ?= build/blaj_bsa/final.v
SPEF ?= build/blaj_bsa/final_tt.spef
CHECK_JOBS ?= 4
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

.PHONY: checks power latency slvt scan_shift xcheck

checks:
	@status=0; \
	for check in power latency slvt scan_shift xcheck; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || status=1; \
	done; \
	echo "== project checks"; \
	for check in power latency slvt scan_shift xcheck; do \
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

# the five checks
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

# Each check, the floorplan and model checks too, made to fail on a bad input
.PHONY: negative_checks
negative_checks:
	scripts/negative_checks.sh
