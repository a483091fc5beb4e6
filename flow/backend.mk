# Clock tree, routing, ECO, finishing and hand-off views of blaj_bsa,
# included by the main Makefile. Each stage runs again only when the content
# of its inputs changes.

VIEWS := $(ROOT)/build/views
BACKEND_COMMON := flow/libraries.tcl flow/wire_rc.tcl flow/corners.tcl flow/plan.tcl constraints/func.sdc \
	constraints/memory_derates.tcl constraints/memory_scale.tcl

.PHONY: cts route eco finish gds views

cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(VIEWS)/blaj_bsa.lef $(VIEWS)/blaj_bsa_ss.lib $(VIEWS)/blaj_bsa_ss_min.lib \
	$(VIEWS)/blaj_bsa_ff.lib $(VIEWS)/blaj_bsa_ff_min.lib

# clock trees, with setup and hold repair at both corners
$(BUILD)/.cts.stamp: $(BUILD)/placed.odb FORCE
	$(call content_stamp,$(BUILD)/placed.odb flow/cts.tcl flow/hold.tcl $(BACKEND_COMMON))

$(BUILD)/cts.odb: $(BUILD)/.cts.stamp
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# global and detailed routing
$(BUILD)/.route.stamp: $(BUILD)/cts.odb FORCE
	$(call content_stamp,$(BUILD)/cts.odb flow/route.tcl flow/clock_leaves.tcl flow/hold.tcl flow/shift_timing.tcl constraints/shift.sdc $(BACKEND_COMMON))

# Detailed routing is most of the run, so it takes twelve threads; the
# count is fixed, so that a run repeats.
ROUTE_THREADS := 12

$(BUILD)/routed.odb: $(BUILD)/.route.stamp
	$(call run_stage,route,THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit flow/route.tcl)

# timing ECO on extracted parasitics: threshold-voltage swaps, no routing
$(BUILD)/.eco.stamp: $(BUILD)/routed.odb FORCE
	$(call content_stamp,$(BUILD)/routed.odb flow/eco.tcl flow/eco_swap.tcl flow/hold_endpoints.tcl flow/shift_timing.tcl constraints/shift.sdc $(BACKEND_COMMON))

$(BUILD)/eco.odb: $(BUILD)/.eco.stamp
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

# fill, final database, netlist, DEF, parasitics and GDS
$(BUILD)/.finish.stamp: $(BUILD)/eco.odb FORCE
	$(call content_stamp,$(BUILD)/eco.odb flow/finish.tcl flow/libraries.tcl flow/plan.tcl,$(FLOW_HOME))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_ss.spef $(BUILD)/final_ff.spef $(BUILD)/final_tt.spef $(BUILD)/final.gds &: $(BUILD)/.finish.stamp
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)

# Hand-off views from the final database: the abstract, GDS, netlist,
# parasitics and constraints in one session, each Liberty model in its own
VIEW_INPUTS := $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds \
	$(BUILD)/final_ss.spef $(BUILD)/final_tt.spef $(BUILD)/final_ff.spef

$(BUILD)/.views.stamp: $(BUILD)/final.odb FORCE
	$(call content_stamp,$(VIEW_INPUTS) flow/views.tcl $(BACKEND_COMMON) constraints/shift.sdc)

VIEW_SESSION = STAGE_DIR=$(BUILD) VIEWS_DIR=$(VIEWS) VIEW=$(1) $(OPENROAD) flow/views.tcl

$(VIEWS)/blaj_bsa.lef $(VIEWS)/blaj_bsa.gds $(VIEWS)/blaj_bsa.v $(VIEWS)/blaj_bsa_func.sdc $(VIEWS)/blaj_bsa_shift.sdc \
$(VIEWS)/blaj_bsa_ss.spef $(VIEWS)/blaj_bsa_tt.spef $(VIEWS)/blaj_bsa_ff.spef &: $(BUILD)/.views.stamp
	$(call run_stage,views_lef,$(call VIEW_SESSION,lef))

$(VIEWS)/blaj_bsa_ss.lib $(VIEWS)/blaj_bsa_ss_min.lib &: $(BUILD)/.views.stamp
	$(call run_stage,views_ss,$(call VIEW_SESSION,ss))

$(VIEWS)/blaj_bsa_ff.lib $(VIEWS)/blaj_bsa_ff_min.lib &: $(BUILD)/.views.stamp
	$(call run_stage,views_ff,$(call VIEW_SESSION,ff))
