# the 100 MHz grade: the frozen RTL synthesized for clk_core at 10.0 ns and laid out again in build/f100, with the
# base's floorplan and revision B's planned clock tree; the base flow and build/flow stay as they are
F100 := build/f100
F100_FUNC_SDC := constraints/abiu_pca_f100_func.sdc
F100_SHIFT_SDC := constraints/abiu_pca_f100_shift.sdc
F100_COMMON_SDC := constraints/abiu_pca_f100_common.sdc
F100_SDC_FILES := $(F100_FUNC_SDC) $(F100_SHIFT_SDC) $(F100_COMMON_SDC)
F100_SETTINGS := flow/abiu_pca_f100/settings.tcl
F100_TREE_FILES := flow/abiu_pca_b/tree.tcl flow/abiu_pca_b/settings.tcl $(F100_SETTINGS)

# the grade's own stages see its constraints and settings; the shared rules (GDS, views, clock and timing reports,
# sign-off scripts) are run for it through this
F100_MAKE = $(MAKE) BUILD=$(F100) FUNC_SDC=$(F100_FUNC_SDC) SHIFT_SDC=$(F100_SHIFT_SDC) COMMON_SDC=$(F100_COMMON_SDC) \
    FLOW_SETTINGS=$(F100_SETTINGS)
F100_ENV = BUILD=$(F100) FUNC_SDC=$(F100_FUNC_SDC) SHIFT_SDC=$(F100_SHIFT_SDC) FLOW_SETTINGS=$(F100_SETTINGS)

.PHONY: f100-layout f100-synth f100-floorplan f100-place f100-cts f100-route f100-final f100-views f100-views-commit f100-scripts
f100-layout: $(F100)/final/$(TOP).odb $(F100)/final/load_slew.log

# synthesis at 10.0 ns
f100-synth: $(F100)/synth/$(TOP).v
$(F100)/synth/inputs: FORCE $(MACRO_LIBS)
	$(call inputs,$(RTL) tools/synth.tcl $(F100_SDC_FILES) $(MACRO_LIBS),$(TOP) $(PARAMETERS))
$(F100)/synth/$(TOP).v: FUNC_SDC := $(F100_FUNC_SDC)
$(F100)/synth/$(TOP).v: SYNTH_OPTIONS := $(SPEED_SYNTHESIS)
$(F100)/synth/$(TOP).v: $(F100)/synth/inputs $(MACRO_LIBS) $(MACRO_LEFS)
	$(call synthesize,$@,$(F100)/synth/stages)

# the base's floorplan, power grid and scan flops on the grade's netlist
f100-floorplan: $(F100)/floorplan/$(TOP).odb
$(F100)/floorplan/inputs: FORCE $(F100)/synth/$(TOP).v
	$(call inputs,$(F100)/synth/$(TOP).v $(FLOW_LIB) $(SETUP) $(F100_SETTINGS) flow/abiu_pca/floorplan.tcl flow/abiu_pca/pdn.tcl flow/abiu_pca/scan.tcl $(F100_SDC_FILES),$(THREADS))
$(F100)/floorplan/$(TOP).odb: $(F100)/floorplan/inputs
	$(F100_ENV) $(call layout,flow/lib/floorplan.tcl,$(F100)/floorplan/layout.log)

# global placement, scan chains, repair and detailed placement
f100-place: $(F100)/place/$(TOP).odb
$(F100)/place/inputs: FORCE $(F100)/floorplan/$(TOP).odb
	$(call inputs,$(F100)/floorplan/$(TOP).odb $(FLOW_LIB) $(SETUP) $(F100_SETTINGS) flow/abiu_pca/place.tcl flow/abiu_pca/scan.tcl $(F100_SDC_FILES),$(THREADS))
$(F100)/place/$(TOP).odb: $(F100)/place/inputs
	$(F100_ENV) $(call layout,flow/lib/place.tcl,$(F100)/place/layout.log)

# revision B's planned tree, with setup and hold repair behind it
f100-cts: $(F100)/cts/$(TOP).odb
$(F100)/cts/inputs: FORCE $(F100)/place/$(TOP).odb
	$(call inputs,$(F100)/place/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca_b/cts.tcl $(F100_TREE_FILES) $(F100_SDC_FILES),$(THREADS))
$(F100)/cts/$(TOP).odb: $(F100)/cts/inputs
	$(F100_ENV) $(call layout,flow/abiu_pca_b/cts.tcl,$(F100)/cts/layout.log)
	grep -E '^(tree|cts):' $(F100)/cts/layout.log

# global routing, the trees balanced again on it, detailed routing
f100-route: $(F100)/route/$(TOP).odb
$(F100)/route/inputs: FORCE $(F100)/cts/$(TOP).odb
	$(call inputs,$(F100)/cts/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca_b/route.tcl $(F100_TREE_FILES) $(F100_SDC_FILES),$(THREADS))
$(F100)/route/$(TOP).odb: $(F100)/route/inputs
	$(F100_ENV) $(call layout,flow/abiu_pca_b/route.tcl,$(F100)/route/layout.log)
	grep -E '^(tree|route):' $(F100)/route/layout.log

# repair on the routed database with the SRAM clock pins trimmed on its extraction
f100-final: $(F100)/final/$(TOP).odb
$(F100)/final/inputs: FORCE $(F100)/route/$(TOP).odb
	$(call inputs,$(F100)/route/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca_b/final.tcl $(F100_TREE_FILES) $(F100_SDC_FILES),$(THREADS))
$(F100)/final/$(TOP).odb: $(F100)/final/inputs
	$(F100_ENV) $(call layout,flow/abiu_pca_b/final.tcl,$(F100)/final/layout.log)
	grep -E '^(tree|eco):' $(F100)/final/layout.log

# the load slew step on the routed database, on the sign-off's extraction of the repaired layout
$(F100)/final/load_slew.log: $(F100)/final/$(TOP).odb flow/abiu_pca/load_slew_eco.tcl flow/abiu_pca/load_slew.tcl
	$(call load_slew,$(F100),$(F100_FUNC_SDC))

# the GDS, hand-off views, clock reports and sign-off scripts of the grade, by the shared rules
f100-views: $(F100)/final/$(TOP).odb
	$(F100_MAKE) gds views
f100-views-commit: f100-views
	$(F100_MAKE) views-commit
f100-scripts: f100-views
	$(F100_MAKE) signoff-scripts clock-tree f100-timing f100-table-cases

# the table ports' window, seen to fail when every table clock pin must lead its loop by 0.5 ns
.PHONY: f100-table-cases
f100-table-cases: $(F100)/final/clocks_slow.log
	mkdir -p $(F100)/cases
	if CLOCK_DB=$(F100)/final/$(TOP).odb CLOCK_CORNER=slow CLOCK_SPEF=$(F100)/views/$(TOP)_ss_100C_1v60.spef \
	    CLOCK_TABLE_LATE=-0.5 FLOW_SETTINGS=$(F100_SETTINGS) FUNC_SDC=$(F100_FUNC_SDC) BUILD=$(F100) \
	    $(LAYOUT) scripts/clock_report.tcl > $(F100)/cases/table_window.log 2>&1; then \
	    echo "table window: the report passed"; exit 1; fi
	grep 'clocks: FAIL  u_table' $(F100)/cases/table_window.log | head -4

# the final layout's worst paths and stage table on the extraction that the sign-off also runs, where the router's own
# reads setup about 0.2 ns lower (run record r43)
.PHONY: f100-timing
F100_EXTRACTED := $(F100)/final/extracted
f100-timing: $(F100_EXTRACTED)/slow.spef $(F100_EXTRACTED)/fast.spef
	$(F100_MAKE) timing-paths TIMING_SLOW_SPEF=$(F100_EXTRACTED)/slow.spef TIMING_FAST_SPEF=$(F100_EXTRACTED)/fast.spef \
	    TIMING_OUT=$(F100_EXTRACTED)
$(F100_EXTRACTED)/slow.spef: $(F100)/final/$(TOP).odb flow/lib/extract.tcl
	@mkdir -p $(dir $@)
	$(call extract,$(F100)/final/$(TOP).def,max,$@)
$(F100_EXTRACTED)/fast.spef: $(F100)/final/$(TOP).odb flow/lib/extract.tcl
	@mkdir -p $(dir $@)
	$(call extract,$(F100)/final/$(TOP).def,min,$@)
