timing_dir := build/timing$(grade_dir)

# The newest stage of a level whose files are all written. The final stage counts once its
# parasitics are newer than its netlist, and a stage older than the placement never counts.
timing_stage = $(shell d=build/$(1); for stage in 6_final 5_hold 5_grt 4_cts 3_place; do \
	if [ $$stage = 6_final ]; then need=$$d/6_final.spef; else need=$$d/$$stage.odb; fi; \
	[ -f $$d/$$stage.v ] && [ -f $$need ] || continue; \
	[ $$stage = 6_final ] && [ $$d/6_final.v -nt $$need ] && continue; \
	[ $$d/3_place.v -nt $$d/$$stage.v ] && continue; \
	echo $$stage; break; done)

flat-timing loop-report timing-faults: top_stage := $(call timing_stage,$(top_level))
flat-timing loop-report timing-faults: tile_stage := $(call timing_stage,$(tile_level))

timing_spef = $(if $(filter 6_final,$(2)),build/$(1)/6_final.spef,$(timing_dir)/$(1).$(2).spef)

# Until a level's final stage is written, its parasitics are estimated from its database,
# which only the layout tool reads.
define timing_prepare
	@test -n "$(top_stage)" -a -n "$(tile_stage)" || { echo "timing inputs: no placed top or tile under build/"; exit 1; }
	@mkdir -p $(timing_dir)/faults $(runs_out)
	@echo "timing inputs: top at $(top_stage), tiles at $(tile_stage)"
	$(if $(filter 6_final,$(top_stage)),,STAGE=$(top_stage) SPEF=$(call timing_spef,$(top_level),$(top_stage)) LEVEL=$(top_level) BUILD=build/$(top_level) \
		$(TIMING) $(timing_dir)/estimate_$(top_level).log scripts/parasitics.tcl > /dev/null)
	$(if $(filter 6_final,$(tile_stage)),,STAGE=$(tile_stage) SPEF=$(call timing_spef,$(tile_level),$(tile_stage)) LEVEL=$(tile_level) BUILD=build/$(tile_level) \
		$(TIMING) $(timing_dir)/estimate_$(tile_level).log scripts/parasitics.tcl > /dev/null)
endef

# The grade's levels name their own setup files, and GRADE sets the period of the constraints.
grade_inputs := $(if $(grade_suffix), GRADE=$(GRADE) TOP_LEVEL=$(top_level) TILE_LEVEL=$(tile_level))
timing_inputs = TOP_STAGE=$(top_stage) TILE_STAGE=$(tile_stage) \
	TOP_NETLIST=build/$(top_level)/$(top_stage).v TILE_NETLIST=build/$(tile_level)/$(tile_stage).v \
	TOP_SPEF=$(call timing_spef,$(top_level),$(top_stage)) TILE_SPEF=$(call timing_spef,$(tile_level),$(tile_stage))$(grade_inputs)

# one timer session: $(call timing_session,SCRIPT,CORNER,REPORT,LOG,MORE_VARIABLES)
timing_session = rm -f $(3); start=$$(date +%s); \
	$(timing_inputs) $(5) CORNER=$(2) REPORT=$(3) $(TIMING) $(4) $(1) > /dev/null; status=$$?; \
	echo "$(notdir $(1:.tcl=)) at $(2): exit $$status, $$(( $$(date +%s) - start )) s, $(3)"; \
	test $$status -eq 0

# each corner in a session of its own
.PHONY: flat-timing loop-report timing-faults
flat-timing:
	$(timing_prepare)
	@status=0; for corner in SS FF; do \
		lower=$$(echo $$corner | tr A-Z a-z); \
		( $(call timing_session,scripts/flat_timing.tcl,$$corner,$(runs_out)/flat_timing_$$lower.txt,$(timing_dir)/flat_$$lower.log) ) || status=1; \
		sed -n '/^Check/,/^hold/p' $(runs_out)/flat_timing_$$lower.txt; \
	done; exit $$status

loop-report:
	$(timing_prepare)
	@$(call timing_session,scripts/loop_report.tcl,SS,$(runs_out)/loop_report.txt,$(timing_dir)/loop.log); status=$$?; \
	sed -n '4,7p' $(runs_out)/loop_report.txt; exit $$status

# Each bad input must fail its check: the core period cut to 700 ps, and one accumulator of
# the tile whose register outputs drive nothing.
timing_fault = if ( $(1) ); then echo "$(2): not found"; exit 1; else echo "$(2): found"; fi

timing-faults:
	$(timing_prepare)
	@tclsh tests/cases/tight_period.tcl constraints/adccal.func.sdc 700 $(timing_dir)/faults/tight_period.sdc
	@$(call timing_fault,$(call timing_session,scripts/flat_timing.tcl,SS,$(timing_dir)/faults/flat_tight_period.txt,$(timing_dir)/faults/flat_tight_period.log,SDC=$(timing_dir)/faults/tight_period.sdc),flat timing with a 700 ps period)
	@$(call timing_fault,$(call timing_session,scripts/loop_report.tcl,SS,$(timing_dir)/faults/loop_tight_period.txt,$(timing_dir)/faults/loop_tight_period.log,SDC=$(timing_dir)/faults/tight_period.sdc),loop report with a 700 ps period)
	@tclsh tests/cases/cut_accumulator_loop.tcl build/$(tile_level)/$(tile_stage).v 'slice_array[3].u_slice.u_sum1' $(timing_dir)/faults/tile_cut_loop.v
	@$(call timing_fault,$(call timing_session,scripts/loop_report.tcl,SS,$(timing_dir)/faults/loop_cut.txt,$(timing_dir)/faults/loop_cut.log,TILE_NETLIST=$(timing_dir)/faults/tile_cut_loop.v),loop report with one accumulator cut)

# census by path class at the 1.2 GHz grade: the flat design, the top alone on the tile's
# views and the tile alone, each at SS for setup and FF for hold, one session at a time
# An empty census_grade leaves GRADE unset, so the constraints fall back to 888.8 ps.
census_grade ?= 1200
census_out ?= runs/grade_census
census_dir := build/grade_census$(grade_dir)
census_levels := flat adccal adccal_tile

grade-census: top_stage := $(call timing_stage,adccal)
grade-census: tile_stage := $(call timing_stage,adccal_tile)

.PHONY: grade-census
grade-census:
	@test "$(top_stage)" = 6_final -a "$(tile_stage)" = 6_final || \
		{ echo "grade census: routed top and tile needed, found top at '$(top_stage)', tile at '$(tile_stage)'"; exit 1; }
	@mkdir -p $(census_dir) $(census_out)
	@status=0; for level in $(census_levels); do for corner in SS FF; do \
		report=$(census_out)/$${level}_$$(echo $$corner | tr A-Z a-z).txt; \
		( $(call timing_session,scripts/grade_census.tcl,$$corner,$$report,$(census_dir)/$$(basename $$report .txt).log,LEVEL=$$level $(if $(census_grade),GRADE=$(census_grade))) ) || status=1; \
		grep -h '^Endpoints:\|^all ' $$report 2>/dev/null; \
	done; done; exit $$status

# clock trees of the routed levels
# The specification gives no figure for clock skew. These limits sit at more than twice the
# tree builder's bound (25 ps in the tile, 30 ps at the top, where clk spans the whole outline),
# so they catch a tree that routing has pulled apart and leave timing to flat timing and sign-off.
clock_skew_limit.adccal_tile ?= 60
clock_skew_limit.adccal ?= 100
clock_skew_limit.adccal_tile_1200 ?= $(clock_skew_limit.adccal_tile)
clock_skew_limit.adccal_1200 ?= $(clock_skew_limit.adccal)
clock_build ?= build
clock_levels := $(tile_level) $(top_level)
clock_corners := SS FF
clock_part = $(timing_dir)/clock_tree_$(1)_$(2).txt

# one level at one corner: $(call clock_session,LEVEL,CORNER,REPORT,LOG,MORE_VARIABLES)
clock_level_build = $(clock_build)/$(1)
clock_session = $(call timing_session,scripts/clock_tree.tcl,$(2),$(3),$(4),LEVEL=$(1) BUILD=build/$(1) \
	DATABASE=$(call clock_level_build,$(1))/6_final.odb SPEF=$(call clock_level_build,$(1))/6_final.spef SKEW_LIMIT=$(clock_skew_limit.$(1)) $(5))

.PHONY: clock-report clock-report-faults
clock-report:
	@mkdir -p $(timing_dir) $(runs_out)
	@status=0; \
	$(foreach level,$(clock_levels),$(foreach corner,$(clock_corners), \
		( $(call clock_session,$(level),$(corner),$(call clock_part,$(level),$(corner)),$(timing_dir)/clock_tree_$(level)_$(corner).log) ) || status=1;)) \
	{ echo "Clock trees of the routed levels at SS and FF, written by scripts/clock_tree.tcl (make clock-report), each level and corner in a session of its own."; \
	  echo "Inputs: the routed database and extracted parasitics of each level, 6_final.odb and 6_final.spef in $(foreach level,$(clock_levels),$(call clock_level_build,$(level)))."; \
	  $(foreach level,$(clock_levels),$(foreach corner,$(clock_corners), \
		echo; cat $(call clock_part,$(level),$(corner)) 2>/dev/null || echo "No report of $(level) at $(corner).";)) \
	} > $(runs_out)/clock_tree.txt; \
	grep -h '^Clock tree of\|^clk  \|^axi_clk  \|^axi_clk less' $(runs_out)/clock_tree.txt | sed 's/ Database:.*//'; \
	exit $$status

# Each bad input must fail the report: a skew limit of 5 ps on the tile, and the tile's
# parasitics missing.
clock_fault = if ( $(1) ); then echo "$(2): not found"; exit 1; else sed -n '/^Faults/{n;n;p;q}' $(3); echo "$(2): found"; fi

clock-report-faults:
	@mkdir -p $(timing_dir)/faults
	@$(call clock_fault,$(call clock_session,adccal_tile,SS,$(timing_dir)/faults/clock_tight_skew.txt,$(timing_dir)/faults/clock_tight_skew.log,SKEW_LIMIT=5),clock report with a 5 ps skew limit,$(timing_dir)/faults/clock_tight_skew.txt)
	@rm -f $(timing_dir)/faults/tile_missing.spef
	@$(call clock_fault,$(call clock_session,adccal_tile,SS,$(timing_dir)/faults/clock_no_parasitics.txt,$(timing_dir)/faults/clock_no_parasitics.log,SPEF=$(timing_dir)/faults/tile_missing.spef),clock report without the tile's parasitics,$(timing_dir)/faults/clock_no_parasitics.txt)

# minimum port budgets of the tile from the routed levels, each mode and corner in a session
# of its own
# The session's own inputs come after those of timing_inputs, so they win over them.
budget_build ?= build
budget_margin ?= 10
budget_report ?= runs/tile_budgets.txt
budget_modes := func shift
budget_corners := FF SS
budget_inputs = TOP_STAGE=6_final TILE_STAGE=6_final MARGIN=$(budget_margin) \
	TOP_NETLIST=$(budget_build)/adccal/6_final.v TILE_NETLIST=$(budget_build)/adccal_tile/6_final.v \
	TOP_SPEF=$(budget_build)/adccal/6_final.spef TILE_SPEF=$(budget_build)/adccal_tile/6_final.spef
budget_part = $(timing_dir)/tile_budgets_$(1)_$(2).txt

.PHONY: tile-budgets
tile-budgets:
	@mkdir -p $(timing_dir) $(dir $(budget_report))
	@status=0; \
	$(foreach mode,$(budget_modes),$(foreach corner,$(budget_corners), \
		( $(call timing_session,scripts/tile_budgets.tcl,$(corner),$(call budget_part,$(mode),$(corner)),$(timing_dir)/tile_budgets_$(mode)_$(corner).log, \
			$(budget_inputs) MODE=$(mode) SDC=constraints/adccal.$(mode).sdc) ) || status=1;)) \
	{ $(foreach mode,$(budget_modes),$(foreach corner,$(budget_corners), \
		cat $(call budget_part,$(mode),$(corner)) 2>/dev/null || echo "No report of mode $(mode) at $(corner)."; echo;)) \
	} > $(budget_report); \
	awk '/^Tile port budgets/ { sub(/, written.*/, ""); print; table = 0; next } /^Proposed/ { table = 1 } table && NF' $(budget_report); \
	exit $$status

# hold slack of the hold stage against sign-off timing of release 1.0
# hold_release is a build folder of release 1.0 with its sign-off runs under signoff/, made
# from commit b296521 by make signoff.
# Each side reads its own database, so every level and corner takes two sessions, one after
# the other. The hold stage's session writes its slacks beside the report, and sign-off's
# reads them. The constraints and settings come out of git at the commit that the release was
# built from, because the working tree may have moved on since.
hold_release ?= build/release_1.0
hold_commit ?= 5c7f542
hold_levels ?= adccal_tile adccal
hold_corners ?= FF SS
hold_dir ?= build/hold_correlation
hold_spef = $(hold_release)/signoff/$(1)/parasitics/$(2).spef

# one side of a level at a corner: $(call hold_session,LEVEL,CORNER,STEP)
hold_session = LEVEL=$(1) CORNER=$(2) STEP=$(3) RELEASE=$(hold_release) SOURCE=$(hold_dir)/source \
	SPEF=$(call hold_spef,$(1),$(2)) REPORT=$(hold_dir)/$(1)_$(2).txt \
	$(TIMING) $(hold_dir)/$(1)_$(2)_$(3).log scripts/hold_correlation.tcl > /dev/null

.PHONY: hold-correlation
hold-correlation:
	@rm -rf $(hold_dir)/source && mkdir -p $(hold_dir)/source
	@git archive $(hold_commit) constraints flow | tar -x -C $(hold_dir)/source
	@status=0; \
	$(foreach level,$(hold_levels),$(foreach corner,$(hold_corners), \
		start=$$(date +%s); rm -f $(hold_dir)/$(level)_$(corner).txt; \
		$(call hold_session,$(level),$(corner),flow); flow=$$?; \
		$(call hold_session,$(level),$(corner),signoff); signoff=$$?; \
		echo "hold correlation of $(level) at $(corner): flow exit $$flow, sign-off exit $$signoff, $$(( $$(date +%s) - start )) s, $(hold_dir)/$(level)_$(corner).txt"; \
		sed -n '/^Group  .*Matched/,/^$$/p; /^Faults/,$$p' $(hold_dir)/$(level)_$(corner).txt 2>/dev/null; \
		test $$flow -eq 0 -a $$signoff -eq 0 || status=1;)) \
	exit $$status
