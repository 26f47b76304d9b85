# 1.2 GHz grade
# Its levels, adccal_tile_1200 and adccal_1200, are built by the level rules of the Makefile
# with setup files of their own under flow/. Their design files are written here: the tile's
# from the base tile's, the top's from the ECO revision's patched copy, each with the grade's
# clocks.
grade_period_ns := 0.8333

$(grade_build)/adccal_tile.json: designs/adccal_tile.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ $(grade_period_ns) flow/adccal_tile_1200/setup.tcl \
		constraints/grade_1200.sdc constraints/adccal_tile.func.sdc

$(grade_build)/design.json: $(eco_design) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ $(grade_period_ns) flow/adccal_1200/setup.tcl \
		constraints/grade_1200.sdc constraints/adccal.func.sdc constraints/adccal.shift.sdc

.PHONY: grade-source
grade-source: $(grade_build)/adccal_tile.json $(grade_build)/design.json

# views of the grade's tile for the grade's top, each corner's timing in a session of its own
build/adccal_tile_1200/abstract.stamp: build/adccal_tile_1200/6_final.odb FORCE
	$(call stamp,$< build/adccal_tile_1200/6_final.spef $(adccal_tile_1200_setup) flow/lib/abstract.tcl,$(LAYOUT) $(TOOL_VERSIONS))
build/adccal_tile_1200/adccal_tile.lef build/adccal_tile_1200/adccal_tile_ss.lib &: build/adccal_tile_1200/abstract.stamp
	CORNER=SS LEVEL=adccal_tile_1200 BUILD=build/adccal_tile_1200 $(LAYOUT) build/adccal_tile_1200/abstract_ss.log flow/lib/abstract.tcl > /dev/null
build/adccal_tile_1200/adccal_tile_tt.lib: build/adccal_tile_1200/adccal_tile_ss.lib
	CORNER=TT LEVEL=adccal_tile_1200 BUILD=build/adccal_tile_1200 $(LAYOUT) build/adccal_tile_1200/abstract_tt.log flow/lib/abstract.tcl > /dev/null
build/adccal_tile_1200/adccal_tile_ff.lib: build/adccal_tile_1200/adccal_tile_tt.lib
	CORNER=FF LEVEL=adccal_tile_1200 BUILD=build/adccal_tile_1200 $(LAYOUT) build/adccal_tile_1200/abstract_ff.log flow/lib/abstract.tcl > /dev/null

.PHONY: adccal_tile_1200-abstract tile_1200 top_1200
adccal_tile_1200-abstract: $(views.adccal_1200)
tile_1200: adccal_tile_1200-gds adccal_tile_1200-picture adccal_tile_1200-routed-picture adccal_tile_1200-check adccal_tile_1200-abstract
top_1200: adccal_1200-gds adccal_1200-picture adccal_1200-routed-picture adccal_1200-check

# The 1.125 GHz grade stays as released: the GDS and final DEF of its tile, base top and ECO
# top must equal those of release 1.3 (run 032), whose SHA-256 runs/layouts_1.3.sha256 holds.
# A copy of the tile's DEF with one line added must fail the comparison.
layouts_fault_dir := build/grade_1200/faults
.PHONY: layouts-1.3 layouts-1.3-fault
layouts-1.3:
	@sha256sum --check --strict runs/layouts_1.3.sha256 && echo "layouts of release 1.3: equal"
layouts-1.3-fault: build/adccal_tile/6_final.def
	@mkdir -p $(layouts_fault_dir)
	@{ cat $<; echo "# one line more"; } > $(layouts_fault_dir)/6_final.def
	@sed 's|build/adccal_tile/6_final.def|$(layouts_fault_dir)/6_final.def|' runs/layouts_1.3.sha256 > $(layouts_fault_dir)/layouts.sha256
	@if sha256sum --check --strict --quiet $(layouts_fault_dir)/layouts.sha256; then echo "layouts fault: not found"; exit 1; \
	else echo "layouts fault: found"; fi
