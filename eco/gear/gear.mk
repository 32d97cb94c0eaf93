# gear revision sources: the frozen rtl, model and tb with the change order's patches applied
# patch runs without fuzz or reject files, so that a patch that no longer fits stops the build
GEAR_SOURCES := build/gear/src
GEAR_PATCHES := eco/gear/rtl.patch eco/gear/model.patch eco/gear/tb.patch

.PHONY: gear-sources
gear-sources:
	rm -rf $(GEAR_SOURCES)
	mkdir -p $(GEAR_SOURCES)
	cp -r rtl model tb $(GEAR_SOURCES)/
	for patch_file in $(GEAR_PATCHES); do \
	    patch -d $(GEAR_SOURCES) -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -s < $$patch_file \
	    || { echo "gear-sources: $$patch_file does not apply"; exit 1; }; \
	done

# gear revision netlist, by the base's synthesis script and settings; the reference for the ECO's proof against
# synthesis
GEAR := build/gear
GEAR_RTL = $(shell tclsh flow/lib/design_files.tcl designs/$(TOP)_gear.json)
GEAR_NETLIST := $(GEAR)/synth/$(TOP).v

.PHONY: gear-synth gear-eco gear-equiv gear-signoff
gear-synth: $(GEAR_NETLIST)
$(GEAR_NETLIST): RTL = $(GEAR_RTL)
$(GEAR_NETLIST): $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl $(SDC_FILES)
	@test -f $(GEAR_SOURCES)/rtl/$(TOP).sv || { echo "gear-synth: run make gear-sources first"; exit 1; }
	@mkdir -p $(dir $@)
	$(call synthesize,$@,$(GEAR)/synth/stages)

# GEAR_BASE may name a copy of the base's final folder, so that the ECO can be worked on while the base is rebuilt
GEAR_BASE ?= $(FLOW_BUILD)/final

# the change order's ECO on the routed base database: the new field, counter and selects wired into its netlist, the
# base's gates found by their structure and function, new flops on existing clock leaves and scan chains, routed and
# repaired in place with only new and resized cells placed; the base database is taken as it stands, never rebuilt
# from here
gear-eco: $(GEAR)/final/$(TOP).odb
$(GEAR)/final/$(TOP).odb: eco/gear/gear_patch.tcl flow/abiu_pca/gear_eco.tcl $(SETUP) $(FLOW_LIB)
	@test -f $(GEAR_BASE)/$(TOP).odb || { echo "gear-eco: no base database $(GEAR_BASE)/$(TOP).odb"; exit 1; }
	@mkdir -p $(GEAR)/final
	GEAR_BASE=$(GEAR_BASE) GEAR_BUILD=$(GEAR) $(call layout,flow/abiu_pca/gear_eco.tcl,$(GEAR)/final/layout.log)
	grep '^gear eco:' $(GEAR)/final/layout.log

# the ECO netlist against the patched RTL
GEAR_EQUIV_NETLIST ?= $(GEAR)/final/$(TOP).v
gear-equiv: RTL = $(GEAR_RTL)
gear-equiv:
	@test -f $(GEAR_EQUIV_NETLIST) || { echo "gear-equiv: run make gear-eco first"; exit 1; }
	$(call prove_equal,$(GEAR_EQUIV_NETLIST),$(GEAR)/equiv)

# the gear revision's sign-off: the ECO and its proof, its GDS and views, the project's own scripts on its netlist and
# chain list, and the sign-off command
gear-signoff:
	$(MAKE) gear-sources
	$(MAKE) gear-synth gear-eco gear-equiv
	$(MAKE) gds views signoff-scripts BUILD=$(GEAR)
	signoff run signoff/$(TOP)_gear.toml --out build/signoff_gear
