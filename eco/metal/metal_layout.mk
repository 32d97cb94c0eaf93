# the metal revision laid out from its patched sources by the base's flow, as its layout was made at commit 509cd3a;
# the metal revision is now a change in metal only on the base's routed database (eco/metal/metal.mk), so these rules
# are not included by the Makefile and run only at that commit
METAL := build/metal
METAL_RTL = $(shell tclsh flow/lib/design_files.tcl designs/$(TOP)_metal.json)
METAL_FLOW = $(MAKE) FLOW_BUILD=$(METAL) RTL='$(METAL_RTL)'

.PHONY: metal-synth metal-layout
metal-synth:
	@test -f $(METAL_SOURCES)/rtl/$(TOP).sv || { echo "metal-synth: run make metal-sources first"; exit 1; }
	$(METAL_FLOW) synth
metal-layout: metal-synth
	$(METAL_FLOW) final

