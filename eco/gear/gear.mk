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

# the gear revision laid out from its patched sources by the base's flow and settings, in its own build folder
GEAR := build/gear
GEAR_RTL = $(shell tclsh flow/lib/design_files.tcl designs/$(TOP)_gear.json)
GEAR_FLOW = $(MAKE) FLOW_BUILD=$(GEAR) RTL='$(GEAR_RTL)'

.PHONY: gear-synth gear-layout gear-equiv gear-signoff
gear-synth:
	@test -f $(GEAR_SOURCES)/rtl/$(TOP).sv || { echo "gear-synth: run make gear-sources first"; exit 1; }
	$(GEAR_FLOW) synth
gear-layout: gear-synth
	$(GEAR_FLOW) final
	$(MAKE) $(GEAR)/final/load_slew.log

# the load slew step on the routed database, on the sign-off's extraction of the repaired layout
$(GEAR)/final/load_slew.log: $(GEAR)/final/inputs flow/abiu_pca/load_slew_eco.tcl flow/abiu_pca/load_slew.tcl
	$(call load_slew,$(GEAR),$(FUNC_SDC))

# the routed netlist against the patched RTL
GEAR_EQUIV_NETLIST ?= $(GEAR)/final/$(TOP).v
gear-equiv: RTL = $(GEAR_RTL)
gear-equiv:
	@test -f $(GEAR_EQUIV_NETLIST) || { echo "gear-equiv: run make gear-layout first"; exit 1; }
	$(call prove_equal,$(GEAR_EQUIV_NETLIST),$(GEAR)/equiv)

# the gear revision's sign-off: its layout and proof, its GDS and views, the project's own scripts on its netlist and
# chain list, and the sign-off command
gear-signoff:
	$(MAKE) gear-sources
	$(MAKE) gear-layout gear-equiv
	$(MAKE) gds views signoff-scripts BUILD=$(GEAR)
	signoff run signoff/$(TOP)_gear.toml --out build/signoff_gear
