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

# the metal revision laid out from its patched sources by the base's flow and settings, in its own build folder
METAL := build/metal
METAL_RTL = $(shell tclsh flow/lib/design_files.tcl designs/$(TOP)_metal.json)
METAL_FLOW = $(MAKE) FLOW_BUILD=$(METAL) RTL='$(METAL_RTL)'

.PHONY: metal-synth metal-layout metal-equiv
metal-synth:
	@test -f $(METAL_SOURCES)/rtl/$(TOP).sv || { echo "metal-synth: run make metal-sources first"; exit 1; }
	$(METAL_FLOW) synth
metal-layout: metal-synth
	$(METAL_FLOW) final

# the routed netlist against the patched RTL
metal-equiv: RTL = $(METAL_RTL)
metal-equiv:
	@test -f $(METAL)/final/$(TOP).v || { echo "metal-equiv: run make metal-layout first"; exit 1; }
	$(call prove_equal,$(METAL)/final/$(TOP).v,$(METAL)/equiv)
