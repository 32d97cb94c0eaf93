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
