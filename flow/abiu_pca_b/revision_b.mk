# revision B: the base's placed database with its free-running flops drawn into clusters, a clock tree built to its
# plan on them, and the stages behind it, in build/b; the base flow and build/flow stay as they are
REVISION_B := build/b
REVISION_B_SETTINGS := flow/abiu_pca_b/settings.tcl
REVISION_B_OWN := flow/abiu_pca_b/clustered.tcl
REVISION_B_FILES := flow/abiu_pca_b/cts.tcl flow/abiu_pca_b/tree.tcl $(REVISION_B_SETTINGS) $(REVISION_B_OWN)
REVISION_B_ENV = BUILD=$(REVISION_B) FLOW_SETTINGS=$(REVISION_B_OWN)

.PHONY: b-layout b-place b-cts b-route b-final b-clock-power
b-layout: $(REVISION_B)/final/$(TOP).odb $(REVISION_B)/final/load_slew.log

# the base's placement, netlist, chains and regions, with the free-running flops drawn into the tree's clusters
b-place: $(REVISION_B)/place/$(TOP).odb
$(REVISION_B)/place/inputs: FORCE $(FLOW_BUILD)/place/$(TOP).odb
	$(call inputs,$(FLOW_BUILD)/place/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca_b/place.tcl $(REVISION_B_FILES) $(SDC_FILES),$(THREADS))
$(REVISION_B)/place/$(TOP).odb: $(REVISION_B)/place/inputs
	mkdir -p $(REVISION_B)/place $(REVISION_B)/floorplan $(REVISION_B)/synth
	cp $(FLOW_BUILD)/place/last_stage.txt $(FLOW_BUILD)/place/scan_chains.txt $(REVISION_B)/place/
	cp $(FLOW_BUILD)/floorplan/regions.txt $(REVISION_B)/floorplan/
	cp $(FLOW_BUILD)/synth/$(TOP).v $(REVISION_B)/synth/
	$(REVISION_B_ENV) PLACE_START=$(FLOW_BUILD)/place/$(TOP).odb \
	    $(call layout,flow/abiu_pca_b/place.tcl,$(REVISION_B)/place/layout.log)
	grep -E '^place:' $(REVISION_B)/place/layout.log

b-cts: $(REVISION_B)/cts/$(TOP).odb
$(REVISION_B)/cts/inputs: FORCE $(REVISION_B)/place/$(TOP).odb
	$(call inputs,$(REVISION_B)/place/$(TOP).odb $(FLOW_LIB) $(SETUP) $(REVISION_B_FILES) $(SDC_FILES),$(THREADS))
$(REVISION_B)/cts/$(TOP).odb: $(REVISION_B)/cts/inputs
	$(REVISION_B_ENV) $(call layout,flow/abiu_pca_b/cts.tcl,$(REVISION_B)/cts/layout.log)
	grep -E '^(tree|cts):' $(REVISION_B)/cts/layout.log

# global routing, the trees balanced again on it, detailed routing
b-route: $(REVISION_B)/route/$(TOP).odb
$(REVISION_B)/route/inputs: FORCE $(REVISION_B)/cts/$(TOP).odb
	$(call inputs,$(REVISION_B)/cts/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca_b/route.tcl $(REVISION_B_FILES) $(SDC_FILES),$(THREADS))
$(REVISION_B)/route/$(TOP).odb: $(REVISION_B)/route/inputs
	$(REVISION_B_ENV) $(call layout,flow/abiu_pca_b/route.tcl,$(REVISION_B)/route/layout.log)
	grep -E '^(tree|route):' $(REVISION_B)/route/layout.log

# the base's routed repair, with the SRAM clock pins trimmed on the routed extraction ahead of it
b-final: $(REVISION_B)/final/$(TOP).odb
$(REVISION_B)/final/inputs: FORCE $(REVISION_B)/route/$(TOP).odb
	$(call inputs,$(REVISION_B)/route/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca/eco.tcl flow/abiu_pca_b/final.tcl $(REVISION_B_FILES) $(SDC_FILES),$(THREADS))
$(REVISION_B)/final/$(TOP).odb: $(REVISION_B)/final/inputs
	$(REVISION_B_ENV) $(call layout,flow/abiu_pca_b/final.tcl,$(REVISION_B)/final/layout.log)
	grep -E '^(tree|eco):' $(REVISION_B)/final/layout.log

# the load slew step on the routed database, on the sign-off's extraction of the repaired layout, with revision B's
# own clock delays on the capture registers under its setup goal
$(REVISION_B)/final/load_slew.log: $(REVISION_B)/final/$(TOP).odb flow/abiu_pca/load_slew_eco.tcl flow/abiu_pca/load_slew.tcl \
    flow/abiu_pca_b/load_slew.tcl
	$(call load_slew,$(REVISION_B),$(FUNC_SDC),flow/abiu_pca_b/load_slew.tcl)

# clock power estimate at the tree stage, on the global routes and on the routed layout, each scaled to the sign-off
# by what r40's layout gave at that stage (8.956 mW in its sign-off power run against 9.369, 9.794 and 9.077 mW); the
# gated part draws 0.165 of what the timer gives it at clock activity, as on the workload in that run
CLOCK_POWER_DUTY := 0.165
CLOCK_POWER_SCALES := placement=0.9559 global=0.9144 routed=0.9867
clock_power = CLOCK_POWER_DB=$(1) CLOCK_POWER_PARASITICS=$(2) CLOCK_POWER_OUT=$(3).tsv CLOCK_POWER_DUTY=$(CLOCK_POWER_DUTY) \
    CLOCK_POWER_SCALE=$(patsubst $(4)=%,%,$(filter $(4)=%,$(CLOCK_POWER_SCALES))) CLOCK_POWER_MEASURED=$(CLOCK_POWER_MEASURED) \
    $(LAYOUT) scripts/clock_power.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }; grep '^clock power:' $(3).log
b-clock-power: $(REVISION_B)/final/$(TOP).odb $(REVISION_B)/views/$(TOP)_tt_025C_1v80.spef
	$(call clock_power,$(REVISION_B)/cts/$(TOP).odb,placement,$(REVISION_B)/cts/clock_power,placement)
	$(call clock_power,$(REVISION_B)/route/global.odb,$(REVISION_B)/route/global.guide,$(REVISION_B)/route/clock_power,global)
	$(call clock_power,$(REVISION_B)/final/$(TOP).odb,$(REVISION_B)/views/$(TOP)_tt_025C_1v80.spef,$(REVISION_B)/final/clock_power,routed)
