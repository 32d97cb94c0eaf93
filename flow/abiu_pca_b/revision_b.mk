# revision B: the base's placed database with a clock tree built to its plan, and the stages behind it, in build/b;
# the base flow and build/flow stay as they are
REVISION_B := build/b
REVISION_B_SETTINGS := flow/abiu_pca_b/settings.tcl
REVISION_B_FILES := flow/abiu_pca_b/cts.tcl flow/abiu_pca_b/tree.tcl $(REVISION_B_SETTINGS)

.PHONY: b-layout b-place b-cts b-route b-final
b-layout: $(REVISION_B)/final/$(TOP).odb

# the base's placement, netlist, chains and regions, taken over as they are
b-place: $(REVISION_B)/place/$(TOP).odb
$(REVISION_B)/place/$(TOP).odb: $(FLOW_BUILD)/place/$(TOP).odb
	mkdir -p $(REVISION_B)/place $(REVISION_B)/floorplan $(REVISION_B)/synth
	cp $(FLOW_BUILD)/place/$(TOP).def $(FLOW_BUILD)/place/last_stage.txt $(FLOW_BUILD)/place/scan_chains.txt $(REVISION_B)/place/
	cp $(FLOW_BUILD)/floorplan/regions.txt $(REVISION_B)/floorplan/
	cp $(FLOW_BUILD)/synth/$(TOP).v $(REVISION_B)/synth/
	cp $< $@

b-cts: $(REVISION_B)/cts/$(TOP).odb
$(REVISION_B)/cts/inputs: FORCE $(REVISION_B)/place/$(TOP).odb
	$(call inputs,$(REVISION_B)/place/$(TOP).odb $(FLOW_LIB) $(SETUP) $(REVISION_B_FILES) $(SDC_FILES),$(THREADS))
$(REVISION_B)/cts/$(TOP).odb: $(REVISION_B)/cts/inputs
	BUILD=$(REVISION_B) $(call layout,flow/abiu_pca_b/cts.tcl,$(REVISION_B)/cts/layout.log)
	grep -E '^(tree|cts):' $(REVISION_B)/cts/layout.log

# global routing, the trees balanced again on it, detailed routing
b-route: $(REVISION_B)/route/$(TOP).odb
$(REVISION_B)/route/inputs: FORCE $(REVISION_B)/cts/$(TOP).odb
	$(call inputs,$(REVISION_B)/cts/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca_b/route.tcl $(REVISION_B_FILES) $(SDC_FILES),$(THREADS))
$(REVISION_B)/route/$(TOP).odb: $(REVISION_B)/route/inputs
	BUILD=$(REVISION_B) $(call layout,flow/abiu_pca_b/route.tcl,$(REVISION_B)/route/layout.log)
	grep -E '^(tree|route):' $(REVISION_B)/route/layout.log

# the base's routed repair, with the SRAM clock pins trimmed on the routed extraction ahead of it
b-final: $(REVISION_B)/final/$(TOP).odb
$(REVISION_B)/final/inputs: FORCE $(REVISION_B)/route/$(TOP).odb
	$(call inputs,$(REVISION_B)/route/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca/eco.tcl flow/abiu_pca_b/final.tcl $(REVISION_B_FILES) $(SDC_FILES),$(THREADS))
$(REVISION_B)/final/$(TOP).odb: $(REVISION_B)/final/inputs
	BUILD=$(REVISION_B) $(call layout,flow/abiu_pca_b/final.tcl,$(REVISION_B)/final/layout.log)
	grep -E '^(tree|eco):' $(REVISION_B)/final/layout.log
