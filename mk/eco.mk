# METAL CHANGE OF RELEASE 1.3
# Release 1.2 stays the frozen design. The change's RTL, model and bench are release 1.2's files with the
# patches of eco/ applied, in a copy under the change's own build folder.
ECO_SOURCE := $(BUILD)/eco_source
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED := rtl model tb

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied
$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
