# the gear revision laid out from its patched sources by the base's flow, as its layout was made at commit 509cd3a;
# the gear revision is now the change order's ECO on the base's routed database (eco/gear/gear.mk), so these rules are
# not included by the Makefile and run only at that commit
GEAR := build/gear
GEAR_RTL = $(shell tclsh flow/lib/design_files.tcl designs/$(TOP)_gear.json)
GEAR_FLOW = $(MAKE) FLOW_BUILD=$(GEAR) RTL='$(GEAR_RTL)'

.PHONY: gear-synth gear-layout
gear-synth:
	@test -f $(GEAR_SOURCES)/rtl/$(TOP).sv || { echo "gear-synth: run make gear-sources first"; exit 1; }
	$(GEAR_FLOW) synth
gear-layout: gear-synth
	$(GEAR_FLOW) final
	$(MAKE) $(GEAR)/final/load_slew.log

# the load slew step on the routed database, on the sign-off's extraction of the repaired layout
$(GEAR)/final/load_slew.log: $(GEAR)/final/inputs flow/abiu_pca/load_slew_eco.tcl flow/abiu_pca/load_slew.tcl
	$(call load_slew,$(GEAR),$(FUNC_SDC))

