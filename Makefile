TOP := abiu_pca
CHANNELS ?= 4
THREADS ?= 8
PARAMETERS := CHANNELS=$(CHANNELS)

BUILD := build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SIGNOFF_SDC_DIR := /opt/signoff

RTL ?= $(shell tclsh flow/lib/design_files.tcl design.json)
FUNC_SDC := constraints/abiu_pca_func.sdc
SHIFT_SDC := constraints/abiu_pca_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/abiu_pca_common.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LEFS := $(SRAMS:%=$(BUILD)/lef/%.lef)
MACRO_LIBS := $(SRAMS:%=$(BUILD)/lib/%.lib)

comma := ,
space := $(empty) $(empty)

include tools/tools.mk

# settings that the layout scripts read
export PDK_ROOT PLATFORM_DIR TOP THREADS CHANNELS BUILD TECH_LEF CELL_LEF SLOW_LIB TYPICAL_LIB FAST_LIB MACRO_LEFS MACRO_LIBS FUNC_SDC SHIFT_SDC

FLOW_LIB := $(wildcard flow/lib/*.tcl)
SETUP := flow/abiu_pca/setup.tcl

.PHONY: all synth floorplan place units cts route final gds clocks equiv ci check check-cases clean FORCE
all: place

# content of the inputs: a stage is redone only when this changes
define inputs
	@mkdir -p $(dir $@)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# SRAM views without the 0.04 ns pin slew limit, which no cell meets; the SDC sets the limit instead
$(BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM abstracts with a gate area on each input, which the kit's LEF leaves out, so that antenna repair protects the macro pins
$(BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
synth: $(SYNTH_NETLIST)
$(BUILD)/synth/inputs: FORCE $(MACRO_LIBS)
	$(call inputs,$(RTL) tools/synth.tcl $(SDC_FILES) $(MACRO_LIBS),$(TOP) $(PARAMETERS))
$(SYNTH_NETLIST): $(BUILD)/synth/inputs $(MACRO_LIBS) $(MACRO_LEFS)
	$(call synthesize,$@,$(BUILD)/synth/stages)

# floorplan, power grid and scan flops
floorplan: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/floorplan/inputs: FORCE
	$(call inputs,$(SYNTH_NETLIST) $(FLOW_LIB) $(SETUP) flow/abiu_pca/floorplan.tcl flow/abiu_pca/pdn.tcl flow/abiu_pca/scan.tcl $(SDC_FILES),$(THREADS))
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs $(SYNTH_NETLIST) $(MACRO_LEFS)
	$(call layout,flow/lib/floorplan.tcl,$(BUILD)/floorplan/layout.log)

# global placement, scan chains, repair and detailed placement
place: $(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).png $(BUILD)/place/$(TOP)_units.png
$(BUILD)/place/inputs: FORCE
	$(call inputs,$(BUILD)/floorplan/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca/place.tcl flow/abiu_pca/scan.tcl $(SDC_FILES),$(THREADS))
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs $(BUILD)/floorplan/$(TOP).odb
	$(call layout,flow/lib/place.tcl,$(BUILD)/place/layout.log)
$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).odb scripts/picture.tcl
	$(call picture,scripts/picture.tcl,$(BUILD)/place/picture.log)

# where each unit's registers and gates were placed, against its region
units: $(BUILD)/place/$(TOP)_units.png
$(BUILD)/place/units.txt: $(BUILD)/place/$(TOP).odb scripts/unit_spread.tcl flow/lib/units.tcl
	UNITS_DB=$(BUILD)/place/$(TOP).odb UNITS_REGIONS=$(BUILD)/floorplan/regions.txt UNITS_OUT=$@ \
	$(call layout,scripts/unit_spread.tcl,$(BUILD)/place/units.log)
	grep '^units:' $(BUILD)/place/units.log
$(BUILD)/place/$(TOP)_units.png: $(BUILD)/place/units.txt scripts/unit_map.py
	python3 scripts/unit_map.py $< $(BUILD)/place/$(TOP).def $@

# clock trees, with setup and hold repair behind them
cts: $(BUILD)/cts/$(TOP).odb
$(BUILD)/cts/inputs: FORCE
	$(call inputs,$(BUILD)/place/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca/cts.tcl $(SDC_FILES),$(THREADS))
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs $(BUILD)/place/$(TOP).odb
	$(call layout,flow/lib/cts.tcl,$(BUILD)/cts/layout.log)

# global route, antenna repair, detailed route and fill
route: $(BUILD)/route/$(TOP).odb
$(BUILD)/route/inputs: FORCE
	$(call inputs,$(BUILD)/cts/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca/route.tcl $(SDC_FILES),$(THREADS))
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs $(BUILD)/cts/$(TOP).odb
	$(call layout,flow/lib/route.tcl,$(BUILD)/route/layout.log)

# repair on the routed database, antenna and rule fixes, fill: the final database
final: $(BUILD)/final/$(TOP).odb
$(BUILD)/final/inputs: FORCE
	$(call inputs,$(BUILD)/route/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca/eco.tcl $(SDC_FILES),$(THREADS))
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs $(BUILD)/route/$(TOP).odb
	$(call layout,flow/lib/eco.tcl,$(BUILD)/final/layout.log)

# the GDS, streamed from the final DEF with the kit's cell and SRAM layouts
PYTHON_EXE ?= /opt/eda/bin/python3
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
gds: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/sky130hd.lyt $(BUILD)/final/$(TOP).def $@ \
	    $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- $(CELL_GDS) $(SRAM_GDS) > $(BUILD)/final/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	cat $(BUILD)/final/gds.log

# clock trees at each corner: insertion delay and skew, SRAM clock pins against their tile, port registers' spread
CORNERS := slow typical fast
clocks: $(CORNERS:%=$(BUILD)/final/clocks_%.log)
$(BUILD)/final/clocks_%.log: $(BUILD)/final/$(TOP).odb scripts/clock_report.tcl
	CLOCK_DB=$(BUILD)/final/$(TOP).odb CLOCK_CORNER=$* CLOCK_SPEF_DIR=$(BUILD)/spef \
	$(call layout,scripts/clock_report.tcl,$@.new)
	grep '^clocks:' $@.new && mv $@.new $@

# floorplan and scan targets
check: $(BUILD)/place/$(TOP).odb
	CHECK_DB=$(BUILD)/place/$(TOP).odb CHECK_NETLIST=$(SYNTH_NETLIST) \
	$(call layout,scripts/check_layout.tcl,$(BUILD)/place/check.log)
	grep '^check:' $(BUILD)/place/check.log

# the floorplan and the target check, each seen to fail on a bad input
check-cases: $(BUILD)/place/$(TOP).odb
	mkdir -p $(BUILD)/cases
	if FLOW_SETTINGS=tests/cases/short_core.tcl \
	    $(LAYOUT) flow/lib/floorplan.tcl > $(BUILD)/cases/short_core.log 2>&1; then \
	    echo "short core: the floorplan passed"; exit 1; fi
	grep 'FLOW ERROR: the bands do not fit' $(BUILD)/cases/short_core.log
	$(call layout,tests/cases/bad_layout.tcl,$(BUILD)/cases/bad_layout.log)
	if CHECK_DB=$(BUILD)/cases/bad_layout.odb CHECK_NETLIST=$(SYNTH_NETLIST) \
	    $(LAYOUT) scripts/check_layout.tcl > $(BUILD)/cases/check.log 2>&1; then \
	    echo "bad layout: the check passed"; exit 1; fi
	grep 'check: FAIL' $(BUILD)/cases/check.log

# the placed netlist against the RTL
equiv: $(BUILD)/place/$(TOP).odb
	$(call prove_equal,$(BUILD)/place/$(TOP).v,$(BUILD)/equiv)

# continuous integration: bench, flow through placement, equivalence, early sign-off, targets
SIGNOFF := signoff run signoff/$(TOP).toml
ci:
	@failed=""; \
	$(SIGNOFF) --only lock,design,bench,coverage,mutants || failed="$$failed bench"; \
	if $(MAKE) place; then \
	    $(MAKE) equiv || failed="$$failed equiv"; \
	    $(SIGNOFF) --early $(BUILD)/place/$(TOP).def || failed="$$failed early"; \
	    $(MAKE) check check-cases || failed="$$failed check"; \
	else failed="$$failed place"; fi; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

clean:
	rm -rf $(BUILD)
