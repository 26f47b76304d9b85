timing_dir := build/timing

# The newest stage of a level whose files are all written. The final stage counts once its
# parasitics are newer than its netlist, and a stage older than the placement never counts.
timing_stage = $(shell d=build/$(1); for stage in 6_final 5_hold 5_grt 4_cts 3_place; do \
	if [ $$stage = 6_final ]; then need=$$d/6_final.spef; else need=$$d/$$stage.odb; fi; \
	[ -f $$d/$$stage.v ] && [ -f $$need ] || continue; \
	[ $$stage = 6_final ] && [ $$d/6_final.v -nt $$need ] && continue; \
	[ $$d/3_place.v -nt $$d/$$stage.v ] && continue; \
	echo $$stage; break; done)

flat-timing loop-report timing-faults: top_stage := $(call timing_stage,adccal)
flat-timing loop-report timing-faults: tile_stage := $(call timing_stage,adccal_tile)

timing_spef = $(if $(filter 6_final,$(2)),build/$(1)/6_final.spef,$(timing_dir)/$(1).$(2).spef)

# Until a level's final stage is written, its parasitics are estimated from its database,
# which only the layout tool reads.
define timing_prepare
	@test -n "$(top_stage)" -a -n "$(tile_stage)" || { echo "timing inputs: no placed top or tile under build/"; exit 1; }
	@mkdir -p $(timing_dir)/faults runs
	@echo "timing inputs: top at $(top_stage), tiles at $(tile_stage)"
	$(if $(filter 6_final,$(top_stage)),,STAGE=$(top_stage) SPEF=$(call timing_spef,adccal,$(top_stage)) LEVEL=adccal BUILD=build/adccal \
		$(TIMING) $(timing_dir)/estimate_adccal.log scripts/parasitics.tcl > /dev/null)
	$(if $(filter 6_final,$(tile_stage)),,STAGE=$(tile_stage) SPEF=$(call timing_spef,adccal_tile,$(tile_stage)) LEVEL=adccal_tile BUILD=build/adccal_tile \
		$(TIMING) $(timing_dir)/estimate_adccal_tile.log scripts/parasitics.tcl > /dev/null)
endef

timing_inputs = TOP_STAGE=$(top_stage) TILE_STAGE=$(tile_stage) \
	TOP_NETLIST=build/adccal/$(top_stage).v TILE_NETLIST=build/adccal_tile/$(tile_stage).v \
	TOP_SPEF=$(call timing_spef,adccal,$(top_stage)) TILE_SPEF=$(call timing_spef,adccal_tile,$(tile_stage))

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
		( $(call timing_session,scripts/flat_timing.tcl,$$corner,runs/flat_timing_$$lower.txt,$(timing_dir)/flat_$$lower.log) ) || status=1; \
		sed -n '/^Check/,/^hold/p' runs/flat_timing_$$lower.txt; \
	done; exit $$status

loop-report:
	$(timing_prepare)
	@$(call timing_session,scripts/loop_report.tcl,SS,runs/loop_report.txt,$(timing_dir)/loop.log); status=$$?; \
	sed -n '4,6p' runs/loop_report.txt; exit $$status

# Each bad input must fail its check: the core period cut to 700 ps, and one accumulator of
# the tile whose register outputs drive nothing.
timing_fault = if ( $(1) ); then echo "$(2): not found"; exit 1; else echo "$(2): found"; fi

timing-faults:
	$(timing_prepare)
	@tclsh tests/cases/tight_period.tcl constraints/adccal.func.sdc 700 $(timing_dir)/faults/tight_period.sdc
	@$(call timing_fault,$(call timing_session,scripts/flat_timing.tcl,SS,$(timing_dir)/faults/flat_tight_period.txt,$(timing_dir)/faults/flat_tight_period.log,SDC=$(timing_dir)/faults/tight_period.sdc),flat timing with a 700 ps period)
	@$(call timing_fault,$(call timing_session,scripts/loop_report.tcl,SS,$(timing_dir)/faults/loop_tight_period.txt,$(timing_dir)/faults/loop_tight_period.log,SDC=$(timing_dir)/faults/tight_period.sdc),loop report with a 700 ps period)
	@tclsh tests/cases/cut_accumulator_loop.tcl build/adccal_tile/$(tile_stage).v 'slice_array[3].u_slice.u_sum1' $(timing_dir)/faults/tile_cut_loop.v
	@$(call timing_fault,$(call timing_session,scripts/loop_report.tcl,SS,$(timing_dir)/faults/loop_cut.txt,$(timing_dir)/faults/loop_cut.log,TILE_NETLIST=$(timing_dir)/faults/tile_cut_loop.v),loop report with one accumulator cut)
