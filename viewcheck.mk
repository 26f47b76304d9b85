# HANDOFF_GRADE picks the grade whose views are checked against its own routed levels, as
# make handoff does.
HANDOFF_GRADE ?= 1125
view_suffix := $(if $(filter 1200,$(HANDOFF_GRADE)),_1200)
view_dir := build/view_checks$(view_suffix)
view_corners := ss ff
view_levels := adccal adccal_tile

# The views' slack at each port group must stay within 2% of the grade's period (17.8 ps at
# 888.8 ps, 16.7 ps at 833.3 ps) of the routed level's, once the routed level's reconvergence
# credit is taken off, as no view can carry it (scripts/view_compare.tcl). The view's arcs are
# tables interpolated on slew and load, and it loses the wire beyond each pin.
view_period := $(if $(view_suffix),833.3,888.8)
VIEW_TIMING_TOLERANCE ?= $(shell awk 'BEGIN { printf "%.1f", $(view_period) * 0.02 }')
VIEW_PIN_TOLERANCE ?= 0.001

# the grade's levels that are handed off
view_level.adccal := adccal$(view_suffix)
view_level.adccal_tile := adccal_tile$(view_suffix)
view_build.adccal = $(handoff_top)
view_build.adccal_tile := build/adccal_tile$(view_suffix)
view_config.adccal = $(handoff_config)
view_config.adccal_tile := adccal_tile$(view_suffix)

view_name.adccal := top
view_name.adccal_tile := tile
view_lef.adccal := build/handoff$(view_suffix)/adccal.lef
view_lib.adccal := build/handoff$(view_suffix)/adccal
view_lef.adccal_tile := $(view_build.adccal_tile)/adccal_tile.lef
view_lib.adccal_tile := $(view_build.adccal_tile)/adccal_tile

# damaged copies: clock-to-output and setup arcs of one pin each, and one pin moved along its edge
view_fault_output.adccal := trim_strobe
view_fault_setup.adccal := obs_valid
view_fault_pin.adccal := obs_valid 0 2
view_fault_output.adccal_tile := drain_sum[0]
view_fault_setup.adccal_tile := beat_valid
view_fault_pin.adccal_tile := beat_valid 2 0

# Parasitics of the routed level at a corner: those of the newest finished sign-off run younger
# than the routed layout, as sign-off and the hand-off take them, or else the flow's extraction.
# That run's report gives the worst output slack, which is printed beside the routed session's.
view_upper = $(shell echo $(1) | tr a-z A-Z)
view_signoff_spef = $(firstword $(foreach run,build/signoff/$(view_config.$(1))_release build/signoff/$(view_config.$(1)), \
	$(shell test -f $(run)/report.json -a $(run)/report.json -nt $(view_build.$(1))/6_final.def \
		-a -f $(run)/parasitics/$(call view_upper,$(2)).spef && echo $(run)/parasitics/$(call view_upper,$(2)).spef)))
view_spef = $(or $(call view_signoff_spef,$(1),$(2)),$(view_build.$(1))/6_final.spef)
view_signoff_report = $(firstword $(foreach run,build/signoff/$(view_config.$(1))_release build/signoff/$(view_config.$(1)), \
	$(shell test -f $(run)/report.json -a $(run)/report.json -nt $(view_build.$(1))/6_final.def && echo $(run)/report.json)))

# inputs of the routed session, whose figures are kept while newer than all of them and taken
# from the same parasitics
view_inputs = $(view_build.$(1))/6_final.odb $(call view_spef,$(1),$(2)) constraints/$(1).func.sdc $($(view_level.$(1))_setup) \
	scripts/view_timing.tcl $(views.$(view_level.$(1)))
view_routed = $(view_dir)/$(1)/routed_$(2).txt

# one session: $(call view_session,LEVEL,CORNER,SIDE,FIGURES,LOG,MORE_VARIABLES)
view_session = LEVEL=$(view_level.$(1)) BUILD=$(view_build.$(1)) CORNER=$(call view_upper,$(2)) SIDE=$(3) FIGURES=$(4) $(6) \
	$(TIMING) $(5) scripts/view_timing.tcl > /dev/null

# The timing view at one corner against the routed level: $(call view_timing,LEVEL,CORNER,LIBERTY,OUT,QUIET)
# OUT.txt holds the view's figures, OUT.log its session and OUT.report.txt the table, which is
# printed unless QUIET is given.
view_timing = mkdir -p $(view_dir)/$(1) $(dir $(4)); routed=$(call view_routed,$(1),$(2)); start=$$(date +%s); \
	if [ -f $$routed ] && tail -n 1 $$routed | grep -qx end && grep -q '^source .* $(call view_spef,$(1),$(2)) ' $$routed \
		&& [ -z "$$(find $(call view_inputs,$(1),$(2)) -newer $$routed 2>&1)" ]; then \
		kept=" (kept)"; \
	else \
		kept=""; rm -f $$routed; \
		$(call view_session,$(1),$(2),routed,$$routed,$${routed%.txt}.log,SPEF=$(call view_spef,$(1),$(2))) \
			|| { echo "view timing: the routed session failed, see $${routed%.txt}.log"; grep -h -m 3 -i '^error\|\[error' $${routed%.txt}.log; }; \
	fi; \
	middle=$$(date +%s); rm -f $(4).txt; \
	$(call view_session,$(1),$(2),view,$(4).txt,$(4).log,VIEW_LIB=$(3) ROUTED_FIGURES=$$routed) \
		|| { echo "view timing: the view session failed, see $(4).log"; grep -h -m 3 -i '^error\|\[error' $(4).log; }; \
	end=$$(date +%s); \
	rm -f $(4).report.txt; verdict=$$(tclsh scripts/view_compare.tcl $(1) $$routed $(4).txt $(VIEW_TIMING_TOLERANCE) $(4).report.txt \
		$(call view_signoff_report,$(1))); status=$$?; \
	$(if $(5),,sed -n '/^Check/,/^$$/p' $(4).report.txt 2>/dev/null;) echo "$$verdict"; \
	echo "view timing of $(1) at $(call view_upper,$(2)): routed session $$(( middle - start )) s$$kept, view session $$(( end - middle )) s"; \
	test $$status -eq 0

# The LEF view against the routed DEF: $(call view_pins,LEVEL,LEF,REPORT)
view_pins = mkdir -p $(dir $(3)); start=$$(date +%s); \
	tclsh scripts/view_pins.tcl $(1) $(2) $(view_build.$(1))/6_final.def $(VIEW_PIN_TOLERANCE) $(3); status=$$?; \
	echo "view pins of $(1): $$(( $$(date +%s) - start )) s"; test $$status -eq 0

# a check that must fail on a damaged view: $(call view_fault,CHECK,NAME,REPORT,PATTERN)
# It counts as found only where the report names the damage, so that a session that could
# not run is no find.
view_fault = if ( $(1) ); then echo "$(2): not found"; exit 1; \
	elif grep -q '$(4)' $(3); then echo "$(2): found"; \
	else echo "$(2): not found, the check failed for another reason (see $(3))"; exit 1; fi

define view_rules
.PHONY: view-check-$(view_name.$(1)) view-check-$(view_name.$(1))-faults
view-check-$(view_name.$(1)):
	@status=0; ( $$(call view_pins,$(1),$(view_lef.$(1)),$(view_dir)/$(1)/pins.txt) ) || status=1; \
	$(foreach corner,$(view_corners),( $$(call view_timing,$(1),$(corner),$(view_lib.$(1))_$(corner).lib,$(view_dir)/$(1)/view_$(corner)) ) || status=1;) \
	exit $$$$status

view-check-$(view_name.$(1))-faults:
	@mkdir -p $(view_dir)/$(1)/faults
	@tclsh tests/cases/damage_liberty.tcl output $(view_lib.$(1))_ss.lib '$(view_fault_output.$(1))' $(view_dir)/$(1)/faults/output_ss.lib
	@$$(call view_fault,$$(call view_timing,$(1),ss,$(view_dir)/$(1)/faults/output_ss.lib,$(view_dir)/$(1)/faults/output_ss,quiet),view fault: clock to $(view_fault_output.$(1)) times 1.5 in the timing view of $(1),$(view_dir)/$(1)/faults/output_ss.report.txt,^setup $(firstword $(subst [, ,$(view_fault_output.$(1)))) .*differs by)
	@tclsh tests/cases/damage_liberty.tcl setup $(view_lib.$(1))_ss.lib '$(view_fault_setup.$(1))' $(view_dir)/$(1)/faults/setup_ss.lib
	@$$(call view_fault,$$(call view_timing,$(1),ss,$(view_dir)/$(1)/faults/setup_ss.lib,$(view_dir)/$(1)/faults/setup_ss,quiet),view fault: setup of $(view_fault_setup.$(1)) 100 ps later in the timing view of $(1),$(view_dir)/$(1)/faults/setup_ss.report.txt,^setup $(firstword $(subst [, ,$(view_fault_setup.$(1)))) .*differs by)
	@tclsh tests/cases/move_lef_pin.tcl $(view_lef.$(1)) $(view_fault_pin.$(1)) $(view_dir)/$(1)/faults/moved.lef
	@$$(call view_fault,$$(call view_pins,$(1),$(view_dir)/$(1)/faults/moved.lef,$(view_dir)/$(1)/faults/pins.txt),view fault: $(firstword $(view_fault_pin.$(1))) moved in the LEF view of $(1),$(view_dir)/$(1)/faults/pins.txt,^$(firstword $(view_fault_pin.$(1))): position differs)
endef
$(foreach level,$(view_levels),$(eval $(call view_rules,$(level))))

# the top's hand-off views, and the tile's views for the top, of the grade
.PHONY: view-check view-check-faults
view-check:
	@status=0; $(foreach level,$(view_levels),$(MAKE) --no-print-directory view-check-$(view_name.$(level)) || status=1;) exit $$status
view-check-faults:
	@status=0; $(foreach level,$(view_levels),$(MAKE) --no-print-directory view-check-$(view_name.$(level))-faults || status=1;) exit $$status
