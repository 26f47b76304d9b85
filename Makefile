include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

LEVELS := adccal_tile adccal
design_json.adccal_tile := designs/adccal_tile.json
early_out.adccal_tile := build/signoff_early_tile
early_out.adccal := build/signoff_early_top
views.adccal := build/adccal_tile/adccal_tile.lef build/adccal_tile/adccal_tile_ss.lib build/adccal_tile/adccal_tile_tt.lib build/adccal_tile/adccal_tile_ff.lib

# the tops of both grades, built from the ECO revision's sources in a patched copy (eco.mk)
eco_copy := build/eco
design_json.adccal := $(eco_copy)/design.json

# The 1.2 GHz grade: a level of its own for the tile and the top, with the same design names,
# constraints and flow files. Its setup files take the 1.125 GHz levels' and set the grade.
GRADE_LEVELS := adccal_tile_1200 adccal_1200
grade_build := build/grade_1200
design.adccal_tile_1200 := adccal_tile
design.adccal_1200 := adccal
grade_sdc.adccal_tile_1200 := constraints/grade_1200.sdc
grade_sdc.adccal_1200 := constraints/grade_1200.sdc
design_json.adccal_tile_1200 := $(grade_build)/adccal_tile.json
design_json.adccal_1200 := $(grade_build)/design.json
early_out.adccal_tile_1200 := build/signoff_early_tile_1200
early_out.adccal_1200 := build/signoff_early_top_1200
views.adccal_1200 := build/adccal_tile_1200/adccal_tile.lef build/adccal_tile_1200/adccal_tile_ss.lib build/adccal_tile_1200/adccal_tile_tt.lib build/adccal_tile_1200/adccal_tile_ff.lib

# GRADE picks the speed grade whose levels the project's scripts judge, with their reports
# under runs/grade_1200 at 1200. Both grades' tops have the same sources and bench.
GRADE ?= 1125
ifeq ($(filter 1125 1200,$(GRADE)),)
$(error GRADE is 1125 or 1200, not '$(GRADE)')
endif
grade_suffix := $(if $(filter 1200,$(GRADE)),_1200)
tile_level := adccal_tile$(grade_suffix)
top_level := adccal$(grade_suffix)

grade_dir := $(if $(grade_suffix),/grade_1200)
runs_out := runs$(grade_dir)
design_file := $(design_json.$(top_level))
source_prefix := $(eco_copy)/

# GDS streaming and sign-off
STREAM := klayout -zz
SIGNOFF_OPTIONS ?=

# the slow and fast corners, loaded together for hold repair and the final timing
REPAIR_CORNERS := SS FF

# a kit or setup value of a level: $(call kit_query,LEVEL,TCL)
kit_query = $(shell printf '%s\n' 'source flow/lib/kit.tcl' 'source flow/$(1)/setup.tcl' 'puts $(2)' | tclsh)

# LEF and GDS files that the stream reads
stream_lefs = $(call kit_query,$(1),[concat $$kit_tech_lef [kit_cell_lefs $$vts] [lmap name $$macros {kit_macro_lef $$name}] [lmap name $$hard_blocks {file normalize [block_dir $$name]/$$name.lef}]])
stream_gds = $(call kit_query,$(1),[kit_cell_gds $$vts])

# the tile's GDS goes into the top's
gds_blocks.adccal := build/adccal_tile/6_final.gds
gds_blocks.adccal_1200 := build/adccal_tile_1200/6_final.gds

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# A stage runs again only when the hash of its inputs, or its command, changes. The stamp
# file is written only then, so its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new.$$$$$$$$ && \
	if cmp -s $@.new.$$$$$$$$ $@; then rm -f $@.new.$$$$$$$$; else mv -f $@.new.$$$$$$$$ $@ && echo "changed: $@"; fi
endef

common_scripts := flow/lib/kit.tcl flow/lib/query.tcl flow/lib/open.tcl

define level_rules
design.$(1) ?= $(1)
$(1)_rtl = $$(call rtl_files,$$(design_json.$(1)))

# A grade's level reads its own setup file and, through it, the design's. The floorplan,
# clock and repair scripts are the design's, which both grades share.
$(1)_flow := flow/$$(design.$(1))
$(1)_setup := $$(sort flow/$(1)/setup.tcl $$($(1)_flow)/setup.tcl) $(common_scripts) $$(grade_sdc.$(1)) \
	constraints/$$(design.$(1)).func.sdc $$(wildcard constraints/$$(design.$(1)).margins.sdc)

# synthesis, with hardened blocks as boxes timed by their views
# The stamp holds the list of RTL files, not the design file, whose bench entries do not
# change the netlist. A design file under build/ is written first.
build/$(1)/1_synth.stamp: $$(views.$(1)) $$(filter build/%,$$(design_json.$(1))) FORCE
	$$(call stamp,$$($(1)_rtl) $$(views.$(1)) tools/synth.tcl $$($(1)_setup),$$(SYNTHESIS) $$(THREADS) $$(TOOL_VERSIONS) $$($(1)_rtl))
build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	$$(SYNTHESIS) $(1) $$@ build/$(1)/synth $$(THREADS) $$($(1)_rtl) > build/$(1)/1_synth.log 2>&1 \
		|| { tail -20 build/$(1)/1_synth.log; exit 1; }
	@grep -h "FLOW-040" build/$(1)/1_synth.log || true

# floorplan, grid, pins and scan swap
build/$(1)/2_floorplan.stamp: build/$(1)/1_synth.v $$(views.$(1)) FORCE
	$$(call stamp,$$< $$(views.$(1)) $$($(1)_setup) flow/lib/floorplan.tcl $$($(1)_flow)/floorplan.tcl flow/lib/pins.tcl flow/lib/scan_swap.tcl flow/lib/spares.tcl,$$(LAYOUT) $$(TOOL_VERSIONS))
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/2_floorplan.log flow/lib/floorplan.tcl > /dev/null

# placement and scan stitching
build/$(1)/3_place.stamp: build/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$< $$($(1)_setup) flow/lib/place.tcl flow/lib/scan_stitch.tcl,$$(LAYOUT) $$(TOOL_VERSIONS))
build/$(1)/3_place.odb: build/$(1)/3_place.stamp
	LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/3_place.log flow/lib/place.tcl > /dev/null

# clock tree
build/$(1)/4_cts.stamp: build/$(1)/3_place.odb FORCE
	$$(call stamp,$$< $$($(1)_setup) flow/lib/cts.tcl flow/lib/scan_restitch.tcl $$($(1)_flow)/clock.tcl $$(LAYOUT_HOOKS)/clock_tree.tcl,$$(LAYOUT) $$(TOOL_VERSIONS))
build/$(1)/4_cts.odb: build/$(1)/4_cts.stamp
	LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/4_cts.log flow/lib/cts.tcl > /dev/null

# global route and repair
build/$(1)/5_grt.stamp: build/$(1)/4_cts.odb FORCE
	$$(call stamp,$$< $$($(1)_setup) flow/lib/route.tcl flow/lib/leakage.tcl $$($(1)_flow)/eco.tcl,$$(LAYOUT) $$(TOOL_VERSIONS))
build/$(1)/5_grt.odb: build/$(1)/5_grt.stamp
	LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/5_grt.log flow/lib/route.tcl > /dev/null

# pictures, drawn by OpenROAD from the DEF
build/$(1)/picture.stamp: build/$(1)/5_grt.odb FORCE
	$$(call stamp,build/$(1)/5_grt.def $$($(1)_setup) flow/lib/picture.tcl,openroad)
build/$(1)/layout.png: build/$(1)/picture.stamp
	LEVEL=$(1) BUILD=build/$(1) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $$(THREADS) \
		-log build/$(1)/picture.log flow/lib/picture.tcl > /dev/null

# hold repair, with the slow and fast corners loaded
build/$(1)/5_hold.stamp: build/$(1)/5_grt.odb FORCE
	$$(call stamp,$$< $$($(1)_setup) flow/lib/hold.tcl $$(LAYOUT_HOOKS)/hold_repair.tcl,$$(LAYOUT) $$(TOOL_VERSIONS) $$(REPAIR_CORNERS))
build/$(1)/5_hold.odb: build/$(1)/5_hold.stamp
	CORNERS="$$(REPAIR_CORNERS)" LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/5_hold.log flow/lib/hold.tcl > /dev/null

# detailed route
build/$(1)/6_route.stamp: build/$(1)/5_hold.odb FORCE
	$$(call stamp,$$< $$($(1)_setup) flow/lib/detail_route.tcl,$$(LAYOUT) $$(TOOL_VERSIONS))
build/$(1)/6_route.odb: build/$(1)/6_route.stamp
	LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/6_route.log flow/lib/detail_route.tcl > /dev/null

# fill, final database, netlist and parasitics
build/$(1)/6_final.stamp: build/$(1)/6_route.odb FORCE
	$$(call stamp,$$< $$($(1)_setup) flow/lib/final.tcl,$$(LAYOUT) $$(TOOL_VERSIONS) $$(REPAIR_CORNERS))
build/$(1)/6_final.odb: build/$(1)/6_final.stamp
	CORNERS="$$(REPAIR_CORNERS)" LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/6_final.log flow/lib/final.tcl > /dev/null

# GDS, streamed by KLayout with the kit's layer map and the cells kept as instances
build/$(1)/gds.stamp: build/$(1)/6_final.odb $$(gds_blocks.$(1)) FORCE
	$$(call stamp,build/$(1)/6_final.def flow/lib/stream.py $$(gds_blocks.$(1)) $$($(1)_setup),$$(STREAM))
build/$(1)/6_final.gds: build/$(1)/gds.stamp
	$$(STREAM) -r flow/lib/stream.py -rd tech=$$(call kit_query,$(1),$$$$kit_layer_map) \
		-rd lefs="$$(call stream_lefs,$(1))" -rd gds="$$(call stream_gds,$(1))" -rd blocks="$$(gds_blocks.$(1))" \
		-rd def_file=build/$(1)/6_final.def -rd top=$$(design.$(1)) -rd out=$$@ -rd empty='fakeram.*' \
		> build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }

# small picture of the routed layout
build/$(1)/routed_small.png: build/$(1)/6_final.odb
	mkdir -p build/$(1)/routed
	LEVEL=$(1) BUILD=build/$(1)/routed DEF=build/$(1)/6_final.def LAYOUT_ONLY=1 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $$(THREADS) -log build/$(1)/routed/picture.log flow/lib/picture.tcl > /dev/null
	cp build/$(1)/routed/layout_small.png $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-picture $(1)-check $(1)-early
.PHONY: $(1)-hold $(1)-route $(1)-final $(1)-gds $(1)-routed-picture $(1)-signoff
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_grt.odb
$(1)-picture: build/$(1)/layout.png
$(1)-hold: build/$(1)/5_hold.odb
$(1)-route: build/$(1)/6_route.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds
$(1)-routed-picture: build/$(1)/routed_small.png

# the whole sign-off of the level
$(1)-signoff: build/$(1)/6_final.gds
	signoff run signoff/$(1).toml $$(SIGNOFF_OPTIONS) --out build/signoff/$(1)

# the project's own floorplan and scan check, on the placed design
$(1)-check: build/$(1)/3_place.odb scripts/check_layout.tcl
	LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/check_layout.log scripts/check_layout.tcl

# the same check on the routed layout
.PHONY: $(1)-check-routed
$(1)-check-routed: build/$(1)/6_final.odb scripts/check_layout.tcl
	DEF=build/$(1)/6_final.def LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/check_routed.log scripts/check_layout.tcl

# A copy of the routed layout with one signal wire on M7 must fail it.
.PHONY: $(1)-check-routed-fault
$(1)-check-routed-fault: build/$(1)/6_final.odb
	mkdir -p build/$(1)/faults
	tclsh tests/cases/lift_wire.tcl build/$(1)/6_final.def M7 build/$(1)/faults/lifted_wire.def
	@if DEF=build/$(1)/faults/lifted_wire.def LEVEL=$(1) BUILD=build/$(1) $$(LAYOUT) build/$(1)/faults/check_lifted.log scripts/check_layout.tcl > /dev/null; \
		then echo "routed check with a wire on M7: not found"; exit 1; \
		else grep -h '^FAIL' build/$(1)/faults/check_lifted.log; echo "routed check with a wire on M7: found"; fi

# constraints and taps before routing
$(1)-early: build/$(1)/3_place.odb
	signoff run signoff/$(1).toml --early build/$(1)/3_place.def --out $$(early_out.$(1))
endef

$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(call level_rules,$(level))))

# The gate that CI runs on every landing: the tile through placement, stopped by an
# unconstrained endpoint, a name in the constraints that matches nothing, an illegal macro
# or a supply pin off the grid.
.PHONY: ci-place
ci-place: build/adccal_tile/3_place.odb flow/lib/check_place.tcl
	LEVEL=adccal_tile BUILD=build/adccal_tile $(LAYOUT) build/adccal_tile/check_place.log flow/lib/check_place.tcl

# SLVT share of each routed level, counted as the placed layout check counts it
vt_dir := build/vt_share$(grade_dir)
vt_stage ?= 6_final

# one level: $(call vt_share,LEVEL,LAYOUT_FILE,LOG)
vt_share = LEVEL=$(1) BUILD=build/$(1) LAYOUT_FILE=$(2) $(LAYOUT) $(3) scripts/vt_share.tcl > /dev/null; status=$$?; \
	grep -h '^PASS vt\|^FAIL vt' $(3) 2>/dev/null || echo "FAIL vt: $(1), no verdict in $(3)"; \
	test $$status -eq 0

.PHONY: vt-final vt-final-fault
vt-final vt-final-fault: THREADS := 4
vt-final:
	@mkdir -p $(vt_dir)
	@status=0; $(foreach level,$(tile_level) $(top_level),( $(call vt_share,$(level),build/$(level)/$(vt_stage).odb,$(vt_dir)/$(level).log) ) || status=1;) \
	exit $$status

# A tile layout with 4 SLVT cells among 10 must fail.
vt-final-fault:
	@mkdir -p $(vt_dir)/faults
	@if ( $(call vt_share,adccal_tile,tests/cases/adccal_tile_slvt_heavy.def,$(vt_dir)/faults/adccal_tile.log) ); \
		then echo "vt fault: not found"; exit 1; else echo "vt fault: found"; fi

.PHONY: tile top clean-tile
tile: adccal_tile-gds adccal_tile-picture adccal_tile-routed-picture adccal_tile-check adccal_tile-abstract
top: adccal-gds adccal-picture adccal-routed-picture adccal-check

clean-tile:
	rm -rf build/adccal_tile

# views of the tile for the top, each corner's timing in a session of its own
build/adccal_tile/abstract.stamp: build/adccal_tile/6_final.odb FORCE
	$(call stamp,$< build/adccal_tile/6_final.spef $(adccal_tile_setup) flow/lib/abstract.tcl,$(LAYOUT) $(TOOL_VERSIONS))
build/adccal_tile/adccal_tile.lef build/adccal_tile/adccal_tile_ss.lib &: build/adccal_tile/abstract.stamp
	CORNER=SS LEVEL=adccal_tile BUILD=build/adccal_tile $(LAYOUT) build/adccal_tile/abstract_ss.log flow/lib/abstract.tcl > /dev/null
build/adccal_tile/adccal_tile_tt.lib: build/adccal_tile/adccal_tile_ss.lib
	CORNER=TT LEVEL=adccal_tile BUILD=build/adccal_tile $(LAYOUT) build/adccal_tile/abstract_tt.log flow/lib/abstract.tcl > /dev/null
build/adccal_tile/adccal_tile_ff.lib: build/adccal_tile/adccal_tile_tt.lib
	CORNER=FF LEVEL=adccal_tile BUILD=build/adccal_tile $(LAYOUT) build/adccal_tile/abstract_ff.log flow/lib/abstract.tcl > /dev/null
.PHONY: adccal_tile-abstract
adccal_tile-abstract: $(views.adccal)

# every level of both grades to GDS, its whole sign-off and the project's own scripts, one
# summary at the end
.PHONY: signoff
signoff:
	scripts/signoff_all.sh build/signoff_all $(SIGNOFF_STEPS)

# the ECO revision's sources, from which both tops are built
-include eco.mk

# the 1.2 GHz grade
-include grade.mk

# continuous integration and equivalence
-include ci.mk

# the project's own scan and reset simulations
-include scripts.mk

# flat timing across the levels and the accumulator loop report
-include timing.mk

# the hand-off views against the routed levels
-include viewcheck.mk

# views for the integration of the block
-include handoff.mk

# power windows, census by unit and group, the targets against release 1.4, and the drop split
-include census.mk
-include drop.mk

# the tile's own test of its sums, and the proofs of its clock gating
-include tilesums.mk
-include power.mk

# proof jobs for the two surviving mutants of the top, both undecided (run 028)
-include tools/mutant_proofs.mk
