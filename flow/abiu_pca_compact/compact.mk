# the compact derivative: the base's synthesized netlist laid out again in build/compact on an outline of at most 80%
# of the base's die, with a floorplan of its own and the base's later stages; the base flow and build/flow stay as they are
COMPACT := build/compact
COMPACT_SETTINGS := flow/abiu_pca_compact/settings.tcl
COMPACT_FLOORPLAN := flow/abiu_pca_compact/floorplan_stage.tcl flow/abiu_pca_compact/floorplan.tcl
# the layout check holds the utilization that the derivative's outline gives the base's netlist (the Specification,
# Floorplan, The compact derivative) in place of the base's 46%
COMPACT_UTILIZATION := 0.576
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT) FLOW_SETTINGS=$(COMPACT_SETTINGS) UNIT_REGIONS=$(COMPACT)/floorplan/regions.txt \
    CHECK_UTILIZATION=$(COMPACT_UTILIZATION)
COMPACT_ENV = BUILD=$(COMPACT) FLOW_SETTINGS=$(COMPACT_SETTINGS)

.PHONY: compact-layout compact-synth compact-floorplan compact-place compact-cts compact-route compact-final \
    compact-views compact-views-commit compact-scripts compact-global compact-density compact-floorplan-cases
compact-layout: $(COMPACT)/final/$(TOP).odb $(COMPACT)/final/load_slew.log

# the base's synthesized netlist, as it is
compact-synth: $(COMPACT)/synth/$(TOP).v
$(COMPACT)/synth/$(TOP).v: $(SYNTH_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

# the derivative's floorplan, the base's power grid and scan flops
compact-floorplan: $(COMPACT)/floorplan/$(TOP).odb
$(COMPACT)/floorplan/inputs: FORCE $(COMPACT)/synth/$(TOP).v
	$(call inputs,$(COMPACT)/synth/$(TOP).v $(FLOW_LIB) $(SETUP) $(COMPACT_SETTINGS) $(COMPACT_FLOORPLAN) flow/abiu_pca/pdn.tcl flow/abiu_pca/scan.tcl $(SDC_FILES),$(THREADS))
$(COMPACT)/floorplan/$(TOP).odb: $(COMPACT)/floorplan/inputs
	$(COMPACT_ENV) $(call layout,flow/abiu_pca_compact/floorplan_stage.tcl,$(COMPACT)/floorplan/layout.log)
	grep '^floorplan:' $(COMPACT)/floorplan/layout.log

# the base's placement, chains, repair and spares
compact-place: $(COMPACT)/place/$(TOP).odb
$(COMPACT)/place/inputs: FORCE $(COMPACT)/floorplan/$(TOP).odb
	$(call inputs,$(COMPACT)/floorplan/$(TOP).odb $(FLOW_LIB) $(SETUP) $(COMPACT_SETTINGS) flow/abiu_pca/place.tcl flow/abiu_pca/scan.tcl $(SDC_FILES),$(THREADS))
$(COMPACT)/place/$(TOP).odb: $(COMPACT)/place/inputs
	$(COMPACT_ENV) $(call layout,flow/lib/place.tcl,$(COMPACT)/place/layout.log)
	grep '^place:' $(COMPACT)/place/layout.log

# the base's clock tree plan, with setup and hold repair behind it
compact-cts: $(COMPACT)/cts/$(TOP).odb
$(COMPACT)/cts/inputs: FORCE $(COMPACT)/place/$(TOP).odb
	$(call inputs,$(COMPACT)/place/$(TOP).odb $(FLOW_LIB) $(SETUP) $(COMPACT_SETTINGS) flow/abiu_pca/cts.tcl $(SDC_FILES),$(THREADS))
$(COMPACT)/cts/$(TOP).odb: $(COMPACT)/cts/inputs
	$(COMPACT_ENV) $(call layout,flow/lib/cts.tcl,$(COMPACT)/cts/layout.log)
	grep '^cts:' $(COMPACT)/cts/layout.log

# global route alone, to judge a floorplan before detailed routing: overflow by layer and the congestion map
compact-global: $(COMPACT)/cts/$(TOP).odb
	mkdir -p $(COMPACT)/global/route $(COMPACT)/global/place
	cp $(COMPACT)/place/last_stage.txt $(COMPACT)/global/place/
	BUILD=$(COMPACT)/global FLOW_SETTINGS=$(COMPACT_SETTINGS) COMPACT_GLOBAL_FROM=$(COMPACT) \
	    $(call layout,flow/abiu_pca_compact/global.tcl,$(COMPACT)/global/layout.log)
	grep -E '^(route|global):' $(COMPACT)/global/layout.log

# global and detailed route, antennas and fill
compact-route: $(COMPACT)/route/$(TOP).odb
$(COMPACT)/route/inputs: FORCE $(COMPACT)/cts/$(TOP).odb
	$(call inputs,$(COMPACT)/cts/$(TOP).odb $(FLOW_LIB) $(SETUP) $(COMPACT_SETTINGS) flow/abiu_pca/route.tcl $(SDC_FILES),$(THREADS))
$(COMPACT)/route/$(TOP).odb: $(COMPACT)/route/inputs
	$(COMPACT_ENV) $(call layout,flow/lib/route.tcl,$(COMPACT)/route/layout.log)
	grep '^route:' $(COMPACT)/route/layout.log

# repair on the routed database, antenna and rule fixes, fill, then buffers on the nets whose slew is near the limit
compact-final: $(COMPACT)/final/$(TOP).odb
$(COMPACT)/final/inputs: FORCE $(COMPACT)/route/$(TOP).odb
	$(call inputs,$(COMPACT)/route/$(TOP).odb $(FLOW_LIB) $(SETUP) $(COMPACT_SETTINGS) flow/abiu_pca/eco.tcl flow/abiu_pca_compact/slew_eco.tcl $(SDC_FILES),$(THREADS))
$(COMPACT)/final/$(TOP).odb: $(COMPACT)/final/inputs
	$(COMPACT_ENV) $(call layout,flow/lib/eco.tcl,$(COMPACT)/final/layout.log)
	grep '^eco:' $(COMPACT)/final/layout.log
	$(call extract,$(COMPACT)/final/$(TOP).def,max,$(COMPACT)/final/repaired_slow.spef)
	SLEW_SPEF=$(COMPACT)/final/repaired_slow.spef $(COMPACT_ENV) \
	    $(call layout,flow/abiu_pca_compact/slew_eco.tcl,$(COMPACT)/final/slew.log)
	grep '^slew eco:' $(COMPACT)/final/slew.log

# the last setup miss mended by name, through the load slew step
$(COMPACT)/final/load_slew.log: $(COMPACT)/final/$(TOP).odb flow/abiu_pca/load_slew_eco.tcl flow/abiu_pca/load_slew.tcl \
    flow/abiu_pca_compact/load_slew.tcl
	$(call load_slew,$(COMPACT),$(FUNC_SDC),flow/abiu_pca_compact/load_slew.tcl)

# placed density by region, against the floorplan's regions; COMPACT_STAGE names the stage
COMPACT_STAGE ?= place
compact-density: $(COMPACT)/$(COMPACT_STAGE)/$(TOP).odb scripts/region_density.tcl
	DENSITY_DB=$< DENSITY_REGIONS=$(COMPACT)/floorplan/regions.txt DENSITY_OUT=$(COMPACT)/$(COMPACT_STAGE)/density.txt \
	    $(COMPACT_ENV) $(call layout,scripts/region_density.tcl,$(COMPACT)/$(COMPACT_STAGE)/density.log)
	cat $(COMPACT)/$(COMPACT_STAGE)/density.txt

# the floorplan check, seen to fail on an outline a little too small and on a region made too small
compact-floorplan-cases: $(COMPACT)/floorplan/$(TOP).odb
	mkdir -p $(COMPACT)/cases/floorplan $(COMPACT)/cases/synth
	cp $(COMPACT)/synth/$(TOP).v $(COMPACT)/cases/synth/
	if BUILD=$(COMPACT)/cases FLOOR_CASE=tests/cases/compact_short_core.tcl \
	    $(LAYOUT) flow/abiu_pca_compact/floorplan_stage.tcl > $(COMPACT)/cases/short_core.log 2>&1; then \
	    echo "short core: the floorplan passed"; exit 1; fi
	grep 'FLOW ERROR: the bands do not fit' $(COMPACT)/cases/short_core.log
	if BUILD=$(COMPACT)/cases FLOOR_CASE=tests/cases/compact_small_region.tcl \
	    $(LAYOUT) flow/abiu_pca_compact/floorplan_stage.tcl > $(COMPACT)/cases/small_region.log 2>&1; then \
	    echo "small region: the floorplan passed"; exit 1; fi
	grep 'FLOW ERROR: the regions do not hold their cells' $(COMPACT)/cases/small_region.log

# the GDS, hand-off views, clock reports and sign-off scripts of the derivative, by the shared rules
compact-views: $(COMPACT)/final/$(TOP).odb
	$(COMPACT_MAKE) gds views
compact-views-commit: compact-views
	$(COMPACT_MAKE) views-commit
compact-scripts: compact-views
	$(COMPACT_MAKE) signoff-scripts clock-tree

# the final layout's worst paths and stage table on the extraction that the sign-off also runs, with the constraints
# read after it, so that the port delays count from the mean clock arrival on the extracted tree
.PHONY: compact-timing
COMPACT_EXTRACTED := $(COMPACT)/final/extracted
compact-timing: $(COMPACT_EXTRACTED)/slow.spef $(COMPACT_EXTRACTED)/fast.spef
	$(COMPACT_MAKE) timing-paths TIMING_SLOW_SPEF=$(COMPACT_EXTRACTED)/slow.spef \
	    TIMING_FAST_SPEF=$(COMPACT_EXTRACTED)/fast.spef TIMING_OUT=$(COMPACT_EXTRACTED)
$(COMPACT_EXTRACTED)/slow.spef: $(COMPACT)/final/$(TOP).odb flow/lib/extract.tcl
	@mkdir -p $(dir $@)
	$(call extract,$(COMPACT)/final/$(TOP).def,max,$@)
$(COMPACT_EXTRACTED)/fast.spef: $(COMPACT)/final/$(TOP).odb flow/lib/extract.tcl
	@mkdir -p $(dir $@)
	$(call extract,$(COMPACT)/final/$(TOP).def,min,$@)
