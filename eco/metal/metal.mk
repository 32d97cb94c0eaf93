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

.PHONY: metal-synth
metal-synth: $(METAL_NETLIST)
$(METAL_NETLIST): RTL = $(METAL_RTL)
$(METAL_NETLIST): $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl $(SDC_FILES)
	@test -f $(METAL_SOURCES)/rtl/$(TOP).sv || { echo "metal-synth: run make metal-sources first"; exit 1; }
	@mkdir -p $(dir $@)
	$(call synthesize,$@,$(METAL)/synth/stages)
