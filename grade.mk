# 1.2 GHz grade
# Its levels, adccal_tile_1200 and adccal_1200, are built by the level rules of the Makefile
# from the 1.125 GHz levels' flow files. Their design files are written here: the tile's from
# the base tile's, the top's from the ECO revision's patched copy, each with the grade's clocks.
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

# Both tops against release 1.4's routed 1.125 GHz top: die area, rows and pins, as the digest
# that scripts/layout_digest.py cut from it once (runs/layout_digest_1.4.txt). A placed top has
# the same digest as its routed layout, so layout_digest_stage=3_place checks it early.
layout_digest := runs/layout_digest_1.4.txt
layout_digest_dir := build/layout_digest
layout_digest_stage ?= 6_final
layout_digest_defs ?= build/adccal/$(layout_digest_stage).def build/adccal_1200/$(layout_digest_stage).def

.PHONY: layout-digest layout-digest-fault
layout-digest:
	@mkdir -p $(layout_digest_dir)
	@test -n "$(strip $(layout_digest_defs))" || { echo "FAIL layout digest: no layout given"; exit 1; }
	@status=0; for def in $(layout_digest_defs); do \
		out=$(layout_digest_dir)/$$(basename $$(dirname $$def)).$$(basename $$def .def).txt; \
		python3 scripts/layout_digest.py $$def --out $$out --compare $(layout_digest) || status=1; \
	done; exit $$status

# A copy of the first top with obs_valid moved 2 um along its edge must fail.
layout-digest-fault: tests/cases/move_def_pin.py
	@mkdir -p $(layout_digest_dir)/faults
	python3 tests/cases/move_def_pin.py $(firstword $(layout_digest_defs)) obs_valid 0 2 $(layout_digest_dir)/faults/moved_pin.def
	@if python3 scripts/layout_digest.py $(layout_digest_dir)/faults/moved_pin.def --compare $(layout_digest) \
		> $(layout_digest_dir)/faults/moved_pin.log; then echo "layout digest with a moved pin: not found"; exit 1; \
	elif ! grep -q '^  new: pin obs_valid ' $(layout_digest_dir)/faults/moved_pin.log; then \
		tail -n 1 $(layout_digest_dir)/faults/moved_pin.log; echo "layout digest with a moved pin: not found, no change of obs_valid"; exit 1; \
	else grep -h 'obs_valid\|^FAIL' $(layout_digest_dir)/faults/moved_pin.log; echo "layout digest with a moved pin: found"; fi
