# the gear change as an ECO on the routed base database, as released up to commit 0c3b271: the new field, counter and
# selects wired by hand into the base netlist of that commit; its patch finds the base's gates by their structure and
# names, which a new synthesis of the base does not keep, so these rules are not included by the Makefile and run only
# at that commit (make -f Makefile -f eco/gear/gear_eco.mk gear-eco)
GEAR_NETLIST := $(GEAR)/synth/$(TOP).v

# GEAR_BASE may name a copy of the base's final folder, so that the ECO can be worked on while the base is rebuilt
GEAR_BASE ?= $(FLOW_BUILD)/final

.PHONY: gear-eco
gear-eco: $(GEAR)/final/$(TOP).odb
$(GEAR)/final/$(TOP).odb: eco/gear/gear_patch.tcl flow/abiu_pca/gear_eco.tcl $(SETUP) $(FLOW_LIB)
	@test -f $(GEAR_BASE)/$(TOP).odb || { echo "gear-eco: no base database $(GEAR_BASE)/$(TOP).odb"; exit 1; }
	@mkdir -p $(GEAR)/final
	GEAR_BASE=$(GEAR_BASE) GEAR_BUILD=$(GEAR) $(call layout,flow/abiu_pca/gear_eco.tcl,$(GEAR)/final/layout.log)
	grep '^gear eco:' $(GEAR)/final/layout.log
