# metal revision sources: the frozen rtl, model and tb with the metal change's patches applied
METAL_SOURCES := build/metal/src
METAL_PATCHES := eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch

.PHONY: metal-sources
metal-sources:
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r rtl model tb $(METAL_SOURCES)/
	for patch_file in $(METAL_PATCHES); do \
	    patch -d $(METAL_SOURCES) -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -s < $$patch_file \
	    || { echo "metal-sources: $$patch_file does not apply"; exit 1; }; \
	done

# metal revision netlist, by the base's synthesis script and settings; the reference for the ECO's proof
METAL := build/metal
METAL_RTL = $(shell tclsh flow/lib/design_files.tcl designs/$(TOP)_metal.json)
METAL_NETLIST := $(METAL)/synth/$(TOP).v

.PHONY: metal-synth metal-eco metal-equiv
metal-synth: $(METAL_NETLIST)
$(METAL_NETLIST): RTL = $(METAL_RTL)
$(METAL_NETLIST): eco/metal/rtl.patch $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl $(SDC_FILES)
	@test -f $(METAL_SOURCES)/rtl/$(TOP).sv || { echo "metal-synth: run make metal-sources first"; exit 1; }
	@mkdir -p $(dir $@)
	$(call synthesize,$@,$(METAL)/synth/stages)

# METAL_BASE may name a copy of the base's final folder
METAL_BASE ?= $(FLOW_BUILD)/final

# the change on the routed base: spare cells reconnected by the patch, the changed nets routed on met1 to met3 with
# every other wire held, and their routes spliced into the base's DEF; no cell is placed, moved or sized
metal-eco: $(METAL)/final/$(TOP).odb
$(METAL)/final/$(TOP).odb: eco/metal/metal_patch.tcl flow/abiu_pca/metal_route.tcl flow/abiu_pca/metal_final.tcl \
    flow/lib/def_splice.py $(SETUP) $(FLOW_LIB)
	@test -f $(METAL_BASE)/$(TOP).def || { echo "metal-eco: no base layout $(METAL_BASE)/$(TOP).def"; exit 1; }
	@mkdir -p $(METAL)/eco $(METAL)/final
	METAL_BASE=$(METAL_BASE) METAL_BUILD=$(METAL) $(call layout,flow/abiu_pca/metal_route.tcl,$(METAL)/eco/route.log)
	python3 flow/lib/def_splice.py $(METAL)/eco/patched.def $(METAL)/eco/change.def $(METAL)/eco/changed_nets.txt \
	    -o $(METAL)/eco/spliced.def
	METAL_BUILD=$(METAL) $(call layout,flow/abiu_pca/metal_final.tcl,$(METAL)/eco/final.log)
	cp $(FLOW_BUILD)/place/scan_chains.txt $(METAL)/final/scan_chains.txt
	grep -E '^metal (patch|route|eco):' $(METAL)/eco/route.log $(METAL)/eco/final.log

# the ECO netlist against the patched RTL
metal-equiv: RTL = $(METAL_RTL)
metal-equiv:
	@test -f $(METAL)/final/$(TOP).v || { echo "metal-equiv: run make metal-eco first"; exit 1; }
	$(call prove_equal,$(METAL)/final/$(TOP).v,$(METAL)/equiv)

# the patch's taps, each against its intended function from the patched RTL over every assignment of its support
# (its fan-in cone back to flops, ports, tie cells and macros) in the base's routed netlist, from which the ECO starts
METAL_TAP_NETLIST ?= $(METAL_BASE)/$(TOP).v
METAL_TAP_CHECK = $(PYTHON_EXE) scripts/tap_check.py --netlist $(METAL_TAP_NETLIST) --liberty $(TYPICAL_LIB) \
    --patch eco/metal/metal_patch.tcl --rtl rtl
.PHONY: metal-taps metal-taps-cases
metal-taps: $(METAL)/taps/taps.txt
$(METAL)/taps/taps.txt: $(wildcard $(METAL_TAP_NETLIST)) scripts/tap_check.py eco/metal/metal_patch.tcl \
    rtl/abiu_pca_pkg.sv rtl/reg_file.sv
	@test -f $(METAL_TAP_NETLIST) || { echo "metal-taps: no base netlist $(METAL_TAP_NETLIST)"; exit 1; }
	@mkdir -p $(dir $@)
	$(METAL_TAP_CHECK) > $@.new 2>&1 || { cat $@.new; exit 1; }
	grep '^metal taps:' $@.new && mv $@.new $@

# the check, seen to fail with a run start tap at _01744_, the inverted control write decode, which lacks the write
# data and running terms, and with a bound on the support below the largest support, which it must not enumerate
metal-taps-cases: $(METAL)/taps/taps.txt
	@mkdir -p $(METAL)/cases
	if $(METAL_TAP_CHECK) --tap run_start=_01744_ > $(METAL)/cases/run_start_control_write.log 2>&1; then \
	    echo "run start tap _01744_: the check passed"; exit 1; fi
	grep -q '^metal taps: FAIL  run_start  *_01744_  *differs from run_start' $(METAL)/cases/run_start_control_write.log \
	    || { echo "run start tap _01744_: no FAIL line for the tap"; cat $(METAL)/cases/run_start_control_write.log; exit 1; }
	grep -E '^metal taps: (FAIL|      run_start:)' $(METAL)/cases/run_start_control_write.log
	if $(METAL_TAP_CHECK) --max-support 24 > $(METAL)/cases/tap_bound.log 2>&1; then \
	    echo "support bound 24: the check passed"; exit 1; fi
	grep -q '^metal taps: FAIL  register_bit4 .* exceeds 24; not enumerated' $(METAL)/cases/tap_bound.log \
	    || { echo "support bound 24: no FAIL line for register_bit4"; cat $(METAL)/cases/tap_bound.log; exit 1; }
	grep '^metal taps: FAIL' $(METAL)/cases/tap_bound.log

# the masks that the change touches, from the two GDS files; every other layer and every cell placement must be equal
METAL_MASKS := mcon,met1,via,met2,via2,met3
.PHONY: metal-layers metal-layers-cases
metal-layers: $(METAL)/final/layers.txt
$(METAL)/final/layers.txt: $(FLOW_BUILD)/final/$(TOP).gds $(METAL)/final/$(TOP).gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py $(FLOW_BUILD)/final/$(TOP).gds $(METAL)/final/$(TOP).gds --allow $(METAL_MASKS) \
	    > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	grep -E '^gds layers:|changed' $@.new && mv $@.new $@

# the comparison, seen to fail on a copy of the metal GDS with one cell moved by a site
metal-layers-cases: $(METAL)/final/layers.txt tests/cases/move_cell.py
	@mkdir -p $(METAL)/cases
	$(PYTHON_EXE) tests/cases/move_cell.py $(METAL)/final/$(TOP).gds $(METAL)/cases/moved_cell.gds
	if $(PYTHON_EXE) scripts/gds_layers.py $(FLOW_BUILD)/final/$(TOP).gds $(METAL)/cases/moved_cell.gds \
	    --allow $(METAL_MASKS) > $(METAL)/cases/moved_cell.log 2>&1; then \
	    echo "moved cell: the comparison passed"; exit 1; fi
	grep -E 'CHANGED|gds layers: FAIL' $(METAL)/cases/moved_cell.log

# the four-state reset script, seen to fail on the metal netlist with the slip seen flop's clear cut from the reset
.PHONY: metal-reset-cases
metal-reset-cases: $(METAL)/signoff_scripts/reset_state.log
	@mkdir -p $(METAL)/cases
	awk '/ spare_hop_3_nand2_2_1 / { inside = 1 } inside && /\.B\(/ { sub(/\.B\([^)]*\)/, ".B(1'"'"'b1)"); inside = 0 } { print }' \
	    $(METAL)/views/$(TOP).v > $(METAL)/cases/uncleared.v
	! cmp -s $(METAL)/views/$(TOP).v $(METAL)/cases/uncleared.v
	$(call netlist_files,$(METAL)/cases/uncleared.v,scripts/sim/reset_state_tb.sv,$(METAL)/cases/uncleared.f)
	if $(NETLIST_SIM) -f $(METAL)/cases/uncleared.f --top reset_state_tb > $(METAL)/cases/uncleared.log 2>&1; then \
	    echo "uncleared flop: the reset script passed"; exit 1; fi
	grep 'reset: ' $(METAL)/cases/uncleared.log | head -3

# the change's neighbourhood: the rerouted nets and the spare cells used, over the routed layout
.PHONY: metal-picture
metal-picture: $(METAL)/final/$(TOP)_change.png
$(METAL)/final/$(TOP)_change.png: $(METAL)/final/$(TOP).odb scripts/die_view.py scripts/die_picture.py
	$(PYTHON_EXE) scripts/die_view.py --def $(METAL)/final/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --window 950 640 1750 1300 --nets $(METAL)/eco/changed_nets.txt --cells $(METAL)/eco/spare_cells.txt -o $@
