TOP := abiu_pca
CHANNELS ?= 4
THREADS ?= 8
PARAMETERS := CHANNELS=$(CHANNELS)

# the flow's own build folder; another one (BUILD=build/gear) holds a layout made by its own rules
FLOW_BUILD := build/flow
BUILD := $(FLOW_BUILD)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SIGNOFF_SDC_DIR := /opt/signoff

RTL ?= $(shell tclsh flow/lib/design_files.tcl design.json)
FUNC_SDC := constraints/abiu_pca_func.sdc
SHIFT_SDC := constraints/abiu_pca_shift.sdc
COMMON_SDC := constraints/abiu_pca_common.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC)
MODES := func shift

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LEFS := $(SRAMS:%=$(FLOW_BUILD)/lef/%.lef)
MACRO_LIBS := $(SRAMS:%=$(FLOW_BUILD)/lib/%.lib)

comma := ,
space := $(empty) $(empty)

# a rule whose recipe fails loses the targets that it wrote, so that a later make runs it again rather than taking a
# report or layout that a failed check left behind as made; the load slew step, which changes the final stage's
# database in place, puts that stage's layout back itself
.DELETE_ON_ERROR:

include tools/tools.mk

# settings that the layout scripts read
export PDK_ROOT PLATFORM_DIR TOP THREADS CHANNELS BUILD TECH_LEF CELL_LEF SLOW_LIB TYPICAL_LIB FAST_LIB MACRO_LEFS MACRO_LIBS FUNC_SDC SHIFT_SDC

FLOW_LIB := $(wildcard flow/lib/*.tcl)
SETUP := flow/abiu_pca/setup.tcl

.PHONY: sram-slew slew-cases signoff all synth floorplan place units cts route final gds views views-commit clocks integration-tables integration-tables-cases clock-cases clock-tree clock-tree-cases scan-cases pass-cases signoff-scripts equiv ci check check-cases clean FORCE
all: place route views

# content of the inputs: a stage is redone only when this changes; each stage's inputs are taken after the stage before
# it is brought up to date
define inputs
	@mkdir -p $(dir $@)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# SRAM views with the library's own default slew limit of 0.5 ns on every input, in place of the 0.04 ns that no cell
# meets on address and mask; the setup and hold tables are flat in slew, so nothing grows beyond their range
$(FLOW_BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/' $< > $@
	test $$(grep -c 'max_transition : 0.5 ;' $@) -eq $$(grep -c 'direction *: *input' $<)

# SRAM abstracts with a gate area on each input, which the kit's LEF leaves out, so that antenna repair protects the macro pins
$(FLOW_BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

# the flow's stages exist in its own build folder only; the gear and metal revisions build their netlist and layout
# by their own rules, which must not gain these stages' inputs as prerequisites
ifeq ($(BUILD),$(FLOW_BUILD))

# synthesis
synth: $(SYNTH_NETLIST)
$(BUILD)/synth/inputs: FORCE $(MACRO_LIBS)
	$(call inputs,$(RTL) tools/synth.tcl $(SDC_FILES) $(MACRO_LIBS),$(TOP) $(PARAMETERS))
$(SYNTH_NETLIST): $(BUILD)/synth/inputs $(MACRO_LIBS) $(MACRO_LEFS)
	$(call synthesize,$@,$(BUILD)/synth/stages)

# floorplan, power grid and scan flops
floorplan: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/floorplan/inputs: FORCE $(SYNTH_NETLIST)
	$(call inputs,$(SYNTH_NETLIST) $(FLOW_LIB) $(SETUP) flow/abiu_pca/floorplan.tcl flow/abiu_pca/pdn.tcl flow/abiu_pca/scan.tcl $(SDC_FILES),$(THREADS))
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs $(SYNTH_NETLIST) $(MACRO_LEFS)
	$(call layout,flow/lib/floorplan.tcl,$(BUILD)/floorplan/layout.log)

# global placement, scan chains, repair and detailed placement
place: $(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).png $(BUILD)/place/$(TOP)_units.png
$(BUILD)/place/inputs: FORCE $(BUILD)/floorplan/$(TOP).odb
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
$(BUILD)/cts/inputs: FORCE $(BUILD)/place/$(TOP).odb
	$(call inputs,$(BUILD)/place/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca/cts.tcl $(SDC_FILES),$(THREADS))
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs $(BUILD)/place/$(TOP).odb
	$(call layout,flow/lib/cts.tcl,$(BUILD)/cts/layout.log)

# global route, antenna repair, detailed route and fill
route: $(BUILD)/route/$(TOP).odb $(BUILD)/route/congestion.png
$(BUILD)/route/inputs: FORCE $(BUILD)/cts/$(TOP).odb
	$(call inputs,$(BUILD)/cts/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca/route.tcl $(SDC_FILES),$(THREADS))
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs $(BUILD)/cts/$(TOP).odb
	$(call layout,flow/lib/route.tcl,$(BUILD)/route/layout.log)
$(BUILD)/route/congestion.png: $(BUILD)/route/$(TOP).odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/route/congestion.rpt $(BUILD)/cts/$(TOP).def $@

# repair on the routed database, antenna and rule fixes, fill: the final database
final: $(BUILD)/final/$(TOP).odb
$(BUILD)/final/inputs: FORCE $(BUILD)/route/$(TOP).odb
	$(call inputs,$(BUILD)/route/$(TOP).odb $(FLOW_LIB) $(SETUP) flow/abiu_pca/eco.tcl $(SDC_FILES),$(THREADS))
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs $(BUILD)/route/$(TOP).odb
	$(call layout,flow/lib/eco.tcl,$(BUILD)/final/layout.log)

endif

# the database behind the GDS, views and clock reports: this flow's final stage, or in another build folder the layout
# as it stands there, followed by its content, so that its own rules are never run from here
ifeq ($(BUILD),$(FLOW_BUILD))
FINAL_DB := $(BUILD)/final/$(TOP).odb
else
FINAL_DB := $(BUILD)/final/database
$(FINAL_DB): FORCE
	@test -f $(BUILD)/final/$(TOP).odb -a -f $(BUILD)/final/$(TOP).def \
	    || { echo "no layout $(BUILD)/final/$(TOP).odb and .def"; exit 1; }
	$(call inputs,$(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def,)
endif

# the GDS, streamed from the final DEF with the kit's cell and SRAM layouts
PYTHON_EXE ?= /opt/eda/bin/python3
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
gds: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(FINAL_DB) scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(PLATFORM_DIR)/sky130hd.lyt $(BUILD)/final/$(TOP).def $@ \
	    $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- $(CELL_GDS) $(SRAM_GDS) > $(BUILD)/final/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	cat $(BUILD)/final/gds.log

# hand-off views of the final layout, each written in a session with one corner alone
VIEWS := $(BUILD)/views
CORNER_NAMES := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(MODES:%=$(VIEWS)/$(TOP)_%.sdc) \
    $(CORNER_NAMES:%=$(VIEWS)/$(TOP)_%.spef) $(CORNER_NAMES:%=$(VIEWS)/$(TOP)_%.lib)
views: $(BUILD)/final/$(TOP).gds $(VIEW_FILES)
$(VIEWS)/$(TOP)_ss_100C_1v60.spef: VIEW_CORNER = slow
$(VIEWS)/$(TOP)_tt_025C_1v80.spef: VIEW_CORNER = typical
$(VIEWS)/$(TOP)_ff_n40C_1v95.spef: VIEW_CORNER = fast
$(VIEWS)/$(TOP)_ss_100C_1v60.lib: VIEW_CORNER = slow
$(VIEWS)/$(TOP)_tt_025C_1v80.lib: VIEW_CORNER = typical
$(VIEWS)/$(TOP)_ff_n40C_1v95.lib: VIEW_CORNER = fast
$(VIEWS)/%.spef: $(FINAL_DB) flow/lib/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=spef VIEW_CORNER=$(VIEW_CORNER) $(call layout,flow/lib/views.tcl,$@.log)
# the writer's stamp on the first line of the abstract and the timing models is dropped, so that their committed copies
# change with the layout alone, never with the router's version
$(VIEWS)/%.lib: $(VIEWS)/%.spef $(VIEWS)/$(TOP)_func_undriven.sdc
	VIEW=liberty VIEW_CORNER=$(VIEW_CORNER) $(call layout,flow/lib/views.tcl,$@.log)
	sed -i '1{/generated-by/d}' $@
$(VIEWS)/$(TOP).lef: $(FINAL_DB) flow/lib/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=lef $(call layout,flow/lib/views.tcl,$@.log)
	sed -i '1{/generated-by/d}' $@
$(VIEWS)/$(TOP).v: $(FINAL_DB) flow/lib/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=netlist $(call layout,flow/lib/views.tcl,$@.log)
$(VIEWS)/$(TOP)_%.sdc: $(FINAL_DB) flow/lib/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS)
	VIEW=sdc VIEW_MODE=$* $(call layout,flow/lib/views.tcl,$@.log)

# the abstract and the timing models kept in the repository, which the sign-off compares with a rebuild; each build
# folder has its own (views/abiu_pca from build/flow, views/abiu_pca_gear with BUILD=build/gear)
COMMITTED_VIEWS ?= views/$(TOP)$(if $(filter $(FLOW_BUILD),$(BUILD)),,_$(notdir $(BUILD)))
views-commit: $(VIEWS)/$(TOP).lef $(CORNER_NAMES:%=$(VIEWS)/$(TOP)_%.lib)
	@mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# the functional constraints without the inputs' driving cells, for the timing models
$(VIEWS)/$(TOP)_func_undriven.sdc: $(SDC_FILES)
	@mkdir -p $(VIEWS)
	sed -e '/set_driving_cell/d' $(COMMON_SDC) > $(VIEWS)/$(TOP)_common_undriven.sdc
	sed -e 's|$(COMMON_SDC)|$(VIEWS)/$(TOP)_common_undriven.sdc|' $(FUNC_SDC) > $@
	! grep -n set_driving_cell $@ $(VIEWS)/$(TOP)_common_undriven.sdc

# clock trees at each corner: insertion delay and skew, SRAM clock pins against their tile, port registers' spread
CORNERS := slow typical fast
clocks: $(CORNERS:%=$(BUILD)/final/clocks_%.log)
$(BUILD)/final/clocks_slow.log: $(VIEWS)/$(TOP)_ss_100C_1v60.spef
$(BUILD)/final/clocks_typical.log: $(VIEWS)/$(TOP)_tt_025C_1v80.spef
$(BUILD)/final/clocks_fast.log: $(VIEWS)/$(TOP)_ff_n40C_1v95.spef
$(BUILD)/final/clocks_%.log: $(FINAL_DB) scripts/clock_report.tcl
	CLOCK_DB=$(BUILD)/final/$(TOP).odb CLOCK_CORNER=$* CLOCK_SPEF=$(filter %.spef,$^) \
	$(LAYOUT) scripts/clock_report.tcl > $@.new 2>&1 || { grep '^clocks:' $@.new; tail -5 $@.new; exit 1; }
	grep '^clocks:' $@.new && mv $@.new $@

# how each clock tree is built, and what its insertion delay is made of, at the corners that the chip balances against
TREE_CORNERS := slow typical
clock-tree: $(TREE_CORNERS:%=$(BUILD)/final/clock_tree_%.log)
$(BUILD)/final/clock_tree_slow.log: $(VIEWS)/$(TOP)_ss_100C_1v60.spef
$(BUILD)/final/clock_tree_typical.log: $(VIEWS)/$(TOP)_tt_025C_1v80.spef
$(BUILD)/final/clock_tree_fast.log: $(VIEWS)/$(TOP)_ff_n40C_1v95.spef
$(BUILD)/final/clock_tree_%.log: $(FINAL_DB) scripts/clock_tree.tcl
	TREE_DB=$(BUILD)/final/$(TOP).odb TREE_CORNER=$* TREE_SPEF=$(filter %.spef,$^) \
	$(LAYOUT) scripts/clock_tree.tcl > $@.new 2>&1 || { grep '^clock tree:' $@.new; tail -5 $@.new; exit 1; }
	grep '^clock tree:' $@.new && mv $@.new $@

# the tree report, seen to fail on a clock that the layout does not have
clock-tree-cases: $(BUILD)/final/clock_tree_slow.log
	mkdir -p $(BUILD)/cases
	if TREE_DB=$(BUILD)/final/$(TOP).odb TREE_CORNER=slow TREE_SPEF=$(VIEWS)/$(TOP)_ss_100C_1v60.spef TREE_CLOCKS=clk_scan \
	    $(LAYOUT) scripts/clock_tree.tcl > $(BUILD)/cases/clock_tree_name.log 2>&1; then \
	    echo "clock tree: the report passed on clk_scan"; exit 1; fi
	grep 'clock tree: FAIL  no clock port clk_scan' $(BUILD)/cases/clock_tree_name.log

# the ten worst setup paths at the slow corner and hold paths at the fast corner in func, each with its class, and the
# worst setup slack of each loop stage; TIMING_DB, TIMING_SLOW_SPEF, TIMING_FAST_SPEF and TIMING_OUT may name another
# layout, and BUILD=build/gear names the gear revision's
.PHONY: timing-paths timing-cases
TIMING_DB ?= $(BUILD)/final/$(TOP).odb
TIMING_SLOW_SPEF ?= $(VIEWS)/$(TOP)_ss_100C_1v60.spef
TIMING_FAST_SPEF ?= $(VIEWS)/$(TOP)_ff_n40C_1v95.spef
TIMING_OUT ?= $(BUILD)/final
TIMING_INPUT := $(if $(filter $(BUILD)/final/$(TOP).odb,$(TIMING_DB)),$(FINAL_DB),$(TIMING_DB))
timing-paths: $(TIMING_OUT)/timing_paths_setup.txt $(TIMING_OUT)/timing_paths_hold.txt
$(TIMING_OUT)/timing_paths_setup.txt $(TIMING_OUT)/stage_slack.txt &: $(TIMING_INPUT) $(TIMING_SLOW_SPEF) scripts/timing_paths.tcl
	@mkdir -p $(TIMING_OUT)
	TIMING_DB=$(TIMING_DB) TIMING_CORNER=slow TIMING_SPEF=$(TIMING_SLOW_SPEF) TIMING_OUT=$(TIMING_OUT) \
	$(LAYOUT) scripts/timing_paths.tcl > $(TIMING_OUT)/timing_paths_slow.log 2>&1 \
	    || { grep -E '^timing paths:|ERROR' $(TIMING_OUT)/timing_paths_slow.log; exit 1; }
	grep '^timing paths:' $(TIMING_OUT)/timing_paths_slow.log
$(TIMING_OUT)/timing_paths_hold.txt: $(TIMING_INPUT) $(TIMING_FAST_SPEF) scripts/timing_paths.tcl
	@mkdir -p $(TIMING_OUT)
	TIMING_DB=$(TIMING_DB) TIMING_CORNER=fast TIMING_SPEF=$(TIMING_FAST_SPEF) TIMING_OUT=$(TIMING_OUT) \
	$(LAYOUT) scripts/timing_paths.tcl > $(TIMING_OUT)/timing_paths_fast.log 2>&1 \
	    || { grep -E '^timing paths:|ERROR' $(TIMING_OUT)/timing_paths_fast.log; exit 1; }
	grep '^timing paths:' $(TIMING_OUT)/timing_paths_fast.log

# the classes, seen to fail when the class of the worst hold path is taken out of the rules
timing-cases: $(TIMING_OUT)/timing_paths_hold.txt
	mkdir -p $(BUILD)/cases/timing
	class="$$(sed -n 's/^ 1  \(.*\), slack .*/\1/p' $<)"; \
	if TIMING_DROP_CLASS="$$class" TIMING_DB=$(TIMING_DB) TIMING_CORNER=fast TIMING_SPEF=$(TIMING_FAST_SPEF) \
	    TIMING_OUT=$(BUILD)/cases/timing $(LAYOUT) scripts/timing_paths.tcl > $(BUILD)/cases/timing_classes.log 2>&1; then \
	    echo "timing classes: the paths passed without the class $$class"; exit 1; fi
	grep 'timing paths: FAIL' $(BUILD)/cases/timing_classes.log | head -3
	grep -q 'timing paths: FAIL  no class' $(BUILD)/cases/timing_classes.log

# input ports into clock gate enables, and the budget left to the neighbour
.PHONY: port-gates port-gates-cases
PORT_GATES_SPEF ?= $(VIEWS)/$(TOP)_ss_100C_1v60.spef
PORT_GATES_OUT ?= doc/port_gates.rst
PORT_GATES_REQUIRED ?= raw_in_valid u_pass.u_first_gate.u_cell res_ready u_fifo.u_head_gate.u_cell
# four threads whatever THREADS is, since a THREADS on the command line would change the stages' inputs in build/flow
# and run them all again
PORT_GATES_LAYOUT = $(subst -threads $(THREADS),-threads 4,$(LAYOUT))
port_gates = PORT_GATES_DB=$(BUILD)/final/$(TOP).odb PORT_GATES_SPEF=$(1) PORT_GATES_TEXT=$(2) PORT_GATES_TABLE=$(3) \
    PORT_GATES_REQUIRED='$(4)' $(PORT_GATES_LAYOUT) scripts/port_gates.tcl
port-gates: $(BUILD)/final/port_gates.txt $(PORT_GATES_OUT)
$(BUILD)/final/port_gates.txt $(PORT_GATES_OUT) &: $(FINAL_DB) $(PORT_GATES_SPEF) scripts/port_gates.tcl
	$(call port_gates,$(PORT_GATES_SPEF),$(BUILD)/final/port_gates.txt,$(PORT_GATES_OUT),$(PORT_GATES_REQUIRED)) \
	    > $(BUILD)/final/port_gates.log 2>&1 || { grep -E '^port gates:|ERROR' $(BUILD)/final/port_gates.log; exit 1; }
	grep '^port gates:' $(BUILD)/final/port_gates.log

# the report, seen to fail on another layout's SPEF and on a gate that the layout does not have
PORT_GATES_OTHER_SPEF ?= $(if $(filter $(FLOW_BUILD),$(BUILD)),$(F100),$(FLOW_BUILD))/views/$(TOP)_ss_100C_1v60.spef
PORT_GATES_CASES := $(BUILD)/cases/port_gates
port-gates-cases: $(BUILD)/final/port_gates.txt
	mkdir -p $(PORT_GATES_CASES)
	test -f $(PORT_GATES_OTHER_SPEF) || { echo "port gates: FAIL  no other layout's SPEF $(PORT_GATES_OTHER_SPEF)"; exit 1; }
	if $(call port_gates,$(PORT_GATES_OTHER_SPEF),$(PORT_GATES_CASES)/other.txt,$(PORT_GATES_CASES)/other.rst,$(PORT_GATES_REQUIRED)) \
	    > $(PORT_GATES_CASES)/other_spef.log 2>&1; then \
	    echo "port gates: the report passed on $(PORT_GATES_OTHER_SPEF)"; exit 1; fi
	grep 'port gates: FAIL  .* does not fit' $(PORT_GATES_CASES)/other_spef.log
	if $(call port_gates,$(PORT_GATES_SPEF),$(PORT_GATES_CASES)/gate.txt,$(PORT_GATES_CASES)/gate.rst,raw_in_valid u_pass.u_third_gate.u_cell) \
	    > $(PORT_GATES_CASES)/missing_gate.log 2>&1; then \
	    echo "port gates: the report passed without u_pass.u_third_gate.u_cell"; exit 1; fi
	grep 'port gates: FAIL  no clock gate u_pass.u_third_gate.u_cell' $(PORT_GATES_CASES)/missing_gate.log

# the minimum input delay of each input group in func, and the hold slack that it leaves at each corner
.PHONY: input-hold input-hold-cases
INPUT_HOLD_OUT ?= doc/input_hold.rst
INPUT_HOLD_REQUIRED ?= s_axis_tdata[*] s_axis_tvalid hop_valid hop_state[*] raw_in_data[*] raw_in_valid res_ready \
    reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]
INPUT_HOLD_SPEF_slow ?= $(VIEWS)/$(TOP)_ss_100C_1v60.spef
INPUT_HOLD_SPEF_typical ?= $(VIEWS)/$(TOP)_tt_025C_1v80.spef
INPUT_HOLD_SPEF_fast ?= $(VIEWS)/$(TOP)_ff_n40C_1v95.spef
INPUT_HOLD_INPUTS := $(FINAL_DB) scripts/input_hold.tcl $(FUNC_SDC) $(COMMON_SDC)
# the table names the command that wrote it, with those of these variables that were given on the command line
INPUT_HOLD_COMMAND := make input-hold $(strip $(foreach name,BUILD FUNC_SDC SHIFT_SDC COMMON_SDC FLOW_SETTINGS INPUT_HOLD_OUT,\
    $(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))
input_hold = INPUT_HOLD_DB=$(BUILD)/final/$(TOP).odb INPUT_HOLD_CORNER=$(1) INPUT_HOLD_SPEF=$(2) INPUT_HOLD_TEXT=$(3) \
    INPUT_HOLD_ROWS=$(4) INPUT_HOLD_REQUIRED='$(5)' $(PORT_GATES_LAYOUT) scripts/input_hold.tcl
input-hold: $(INPUT_HOLD_OUT)
$(BUILD)/final/input_hold_slow.rows: $(INPUT_HOLD_SPEF_slow)
$(BUILD)/final/input_hold_typical.rows: $(INPUT_HOLD_SPEF_typical)
$(BUILD)/final/input_hold_slow.rows $(BUILD)/final/input_hold_typical.rows: $(BUILD)/final/input_hold_%.rows: $(INPUT_HOLD_INPUTS)
	$(call input_hold,$*,$(INPUT_HOLD_SPEF_$*),$(BUILD)/final/input_hold_$*.txt,$@,$(INPUT_HOLD_REQUIRED)) \
	    > $(BUILD)/final/input_hold_$*.log 2>&1 || { grep -E '^input hold:|ERROR' $(BUILD)/final/input_hold_$*.log; exit 1; }
	grep '^input hold:' $(BUILD)/final/input_hold_$*.log

# the fast corner's session writes the table, with the slack of the other two beside its own
INPUT_HOLD_OTHERS := $(BUILD)/final/input_hold_slow.rows $(BUILD)/final/input_hold_typical.rows
$(BUILD)/final/input_hold_fast.rows $(INPUT_HOLD_OUT) &: $(INPUT_HOLD_INPUTS) $(INPUT_HOLD_SPEF_fast) $(INPUT_HOLD_OTHERS)
	INPUT_HOLD_TABLE=$(INPUT_HOLD_OUT) INPUT_HOLD_OTHERS='$(INPUT_HOLD_OTHERS)' INPUT_HOLD_COMMAND='$(INPUT_HOLD_COMMAND)' \
	$(call input_hold,fast,$(INPUT_HOLD_SPEF_fast),$(BUILD)/final/input_hold_fast.txt,$(BUILD)/final/input_hold_fast.rows,$(INPUT_HOLD_REQUIRED)) \
	    > $(BUILD)/final/input_hold_fast.log 2>&1 || { grep -E '^input hold:|ERROR' $(BUILD)/final/input_hold_fast.log; exit 1; }
	grep '^input hold:' $(BUILD)/final/input_hold_fast.log

# the report, seen to fail without its SPEF, on another corner's and another layout's SPEF, and on a required port
# and a constraint group that no input of the layout matches
INPUT_HOLD_OTHER_SPEF ?= $(if $(filter $(F100),$(BUILD)),$(FLOW_BUILD),$(F100))/views/$(TOP)_ff_n40C_1v95.spef
INPUT_HOLD_CASES := $(BUILD)/cases/input_hold
input_hold_case = $(call input_hold,fast,$(1),$(INPUT_HOLD_CASES)/$(3).txt,$(INPUT_HOLD_CASES)/$(3).rows,$(2)) \
    > $(INPUT_HOLD_CASES)/$(3).log 2>&1
input-hold-cases: $(BUILD)/final/input_hold_fast.rows
	mkdir -p $(INPUT_HOLD_CASES)
	rm -f $(INPUT_HOLD_CASES)/missing.spef
	if $(call input_hold_case,$(INPUT_HOLD_CASES)/missing.spef,$(INPUT_HOLD_REQUIRED),missing_spef); then \
	    echo "input hold: the report passed without a SPEF"; exit 1; fi
	grep 'input hold: FAIL  cannot read INPUT_HOLD_SPEF' $(INPUT_HOLD_CASES)/missing_spef.log
	if $(call input_hold_case,$(INPUT_HOLD_SPEF_slow),$(INPUT_HOLD_REQUIRED),slow_spef); then \
	    echo "input hold: the report passed on the slow corner's SPEF"; exit 1; fi
	grep 'input hold: FAIL  .* is the slow corner' $(INPUT_HOLD_CASES)/slow_spef.log
	test -f $(INPUT_HOLD_OTHER_SPEF) || { echo "input hold: FAIL  no other layout's SPEF $(INPUT_HOLD_OTHER_SPEF)"; exit 1; }
	if $(call input_hold_case,$(INPUT_HOLD_OTHER_SPEF),$(INPUT_HOLD_REQUIRED),other_spef); then \
	    echo "input hold: the report passed on $(INPUT_HOLD_OTHER_SPEF)"; exit 1; fi
	grep 'input hold: FAIL  .* does not fit' $(INPUT_HOLD_CASES)/other_spef.log
	if $(call input_hold_case,$(INPUT_HOLD_SPEF_fast),$(INPUT_HOLD_REQUIRED) raw_in_strobe,unmatched_port); then \
	    echo "input hold: the report passed with raw_in_strobe"; exit 1; fi
	grep 'input hold: FAIL  no input port matches raw_in_strobe' $(INPUT_HOLD_CASES)/unmatched_port.log
	if FUNC_SDC=tests/cases/input_hold_unmatched.sdc \
	    $(call input_hold_case,$(INPUT_HOLD_SPEF_fast),$(INPUT_HOLD_REQUIRED),unmatched_group); then \
	    echo "input hold: the report passed on a group of raw_in_strobe"; exit 1; fi
	grep 'input hold: FAIL  group strobe (clk_core): raw_in_strobe matches no input port' $(INPUT_HOLD_CASES)/unmatched_group.log

# the capture bus's met1 pins on the west and east edges, and the channel that the chip keeps clear to reach them
.PHONY: pin-channel
PIN_CHANNEL_OUT ?= doc/pin_channel.rst
PIN_CHANNEL_GROUPS ?= west=raw_in_ east=raw_out_
pin-channel: $(PIN_CHANNEL_OUT)
$(PIN_CHANNEL_OUT): $(FINAL_DB) $(COMMITTED_VIEWS)/$(TOP).lef scripts/pin_channel.py
	$(PYTHON_EXE) scripts/pin_channel.py --def $(BUILD)/final/$(TOP).def --lef $(COMMITTED_VIEWS)/$(TOP).lef \
	    --tech $(TECH_LEF) $(PIN_CHANNEL_GROUPS:%=--group %) --out $@ \
	    --command 'make pin-channel$(if $(filter-out $(FLOW_BUILD),$(BUILD)), BUILD=$(BUILD)) PIN_CHANNEL_OUT=$@'

# pictures of the final layout: the routed die, and the overfull gcell edges of the global route over it
.PHONY: die-picture congestion-picture
die-picture: $(BUILD)/final/$(TOP)_die.png
congestion-picture: $(BUILD)/final/$(TOP)_congestion.png
$(BUILD)/final/$(TOP)_die.png: $(FINAL_DB) scripts/die_view.py scripts/die_picture.py
	$(PYTHON_EXE) scripts/die_view.py --def $(BUILD)/final/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -o $@
$(BUILD)/final/$(TOP)_congestion.png: $(FINAL_DB) $(BUILD)/route/congestion.rpt scripts/die_view.py scripts/die_picture.py
	$(PYTHON_EXE) scripts/die_view.py --def $(BUILD)/final/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --congestion $(BUILD)/route/congestion.rpt -o $@

# the unit map of the final layout, against the regions of its floorplan
.PHONY: unit-map
UNIT_REGIONS ?= $(FLOW_BUILD)/floorplan/regions.txt
unit-map: $(BUILD)/final/$(TOP)_units.png
$(BUILD)/final/units.txt: $(FINAL_DB) scripts/unit_spread.tcl flow/lib/units.tcl
	UNITS_DB=$(BUILD)/final/$(TOP).odb UNITS_REGIONS=$(UNIT_REGIONS) UNITS_OUT=$@ \
	$(call layout,scripts/unit_spread.tcl,$(BUILD)/final/units.log)
	grep '^units:' $(BUILD)/final/units.log
$(BUILD)/final/$(TOP)_units.png: $(BUILD)/final/units.txt scripts/unit_map.py
	python3 scripts/unit_map.py $< $(BUILD)/final/$(TOP).def $@

# the clock tree of clk_core over the die of the final layout: a listing of its cells and sinks from the database (LEFs
# and database alone), and the picture drawn from it; CLOCK_PICTURE_CLOCK names another clock port, whose files then
# carry its name, and CLOCK_PICTURE_NAME the layout in the title (the block and database by default)
.PHONY: clock-picture clock-picture-cases
CLOCK_PICTURE_CLOCK ?= clk_core
CLOCK_PICTURE_NAME ?=
CLOCK_PICTURE := $(BUILD)/final/$(TOP)_$(if $(filter clk_core,$(CLOCK_PICTURE_CLOCK)),clock,$(CLOCK_PICTURE_CLOCK))_tree
# the listing only reads the database, on one thread whatever THREADS is: the flow's stages count THREADS among their
# inputs, so a lower THREADS on the command line would run them all again in build/flow
CLOCK_DUMP = $(subst -threads $(THREADS),-threads 1,$(LAYOUT))
clock-picture: $(CLOCK_PICTURE).png
$(CLOCK_PICTURE).txt: $(FINAL_DB) scripts/clock_dump.tcl
	DUMP_DB=$(BUILD)/final/$(TOP).odb DUMP_CLOCK=$(CLOCK_PICTURE_CLOCK) DUMP_OUT=$@.new \
	$(CLOCK_DUMP) scripts/clock_dump.tcl > $(CLOCK_PICTURE).log 2>&1 \
	    || { grep '^clock picture:' $(CLOCK_PICTURE).log || tail -5 $(CLOCK_PICTURE).log; exit 1; }
	grep '^clock picture:' $(CLOCK_PICTURE).log && mv $@.new $@
$(CLOCK_PICTURE).png: $(CLOCK_PICTURE).txt scripts/clock_picture.py scripts/die_picture.py
	$(PYTHON_EXE) scripts/clock_picture.py $< -o $@ $(if $(CLOCK_PICTURE_NAME),--name '$(CLOCK_PICTURE_NAME)')

# the listing, seen to fail on a clock that the layout does not have, and the picture on a listing cut short
clock-picture-cases: $(CLOCK_PICTURE).txt
	mkdir -p $(BUILD)/cases
	if DUMP_DB=$(BUILD)/final/$(TOP).odb DUMP_CLOCK=clk_scan DUMP_OUT=$(BUILD)/cases/clock_picture_name.txt \
	    $(CLOCK_DUMP) scripts/clock_dump.tcl > $(BUILD)/cases/clock_picture_name.log 2>&1; then \
	    echo "clock picture: the listing was written for clk_scan"; exit 1; fi
	grep 'clock picture: FAIL  no clock port clk_scan' $(BUILD)/cases/clock_picture_name.log
	head -n -1 $< > $(BUILD)/cases/clock_picture_cut.txt
	if $(PYTHON_EXE) scripts/clock_picture.py $(BUILD)/cases/clock_picture_cut.txt -o $(BUILD)/cases/clock_picture_cut.png \
	    > $(BUILD)/cases/clock_picture_cut.log 2>&1; then \
	    echo "clock picture: drawn from a cut listing"; exit 1; fi
	grep 'clock picture: FAIL  .* has no end line' $(BUILD)/cases/clock_picture_cut.log

# tables of the integration notes: pins from the abstract, port timing from the timing models and insertion delays from
# the clock reports; TABLE_VIEWS and TABLE_CLOCKS may name other folders
TABLE_VIEWS ?= $(VIEWS)
TABLE_CLOCKS ?= $(BUILD)/final
table_corners = $(foreach index,1 2 3,--corner $(word $(index),$(CORNERS)) \
    $(1)/$(TOP)_$(word $(index),$(CORNER_NAMES)).lib $(2)/clocks_$(word $(index),$(CORNERS)).log)
TABLE_INPUTS = $(TABLE_VIEWS)/$(TOP).lef $(CORNER_NAMES:%=$(TABLE_VIEWS)/$(TOP)_%.lib) $(CORNERS:%=$(TABLE_CLOCKS)/clocks_%.log)
# the tables of another build folder go to a file of their own (TABLE_OUT=doc/integration_tables_b.rst for revision B)
TABLE_OUT ?= doc/integration_tables.rst
integration-tables: $(TABLE_INPUTS) scripts/integration_tables.py
	python3 scripts/integration_tables.py --lef $(TABLE_VIEWS)/$(TOP).lef $(call table_corners,$(TABLE_VIEWS),$(TABLE_CLOCKS)) \
	    -o $(TABLE_OUT)

# the table generator, seen to fail on a pin shape without its end and on a table value that is not a number
TABLE_CASES := $(BUILD)/cases/tables
integration-tables-cases: $(TABLE_INPUTS) scripts/integration_tables.py
	mkdir -p $(TABLE_CASES)
	awk '/PIN hop_valid/ { inside = 1 } inside && /^ *RECT / { sub(/ ;$$/, ""); inside = 0 } { print }' \
	    $(TABLE_VIEWS)/$(TOP).lef > $(TABLE_CASES)/$(TOP).lef
	if python3 scripts/integration_tables.py --lef $(TABLE_CASES)/$(TOP).lef $(call table_corners,$(TABLE_VIEWS),$(TABLE_CLOCKS)) \
	    -o $(TABLE_CASES)/tables.rst > $(TABLE_CASES)/lef.log 2>&1; then \
	    echo "broken pin shape: the tables were written"; exit 1; fi
	grep 'integration tables: FAIL .*unread RECT of hop_valid' $(TABLE_CASES)/lef.log
	cp $(CORNER_NAMES:%=$(TABLE_VIEWS)/$(TOP)_%.lib) $(TABLE_CASES)/
	awk '/pin\("hop_valid"\)/ { inside = 1 } inside && /values\("/ { sub(/values\("[-0-9.]+/, "values(\"4.19.8"); inside = 0 } { print }' \
	    $(TABLE_VIEWS)/$(TOP)_ss_100C_1v60.lib > $(TABLE_CASES)/$(TOP)_ss_100C_1v60.lib
	if python3 scripts/integration_tables.py --lef $(TABLE_VIEWS)/$(TOP).lef $(call table_corners,$(TABLE_CASES),$(TABLE_CLOCKS)) \
	    -o $(TABLE_CASES)/tables.rst > $(TABLE_CASES)/liberty.log 2>&1; then \
	    echo "broken table value: the tables were written"; exit 1; fi
	grep 'integration tables: FAIL .*unread numbers' $(TABLE_CASES)/liberty.log

# slew at every SRAM input at each corner, against the 0.5 ns up to which the flow drives them
SRAM_SLEW_LIMIT := 0.5
sram-slew: $(CORNERS:%=$(BUILD)/final/sram_slew_%.log)
$(BUILD)/final/sram_slew_slow.log: $(VIEWS)/$(TOP)_ss_100C_1v60.spef
$(BUILD)/final/sram_slew_typical.log: $(VIEWS)/$(TOP)_tt_025C_1v80.spef
$(BUILD)/final/sram_slew_fast.log: $(VIEWS)/$(TOP)_ff_n40C_1v95.spef
$(BUILD)/final/sram_slew_%.log: $(FINAL_DB) scripts/sram_slew.tcl
	SLEW_DB=$(BUILD)/final/$(TOP).odb SLEW_CORNER=$* SLEW_SPEF=$(filter %.spef,$^) SLEW_LIMIT=$(SRAM_SLEW_LIMIT) \
	$(LAYOUT) scripts/sram_slew.tcl > $@.new 2>&1 || { grep '^slew:' $@.new; tail -5 $@.new; exit 1; }
	grep '^slew:' $@.new && mv $@.new $@

# the slew report, seen to fail on a limit of 0.01 ns
slew-cases: $(BUILD)/final/sram_slew_slow.log
	mkdir -p $(BUILD)/cases
	if SLEW_DB=$(BUILD)/final/$(TOP).odb SLEW_CORNER=slow SLEW_SPEF=$(VIEWS)/$(TOP)_ss_100C_1v60.spef SLEW_LIMIT=0.01 \
	    $(LAYOUT) scripts/sram_slew.tcl > $(BUILD)/cases/sram_slew.log 2>&1; then \
	    echo "sram slew: the report passed"; exit 1; fi
	grep 'slew: FAIL' $(BUILD)/cases/sram_slew.log | head -3

# the clock report, seen to fail on an SRAM window of 1 ps
clock-cases: $(BUILD)/final/clocks_slow.log
	mkdir -p $(BUILD)/cases
	if CLOCK_DB=$(BUILD)/final/$(TOP).odb CLOCK_CORNER=slow CLOCK_SPEF=$(VIEWS)/$(TOP)_ss_100C_1v60.spef CLOCK_WINDOW=0.001 \
	    $(LAYOUT) scripts/clock_report.tcl > $(BUILD)/cases/clock_window.log 2>&1; then \
	    echo "clock window: the report passed"; exit 1; fi
	grep 'clocks: FAIL' $(BUILD)/cases/clock_window.log | head -3

# the load slew step on the routed database of build folder $(1), on the sign-off's extraction of the repaired layout,
# with the functional constraints $(2) and the settings $(3), flow/abiu_pca/load_slew.tcl if none; the routed
# repair's layout is kept beside the final one as repaired.*, a rerun of the step alone starts again from it, and a
# failed step puts it back as the final layout
define load_slew
	if cmp -s $(1)/final/inputs $(1)/final/repaired.inputs; then \
	    cp $(1)/final/repaired.odb $(1)/final/$(TOP).odb && cp $(1)/final/repaired.def $(1)/final/$(TOP).def \
	    && cp $(1)/final/repaired.v $(1)/final/$(TOP).v; \
	else \
	    cp $(1)/final/$(TOP).odb $(1)/final/repaired.odb && cp $(1)/final/$(TOP).def $(1)/final/repaired.def \
	    && cp $(1)/final/$(TOP).v $(1)/final/repaired.v && cp $(1)/final/inputs $(1)/final/repaired.inputs; \
	fi
	$(call extract,$(1)/final/repaired.def,max,$(1)/final/repaired_slow.spef)
	( SLEW_SPEF=$(1)/final/repaired_slow.spef BUILD=$(1) FUNC_SDC=$(2) FLOW_SETTINGS=$(or $(3),flow/abiu_pca/load_slew.tcl) \
	    $(call layout,flow/abiu_pca/load_slew_eco.tcl,$(1)/final/load_slew.log.new) ) \
	    && grep '^load slew eco:' $(1)/final/load_slew.log.new \
	    || { cp $(1)/final/repaired.odb $(1)/final/$(TOP).odb && cp $(1)/final/repaired.def $(1)/final/$(TOP).def \
	        && cp $(1)/final/repaired.v $(1)/final/$(TOP).v; echo "load slew eco: failed, the repaired layout put back"; exit 1; }
	mv $(1)/final/load_slew.log.new $(1)/final/load_slew.log
endef

# sign-off scripts of the project: scan shift and reset state of the routed netlist, and the layout targets
SIGNOFF_SCRIPTS := $(BUILD)/signoff_scripts
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
netlist_files = printf '%s\n' +incdir+scripts/sim -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v \
    $(SRAMS:%=-v $(SRAM_VERILOG)/%.v) $(1) $(2) > $(3)
chain_lengths = $$(awk '/^chain/ { index_ = $$2 } /^  / { count[index_]++ } END { for (i in count) printf "+length%d=%d ", i, count[i] }' $(1))

# the chain list of the final layout where an ECO has rewritten the chains, else the one that placement stitched
SCAN_CHAINS = $(firstword $(wildcard $(BUILD)/final/scan_chains.txt) $(BUILD)/place/scan_chains.txt)

# every chain shifts a stream from scan input to scan output
$(SIGNOFF_SCRIPTS)/scan_shift.log: $(VIEWS)/$(TOP).v scripts/sim/scan_shift_tb.sv scripts/sim/netlist_ports.svh
	@mkdir -p $(dir $@)
	$(call netlist_files,$(VIEWS)/$(TOP).v,scripts/sim/scan_shift_tb.sv,$(SIGNOFF_SCRIPTS)/scan_shift.f)
	$(call simulate_netlist,$(SIGNOFF_SCRIPTS)/scan_shift.f,scan_shift_tb,$@.new,$(call chain_lengths,$(SCAN_CHAINS)))
	grep '^scan:' $@.new && mv $@.new $@

# the shift check, seen to fail on a netlist with one flop taken out of chain 3
scan-cases: $(SIGNOFF_SCRIPTS)/scan_shift.log
	mkdir -p $(BUILD)/cases
	$(call layout,tests/cases/broken_chain.tcl,$(BUILD)/cases/broken_chain.log)
	$(call netlist_files,$(BUILD)/cases/broken_chain.v,scripts/sim/scan_shift_tb.sv,$(BUILD)/cases/broken_chain.f)
	if $(NETLIST_SIM) -f $(BUILD)/cases/broken_chain.f --top scan_shift_tb $(call chain_lengths,$(SCAN_CHAINS)) \
	    > $(BUILD)/cases/broken_chain_sim.log 2>&1; then \
	    echo "broken chain: the shift check passed"; exit 1; fi
	grep 'scan: FAIL  chain 3' $(BUILD)/cases/broken_chain_sim.log

# no control output is unknown after the resets, from an unknown start
$(SIGNOFF_SCRIPTS)/reset_state.log: $(VIEWS)/$(TOP).v scripts/sim/reset_state_tb.sv scripts/sim/netlist_ports.svh
	@mkdir -p $(dir $@)
	$(call netlist_files,$(VIEWS)/$(TOP).v,scripts/sim/reset_state_tb.sv,$(SIGNOFF_SCRIPTS)/reset_state.f)
	$(call simulate_netlist,$(SIGNOFF_SCRIPTS)/reset_state.f,reset_state_tb,$@.new,)
	grep '^reset:' $@.new && mv $@.new $@

# floorplan, pin, layer and scan targets of the final layout, and the pass-through's two register stages
$(SIGNOFF_SCRIPTS)/targets.log: $(BUILD)/final/$(TOP).odb scripts/check_layout.tcl scripts/pass_through.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$(BUILD)/final/$(TOP).odb CHECK_NETLIST=$(SYNTH_NETLIST) $(LAYOUT) scripts/check_layout.tcl > $@.new 2>&1 \
	    || { grep '^check:' $@.new; exit 1; }
	CHECK_DB=$(BUILD)/final/$(TOP).odb $(LAYOUT) scripts/pass_through.tcl >> $@.new 2>&1 || { grep '^pass:' $@.new; exit 1; }
	grep -E '^(check|pass):' $@.new && mv $@.new $@

# the pass-through count, seen to fail when three stages are asked for
pass-cases: $(SIGNOFF_SCRIPTS)/targets.log
	mkdir -p $(BUILD)/cases
	if CHECK_DB=$(BUILD)/final/$(TOP).odb PASS_STAGES=3 $(LAYOUT) scripts/pass_through.tcl > $(BUILD)/cases/pass_stages.log 2>&1; then \
	    echo "pass-through: the count passed"; exit 1; fi
	grep 'pass: FAIL' $(BUILD)/cases/pass_stages.log | head -3

signoff-scripts: $(SIGNOFF_SCRIPTS)/scan_shift.log $(SIGNOFF_SCRIPTS)/reset_state.log $(SIGNOFF_SCRIPTS)/targets.log clocks \
    sram-slew scan-cases pass-cases clock-cases slew-cases

# the whole sign-off of the four revisions, the 100 MHz grade and the compact derivative: every layout and the project's
# own scripts are built first, each stage once, then the sign-offs run side by side, SIGNOFF_JOBS at a time on
# SIGNOFF_CORES cores each, each in its own folder; a verdict of OPEN passes here, as its pending rows say why
# three at a time peaked at 43 of 47 GB in r50 and ran out of memory in r53, where the kernel ended the base's routing
# check, so two run at a time
SIGNOFF_CONFIGS := $(TOP) $(TOP)_gear $(TOP)_metal $(TOP)_b $(TOP)_f100 $(TOP)_compact
SIGNOFF_JOBS ?= 2
SIGNOFF_CORES ?= 5
signoff: views signoff-scripts
	$(MAKE) gear-sources
	$(MAKE) gear-synth gear-eco gear-equiv
	$(MAKE) gds views signoff-scripts BUILD=$(GEAR)
	$(MAKE) metal-sources
	$(MAKE) metal-synth metal-eco metal-equiv
	$(MAKE) gds views signoff-scripts metal-layers metal-layers-cases metal-reset-cases BUILD=$(METAL)
	$(MAKE) b-layout
	$(MAKE) gds views signoff-scripts clock-tree BUILD=$(REVISION_B)
	$(MAKE) f100-layout
	$(MAKE) f100-scripts
	$(MAKE) compact-layout
	$(MAKE) compact-scripts compact-floorplan-cases
	mkdir -p build/signoff_full
	date -u '+sign-offs started %F %T UTC'
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_JOBS) -I NAME sh -c \
	    'signoff run signoff/NAME.toml -j $(SIGNOFF_CORES) --out build/signoff_full/NAME > build/signoff_full/NAME.log 2>&1; \
	    status=$$?; echo "NAME: $$(tail -1 build/signoff_full/NAME.log)"; exit $$status'
	date -u '+sign-offs ended %F %T UTC'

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

# continuous integration: bench of the three revisions and of the 100 MHz grade at 10 ns, flow through placement,
# equivalence, early sign-off, targets; the compact derivative's placement and early sign-off run beside them
SIGNOFF := signoff run signoff/$(TOP).toml
ci:
	@failed=""; mkdir -p build/signoff; \
	$(MAKE) synth || failed="$$failed synth"; \
	{ $(MAKE) -o $(SYNTH_NETLIST) compact-place compact-floorplan-cases \
	    && signoff run signoff/$(TOP)_compact.toml --early $(COMPACT)/place/$(TOP).def --out build/signoff/$(TOP)_compact_early; \
	} > build/signoff/ci_compact.log 2>&1 & compact=$$!; \
	$(SIGNOFF) --only lock,design,bench,coverage,mutants || failed="$$failed bench"; \
	$(MAKE) loop-stability || failed="$$failed stability"; \
	$(MAKE) accuracy-bound accuracy-bound-cases || failed="$$failed accuracy"; \
	{ $(MAKE) gear-sources && signoff run signoff/$(TOP)_gear.toml --only lock,design,bench --out build/signoff/$(TOP)_gear_bench; } \
	    || failed="$$failed gear"; \
	{ $(MAKE) metal-sources && signoff run signoff/$(TOP)_metal.toml --only lock,design,bench --out build/signoff/$(TOP)_metal_bench; } \
	    || failed="$$failed metal"; \
	signoff run signoff/$(TOP)_f100.toml --only lock,design,bench --out build/signoff/$(TOP)_f100_bench || failed="$$failed f100"; \
	if $(MAKE) place; then \
	    $(MAKE) equiv || failed="$$failed equiv"; \
	    $(SIGNOFF) --early $(BUILD)/place/$(TOP).def || failed="$$failed early"; \
	    $(MAKE) check check-cases || failed="$$failed check"; \
	else failed="$$failed place"; fi; \
	wait $$compact || failed="$$failed compact"; grep -E '^(floorplan: (stack|regions spread)|place:|SIGNOFF)' build/signoff/ci_compact.log; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

# the accuracy term of the settled records, derived and checked on bit-exact simulations of both revisions' gains,
# and the check seen to fail when a quarter of the derived term is claimed
ACCURACY_FIGURE := 2^-9
.PHONY: accuracy-bound accuracy-bound-cases
accuracy-bound:
	python3 scripts/accuracy_bound.py --check --figure $(ACCURACY_FIGURE)
accuracy-bound-cases:
	@mkdir -p build
	if python3 scripts/accuracy_bound.py --check --figure 2^-11 --cases 2000 > build/accuracy_small_figure.log 2>&1; then \
	    echo "figure 2^-11: the check passed"; exit 1; fi
	tail -3 build/accuracy_small_figure.log

# the loop's stability bounds, and the check seen to fail when KP_SHIFT 2 is claimed stable in the gear window
.PHONY: loop-stability
loop-stability:
	@mkdir -p build/loop_stability
	python3 scripts/loop_stability.py > build/loop_stability/bounds.txt || { grep -m 5 FAIL build/loop_stability/bounds.txt; exit 1; }
	tail -1 build/loop_stability/bounds.txt
	if python3 scripts/loop_stability.py --gear-kp 2 > build/loop_stability/gear_kp2.txt; then \
	    echo "loop stability: KP_SHIFT 2 passed as stable in the gear window"; exit 1; fi
	grep -m 3 FAIL build/loop_stability/gear_kp2.txt

clean:
	rm -rf $(BUILD)
include eco/gear/gear.mk
include eco/metal/metal.mk
include flow/abiu_pca_b/revision_b.mk
include flow/abiu_pca_f100/f100.mk
include flow/abiu_pca_compact/compact.mk
