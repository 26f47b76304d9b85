# ECO revision's sources
# The tops of both grades are built from the ECO revision, which adds the capture-done
# interrupt. Its changes are patches in eco/, applied to a copy under build/eco. The testbench
# in tb/ is locked, and rtl/ keeps the base top, which the tile's own bench instantiates.
eco_patches := $(sort $(wildcard eco/*.patch))
eco_sources := design.json scripts/eco_design.py $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv))
eco_design := $(eco_copy)/design.json

# patched copy and its design file
$(eco_copy)/source.stamp: FORCE
	$(call stamp,$(eco_sources) $(eco_patches),patch -p1)
$(eco_design): $(eco_copy)/source.stamp
	rm -rf $(eco_copy)/rtl $(eco_copy)/tb $(eco_copy)/model
	cp -r rtl tb model $(eco_copy)/
	for patch in $(eco_patches); do patch -s -d $(eco_copy) -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(eco_copy) $@

.PHONY: eco-source
eco-source: $(eco_design)
