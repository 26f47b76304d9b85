# speed grade
# HANDOFF_GRADE picks the grade whose top and tile are handed off, each grade's views to a
# folder of their own. Both grades' tops are the ECO revision, built from its sources.
HANDOFF_GRADE ?= 1125
ifeq ($(filter 1125 1200,$(HANDOFF_GRADE)),)
$(error HANDOFF_GRADE is 1125 or 1200, not '$(HANDOFF_GRADE)')
endif
handoff_suffix := $(if $(filter 1200,$(HANDOFF_GRADE)),_1200)
handoff_dir := build/handoff$(handoff_suffix)
handoff_work := build/handoff_work$(handoff_suffix)

# the grade's routed top and tile and their sign-off configurations
handoff_top := build/adccal$(handoff_suffix)
handoff_config := adccal$(handoff_suffix)
handoff_revision := ECO revision with the capture-done interrupt, built from its sources ($(handoff_top), sign-off \
	configuration $(handoff_config), tile build/adccal_tile$(handoff_suffix), sign-off configuration adccal_tile$(handoff_suffix))
handoff_runs_dir := $(if $(handoff_suffix),/grade_1200)
handoff_scan_dir := build/scan_shift$(handoff_runs_dir)

# scan chain definitions of both levels, shifted again first with HANDOFF_SCAN_SHIFT=1
HANDOFF_SCANDEFS ?= $(handoff_scan_dir)/adccal/adccal.scandef $(handoff_scan_dir)/adccal_tile/adccal_tile.scandef
HANDOFF_SCAN_SHIFT ?= 0
HANDOFF_LOOP_REPORT ?= runs$(handoff_runs_dir)/loop_report.txt
HANDOFF_ALLOW_UNSIGNED ?= 0

# a step with its time: $(call handoff_step,NAME,COMMANDS)
handoff_step = start=$$(date +%s); ( $(2) ); status=$$?; \
	echo "handoff: $(1), exit $$status, $$(( $$(date +%s) - start )) s"; test $$status -eq 0

# A copy that keeps the date of an unchanged file: $(call handoff_copy,SOURCE,TARGET)
# Replacing a view takes the manifest away, which only a finished hand-off writes again. A
# view that a rule makes is copied each time the rule runs, so that it is newer than its stamp
# (handoff_install).
handoff_copy = { test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }; \
	cmp -s $(1) $(2) || { rm -f $(handoff_dir)/MANIFEST; cp $(1) $(2); }; }
handoff_install = { rm -f $(handoff_dir)/MANIFEST; cp $(1) $(2); }

# Parasitics come from a finished sign-off run of the level that judged its present layout,
# passing and release runs first, or else from the flow's extraction. ASAP7 has one set of
# extraction rules, and the sign-off run's SS and FF files are equal, so one file a level is
# delivered. Each level's run is looked up once, when first asked for.
signoff_reports := $(wildcard build/signoff/*/report.json)
handoff_level.adccal := adccal$(handoff_suffix)
handoff_level.adccal_tile := adccal_tile$(handoff_suffix)
handoff_build.adccal := $(handoff_top)
handoff_build.adccal_tile := build/adccal_tile$(handoff_suffix)
handoff_name.adccal := $(handoff_config)
handoff_name.adccal_tile := adccal_tile$(handoff_suffix)
handoff_tile := $(handoff_build.adccal_tile)
define signoff_run_of
signoff_run.$(1) = $$(eval signoff_run.$(1) := $$(firstword $$(shell python3 scripts/signoff_runs.py $(1) \
	$$(patsubst %/report.json,%,$$(signoff_reports)) --name $$(handoff_name.$(1)) --build $$(handoff_build.$(1)) \
	--needs report.json parasitics/SS.spef parasitics/FF.spef)))$$(signoff_run.$(1))
endef
$(foreach level,adccal_tile adccal,$(eval $(call signoff_run_of,$(level))))
handoff_spef = $(if $(signoff_run.$(1)),$(signoff_run.$(1))/parasitics/SS.spef,$(handoff_build.$(1))/6_final.spef)
handoff_spef_equal = $(if $(signoff_run.$(1)),cmp -s $(signoff_run.$(1))/parasitics/SS.spef $(signoff_run.$(1))/parasitics/FF.spef \
	|| { echo "handoff: the SS and FF parasitics of $(signoff_run.$(1)) differ"; exit 1; },true)

# GDS
# The stream holds the tile and the cells as instances with their layouts merged in. The
# memories have no layout in the kit and stay empty cells.
$(handoff_work)/gds.stamp: FORCE
	$(call stamp,$(handoff_top)/6_final.gds $(handoff_tile)/6_final.gds scripts/gds_contents.py,klayout)
$(handoff_dir)/adccal.gds: $(handoff_work)/gds.stamp
	@mkdir -p $(@D)
	@$(call handoff_step,GDS check and copy,python3 scripts/gds_contents.py $(handoff_top)/6_final.gds --top adccal \
		--block adccal_tile $(handoff_tile)/6_final.gds 8 --empty 'fakeram_.*' > $(handoff_work)/gds.txt; status=$$?; \
		cat $(handoff_work)/gds.txt; test $$status -eq 0 && $(call handoff_install,$(handoff_top)/6_final.gds,$@))

# LEF abstract
$(handoff_work)/abstract.stamp: FORCE
	$(call stamp,$(handoff_top)/6_final.odb $($(handoff_level.adccal)_setup) flow/lib/block_abstract.tcl,$(TIMING) $(TOOL_VERSIONS))
$(handoff_dir)/adccal.lef: $(handoff_work)/abstract.stamp | $(handoff_dir)/adccal.gds
	@mkdir -p $(@D)
	@rm -f $(handoff_dir)/MANIFEST
	@$(call handoff_step,LEF abstract,LEVEL=$(handoff_level.adccal) BUILD=$(handoff_top) OUT=$@ $(TIMING) $(handoff_work)/abstract.log \
		flow/lib/block_abstract.tcl > /dev/null; status=$$?; grep -h '^abstract:\|^Error' $(handoff_work)/abstract.log; exit $$status)

# Liberty, each corner in a session of its own
# Ports that have no arcs in func, and why
handoff_without := \
	--without scan_en 'held at 0 by case analysis in func, timed in shift only' \
	--without '(axi_)?rst_n' 'asynchronous, bounded to its synchronizer by set_max_delay and free of hold' \
	--without 's_axi_(araddr|awaddr)\[[01]\]|s_axi_wstrb\[[0-3]\]|s_axi_wdata\[(7|14|15|2[2-9]|3[01])\]' 'read by no register (Interface chapter)' \
	--without 's_axi_[br]resp\[0\]' 'tied low, as the slave answers OKAY or SLVERR only'
handoff_arcs = python3 scripts/liberty_arcs.py $(1) --clocks clk axi_clk --load 4 $(handoff_without)

$(handoff_work)/timing.stamp: FORCE
	$(call stamp,$(handoff_top)/6_final.odb $(call handoff_spef,adccal) $($(handoff_level.adccal)_setup) $(views.$(handoff_level.adccal)) flow/lib/block_timing.tcl,$(TIMING) $(TOOL_VERSIONS) $(call handoff_spef,adccal))

# $(call handoff_liberty,CORNER,corner,SESSION_BEFORE)
define handoff_liberty
$(handoff_dir)/adccal_$(2).lib: $(handoff_work)/timing.stamp scripts/liberty_arcs.py | $(3)
	@mkdir -p $$(@D) $(handoff_work)/timing
	@$$(call handoff_step,Liberty at $(1),CORNER=$(1) LEVEL=$(handoff_level.adccal) BUILD=$(handoff_top) OUT=$(handoff_work)/timing \
		SPEF=$$(call handoff_spef,adccal) $$(TIMING) $(handoff_work)/timing/adccal_$(2).log flow/lib/block_timing.tcl > /dev/null; \
		status=$$$$?; grep -h '^timing model:\|^Error' $(handoff_work)/timing/adccal_$(2).log; test $$$$status -eq 0 || exit 1; \
		$$(call handoff_arcs,$(handoff_work)/timing/adccal_$(2).lib) > $(handoff_work)/timing/arcs_$(2).txt; \
		status=$$$$?; cat $(handoff_work)/timing/arcs_$(2).txt; test $$$$status -eq 0 && $$(call handoff_install,$(handoff_work)/timing/adccal_$(2).lib,$$@))
endef
$(eval $(call handoff_liberty,SS,ss,$(handoff_dir)/adccal.lef))
$(eval $(call handoff_liberty,FF,ff,$(handoff_dir)/adccal_ss.lib))

# constraints as applied
# The committed SDC sources the sign-off command's helper for its port budgets, which an
# integrator does not have. Each mode is read on the routed level with the parasitics handed
# off and written back as the timer holds it, with each budget fixed to its reference register
# and the clocks propagated. A second session reads the written file alone, and every path
# group and port must keep its slack.

# one session: $(call handoff_sdc_session,LEVEL,SDC,FIGURES,LOG,MORE_VARIABLES)
handoff_sdc_session = LEVEL=$(handoff_level.$(1)) BUILD=$(handoff_build.$(1)) SPEF=$(call handoff_spef,$(1)) SDC=$(2) FIGURES=$(3) $(5) \
	$(TIMING) $(4) scripts/sdc_applied.tcl > /dev/null
# the read-back of a written file against its source's figures: $(call handoff_sdc_read,LEVEL,MODE,WRITTEN,OUT)
handoff_sdc_read = $(call handoff_sdc_session,$(1),$(3),$(4).written.txt,$(4).written.log); \
	python3 scripts/sdc_compare.py --source constraints/$(1).$(2).sdc --written $(3) \
		--figures $(handoff_work)/sdc/$(1).$(2).source.txt $(4).written.txt \
		--logs $(handoff_work)/sdc/$(1).$(2).source.log $(4).written.log

# $(call handoff_constraints,LEVEL,MODE,SESSION_BEFORE)
define handoff_constraints
$(handoff_work)/sdc/$(1).$(2).stamp: FORCE
	$$(call stamp,$$(handoff_build.$(1))/6_final.odb $$(call handoff_spef,$(1)) constraints/$(1).$(2).sdc $$($(handoff_level.$(1))_setup) $$(views.$(handoff_level.$(1))) \
		scripts/sdc_applied.tcl scripts/sdc_compare.py,$$(TIMING) $$(TOOL_VERSIONS) $$(call handoff_spef,$(1)))
$(handoff_dir)/$(1).$(2).sdc: $(handoff_work)/sdc/$(1).$(2).stamp | $(3)
	@mkdir -p $$(@D)
	@$$(call handoff_step,SDC of $(1) in $(2),out=$(handoff_work)/sdc/$(1).$(2); rm -f $$$$out.sdc; \
		$$(call handoff_sdc_session,$(1),constraints/$(1).$(2).sdc,$$$$out.source.txt,$$$$out.source.log,WRITE=$$$$out.sdc); \
		$$(call handoff_sdc_read,$(1),$(2),$$$$out.sdc,$$$$out) > $$$$out.txt; status=$$$$?; \
		cat $$$$out.txt; test $$$$status -eq 0 && $$(call handoff_install,$$$$out.sdc,$$@))
endef
$(eval $(call handoff_constraints,adccal,func,$(handoff_dir)/adccal_ff.lib))
$(eval $(call handoff_constraints,adccal,shift,$(handoff_dir)/adccal.func.sdc))
$(eval $(call handoff_constraints,adccal_tile,func,$(handoff_dir)/adccal.shift.sdc))
$(eval $(call handoff_constraints,adccal_tile,shift,$(handoff_dir)/adccal_tile.func.sdc))
handoff_sdc := adccal.func.sdc adccal.shift.sdc adccal_tile.func.sdc adccal_tile.shift.sdc

# The loop report must come from the routed netlists and be newer than their parasitics:
# $(call handoff_loop_check,REPORT)
handoff_make_grade := $(if $(handoff_suffix), GRADE=$(HANDOFF_GRADE))
handoff_loop_check = { test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }; \
	head -n 3 $(1) | grep -qF 'Netlists: $(handoff_top)/6_final.v, $(handoff_tile)/6_final.v.' \
		|| { echo "handoff: $(1) is not of the routed netlists $(handoff_top)/6_final.v and $(handoff_tile)/6_final.v: run make loop-report$(handoff_make_grade)"; exit 1; }; \
	test $(1) -nt $(handoff_top)/6_final.spef -a $(1) -nt $(handoff_tile)/6_final.spef \
		|| { echo "handoff: loop report older than the layout: run make loop-report$(handoff_make_grade)"; exit 1; }; }

# The chain definitions must have been traced from the netlists handed off, whose hashes
# they record: $(call handoff_scan_check,SCANDEFS)
handoff_own_tile := --own adccal_tile $(handoff_tile)/6_final.v
handoff_scan_check = python3 scripts/scandef_netlists.py $(1) --own adccal $(handoff_top)/6_final.v $(handoff_own_tile) \
	--netlist $(handoff_top)/6_final.v $(handoff_dir)/adccal.v --netlist $(handoff_tile)/6_final.v $(handoff_dir)/adccal_tile.v

# netlists, parasitics, scan chains and the loop report
handoff_copies := adccal.v adccal_tile.v adccal.spef adccal_tile.spef
source.adccal.v := $(handoff_top)/6_final.v
source.adccal_tile.v := $(handoff_tile)/6_final.v
source.adccal.spef = $(call handoff_spef,adccal)
source.adccal_tile.spef = $(call handoff_spef,adccal_tile)
$(foreach file,$(HANDOFF_SCANDEFS),$(eval source.$(notdir $(file)) := $(file)))
source.loop_report.txt := $(HANDOFF_LOOP_REPORT)
source.adccal.gds := $(handoff_top)/6_final.gds
source.adccal.lef := $(handoff_top)/6_final.odb
source.adccal_ss.lib = $(handoff_top)/6_final.odb $(call handoff_spef,adccal) at SS
source.adccal_ff.lib = $(handoff_top)/6_final.odb $(call handoff_spef,adccal) at FF
$(foreach level,adccal adccal_tile,$(foreach mode,func shift,$(eval \
	source.$(level).$(mode).sdc = constraints/$(level).$(mode).sdc as applied to $(handoff_build.$(level))/6_final.odb with $$(call handoff_spef,$(level)) at SS)))

# GRADE sets the levels whose chains scan-shift traces, so the chains of the grade handed off
# are shifted in a make of their own, from the netlists that are delivered.
.PHONY: handoff-scan-shift
handoff-scan-shift:
	@$(MAKE) --no-print-directory scan-shift GRADE=$(HANDOFF_GRADE)

.PHONY: handoff-copies
handoff-copies: $(if $(filter 1,$(HANDOFF_SCAN_SHIFT)),handoff-scan-shift) | $(handoff_dir)/adccal_tile.shift.sdc
	@$(call handoff_step,loop report check,$(call handoff_loop_check,$(HANDOFF_LOOP_REPORT)))
	@$(call handoff_step,copies,$(call handoff_spef_equal,adccal) && $(call handoff_spef_equal,adccal_tile) \
		$(foreach name,$(handoff_copies),&& $(call handoff_copy,$(source.$(name)),$(handoff_dir)/$(name))))
	@$(call handoff_step,scan chain check,$(call handoff_scan_check,$(HANDOFF_SCANDEFS)) \
		$(foreach file,$(HANDOFF_SCANDEFS),&& $(call handoff_copy,$(file),$(handoff_dir)/$(notdir $(file)))))
	@$(call handoff_copy,$(HANDOFF_LOOP_REPORT),$(handoff_dir)/loop_report.txt)

# manifest
handoff_views := adccal.gds adccal.lef adccal_ss.lib adccal_ff.lib $(handoff_copies) $(notdir $(HANDOFF_SCANDEFS)) $(handoff_sdc) loop_report.txt
handoff_note_spef := one SPEF a level, as ASAP7 has one set of extraction rules for every corner
handoff_note_sdc := the SDC files hold the constraints as the timer applied them to the routed level at SS, with each port budget \
	fixed to its reference register, the clocks propagated and the units of the committed source, and need no other file

.PHONY: handoff
handoff: $(addprefix $(handoff_dir)/,adccal.gds adccal.lef adccal_ss.lib adccal_ff.lib $(handoff_sdc)) handoff-copies
	@$(call handoff_step,manifest,python3 scripts/handoff_manifest.py --dir $(handoff_dir) \
		$(foreach name,$(handoff_views),--file $(name) '$(source.$(name))') \
		--level $(handoff_config) $(handoff_top)/6_final.def --level $(handoff_name.adccal_tile) $(handoff_tile)/6_final.def \
		--reports $(signoff_reports) --chosen $(handoff_config) '$(signoff_run.adccal)' --chosen $(handoff_name.adccal_tile) '$(signoff_run.adccal_tile)' \
		--revision '$(handoff_revision)' --grade $(HANDOFF_GRADE) \
		--allow-unsigned $(HANDOFF_ALLOW_UNSIGNED) --note "$(handoff_note_spef)" --note "$(handoff_note_sdc)")

# Each bad input must fail its check with its own message: a Liberty view whose obs_valid has
# lost its arcs, a GDS whose tile has lost its own shapes, a tile database with a pin off its
# edge, the tile's written SDC without the input delays of beat_valid and with an 800 ps
# period, a missing scan chain definition and one traced from another tile netlist, a loop
# report older than the layout, a manifest with no sign-off run and the grade's functional SDC
# under a manifest of the other grade.
# $(call handoff_fault,COMMANDS,NAME,LOG,MESSAGE)
handoff_fault = if ( $(1) ) > $(3) 2>&1; then echo "$(2): not found"; exit 1; \
	elif grep -q '$(4)' $(3); then grep -h -m 1 '$(4)' $(3); echo "$(2): found"; \
	else tail -n 3 $(3); echo "$(2): not found, the check failed for another reason"; exit 1; fi
handoff_faults := $(handoff_work)/faults

# the tile's chain definitions that the damaged copy is made from
handoff_fault_scandef := $(filter %/adccal_tile.scandef,$(HANDOFF_SCANDEFS))

# the grade's written SDC under a manifest of the other grade
handoff_other_grade := $(if $(filter 1200,$(HANDOFF_GRADE)),1125,1200)
define handoff_grade_fault
@mkdir -p $(handoff_faults)/grade
@cp $(handoff_dir)/adccal.func.sdc $(handoff_faults)/grade/adccal.func.sdc
@$(call handoff_fault,python3 scripts/handoff_manifest.py --dir $(handoff_faults)/grade --file adccal.func.sdc handoff-faults \
	--level adccal $(handoff_top)/6_final.def --reports --allow-unsigned 1 --grade $(handoff_other_grade),manifest of the other grade,$(handoff_faults)/grade.log,not the .* ps of the)
endef

# the tile's written SDC, damaged: $(call handoff_sdc_fault,COPY,NAME,MESSAGE)
handoff_sdc_fault = $(call handoff_fault,$(call handoff_sdc_read,adccal_tile,func,$(handoff_faults)/$(1).sdc,$(handoff_faults)/$(1)),$(2),$(handoff_faults)/$(1).txt,$(3))

.PHONY: handoff-faults
handoff-faults: $(handoff_dir)/adccal_ss.lib $(handoff_dir)/adccal_tile.func.sdc $(handoff_dir)/adccal.func.sdc
	@mkdir -p $(handoff_faults)/manifest
	@python3 tests/cases/drop_liberty_arcs.py $< obs_valid $(handoff_faults)/bare_input.lib
	@$(call handoff_fault,$(call handoff_arcs,$(handoff_faults)/bare_input.lib),arcs with obs_valid bare,$(handoff_faults)/arcs.log,obs_valid (input) has no setup and no hold)
	@python3 tests/cases/clear_gds_cell.py $(handoff_top)/6_final.gds adccal_tile $(handoff_faults)/bare_tile.gds
	@$(call handoff_fault,python3 scripts/gds_contents.py $(handoff_faults)/bare_tile.gds --top adccal \
		--block adccal_tile $(handoff_tile)/6_final.gds 8 --empty 'fakeram_.*',GDS with the tile's shapes gone,$(handoff_faults)/gds.log,block adccal_tile differs)
	@LEVEL=$(handoff_level.adccal_tile) BUILD=$(handoff_tile) OUT=$(handoff_faults)/pin_off_edge $(TIMING) $(handoff_faults)/pin_off_edge.log tests/cases/pin_off_edge.tcl > /dev/null
	@$(call handoff_fault,LEVEL=$(handoff_level.adccal_tile) BUILD=$(handoff_faults)/pin_off_edge OUT=$(handoff_faults)/pin_off_edge.lef \
		$(TIMING) $(handoff_faults)/abstract_session.log flow/lib/block_abstract.tcl > /dev/null; status=$$?; \
		cat $(handoff_faults)/abstract_session.log; exit $$status,abstract with a pin off the edge,$(handoff_faults)/abstract.log,touches edges)
	@python3 tests/cases/drop_input_delay.py $(handoff_work)/sdc/adccal_tile.func.sdc beat_valid $(handoff_faults)/no_input_delay.sdc
	@$(call handoff_sdc_fault,no_input_delay,written SDC without an input delay,port beat_valid setup)
	@tclsh tests/cases/tight_period.tcl $(handoff_work)/sdc/adccal_tile.func.sdc 800 $(handoff_faults)/tight_period.sdc
	@$(call handoff_sdc_fault,tight_period,written SDC with another period,clk setup:)
	@rm -f $(handoff_faults)/absent.scandef
	@$(call handoff_fault,$(call handoff_copy,$(handoff_faults)/absent.scandef,$(handoff_faults)/copy.scandef),missing scan chain definition,$(handoff_faults)/scandef.log,is missing)
	@sed 's|^netlist $(handoff_tile)/6_final.v .*|netlist $(handoff_tile)/6_final.v 0000000000000000000000000000000000000000000000000000000000000000|' \
		$(handoff_fault_scandef) > $(handoff_faults)/other_netlist.scandef
	@$(call handoff_fault,python3 scripts/scandef_netlists.py $(handoff_faults)/other_netlist.scandef $(handoff_own_tile) \
		--netlist $(handoff_tile)/6_final.v $(handoff_tile)/6_final.v,scan chains of another netlist,$(handoff_faults)/other_netlist.log,than the one handed off)
	@cp $(HANDOFF_LOOP_REPORT) $(handoff_faults)/old_loop_report.txt
	@touch -d '2000-01-01' $(handoff_faults)/old_loop_report.txt
	@$(call handoff_fault,$(call handoff_loop_check,$(handoff_faults)/old_loop_report.txt),loop report older than the layout,$(handoff_faults)/loop.log,older than the layout)
	@echo view > $(handoff_faults)/manifest/view.txt
	@$(call handoff_fault,python3 scripts/handoff_manifest.py --dir $(handoff_faults)/manifest --file view.txt handoff-faults \
		--level adccal $(handoff_top)/6_final.def --reports --allow-unsigned 0,manifest without a sign-off run,$(handoff_faults)/manifest.log,no passing sign-off run of the present layout)
	$(handoff_grade_fault)
