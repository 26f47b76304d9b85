include tools/sim.mk

# scan shift through every chain of the newest stitched netlist
scan_stages := 3_place 4_cts 5_grt 6_final
scan_netlist = $(lastword $(foreach stage,$(scan_stages),$(wildcard build/$(scan_level.$(1))/$(stage).v)))
scan_dir := build/scan_shift$(grade_dir)

# The kit ships models of its RVT cells only. Its LVT and SLVT cells have the same
# functions, so renamed copies stand in for them.
FLOW_HOME ?= /opt/orfs/flow
kit_models := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
cell_models := build/sim/cells.v
$(cell_models): $(kit_models)
	mkdir -p $(@D)
	for vt in R L SL; do cat $(kit_models) | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; done > $@

level_name.adccal_tile := tile
level_name.adccal := top
scan_level.adccal_tile := $(tile_level)
scan_level.adccal := $(top_level)
scan_files.adccal_tile = $(call scan_netlist,adccal_tile)
scan_files.adccal = $(call scan_netlist,adccal_tile) $(call scan_netlist,adccal)
scan_models.adccal := model/fakeram_256x64.sv model/fakeram_256x128.sv
scan_defines.adccal := TOP_LEVEL

# At the top the core clock lags the AXI clock by a quarter of the shift cycle, the side on
# which a missing lockup latch loses a bit.
scan_plusargs.adccal := +clk_lag_ns=2.5

# chain definitions of each level, traced from its netlist, for the hand-off
scan_defs.adccal_tile := $(scan_dir)/adccal_tile/adccal_tile.scandef
scan_defs.adccal := $(scan_dir)/adccal/adccal.scandef

# shift from the definitions: $(call scan_simulate,LEVEL,NETLISTS,SCANDEF,OUT)
scan_simulate = { tclsh scripts/scan_bench.tcl $(3) $(4) && \
	$(call simulate_gates,$(scan_defines.$(1)),$(cell_models) $(2) $(scan_models.$(1)) $(4)/scan_probes.sv scripts/scan_shift_tb.sv,scan_shift_tb,$$(cat $(4)/plusargs.txt) $(scan_plusargs.$(1))); } \
	> $(4)/shift.log 2>&1

# trace and shift: $(call scan_shift,LEVEL,NETLISTS,OUT)
# The simulation runs even when the trace fails, so that a bad chain shows in both logs. The
# definitions keep their name only when both pass, so that no untested file is handed off.
scan_shift = mkdir -p $(3); start=$$(date +%s); rm -f $(3)/$(1).scandef.failed; \
	tclsh scripts/scan_chains.tcl $(scan_level.$(1)) $(3) $(2) > $(3)/trace.log 2>&1; trace=$$?; \
	grep -h '^FAIL' $(3)/trace.log | head -5; tail -n 1 $(3)/trace.log; \
	$(call scan_simulate,$(1),$(2),$(3)/$(1).scandef,$(3)); shift=$$?; \
	grep -h 'ERROR' $(3)/shift.log | head -5; grep -h 'SCAN SHIFT' $(3)/shift.log | tail -n 1; \
	echo "scan shift of $(1) ($(2)): trace exit $$trace, simulation exit $$shift, $$(( $$(date +%s) - start )) s"; \
	test $$trace -eq 0 -a $$shift -eq 0 || { mv -f $(3)/$(1).scandef $(3)/$(1).scandef.failed 2>/dev/null; false; }

# shift of the good netlist against damaged definitions: $(call scan_shift_defs,LEVEL,NETLISTS,SCANDEF,OUT)
scan_shift_defs = mkdir -p $(4); start=$$(date +%s); \
	$(call scan_simulate,$(1),$(2),$(3),$(4)); shift=$$?; \
	grep -h 'ERROR' $(4)/shift.log | head -5; grep -h 'SCAN SHIFT' $(4)/shift.log | tail -n 1; \
	echo "scan shift of $(1) ($(2)) with $(3): simulation exit $$shift, $$(( $$(date +%s) - start )) s"; \
	test $$shift -eq 0

# Each copy with one scan fault must fail, in the netlist or in the definitions.
scan_faults.adccal_tile := cut swap
scan_faults.adccal := cut swap lockup sync
scandef_faults := order length

define scan_rules
.PHONY: scan-shift-$(level_name.$(1))
scan-shift-$(level_name.$(1)): $(cell_models)
	@$$(call scan_shift,$(1),$$(scan_files.$(1)),$(scan_dir)/$(1))

.PHONY: $(foreach fault,$(scan_faults.$(1)),scan-fault-$(level_name.$(1))-$(fault))
$(foreach fault,$(scan_faults.$(1)),scan-fault-$(level_name.$(1))-$(fault)): scan-fault-$(level_name.$(1))-%: scan-shift-$(level_name.$(1))
	mkdir -p $(scan_dir)/faults
	tclsh tests/cases/scan_fault.tcl $$* $(scan_defs.$(1)) $$(call scan_netlist,$(1)) $(scan_dir)/faults/$(1).$$*.v
	@if ( $$(call scan_shift,$(1),$$(patsubst $$(call scan_netlist,$(1)),$(scan_dir)/faults/$(1).$$*.v,$$(scan_files.$(1))),$(scan_dir)/faults/$(1).$$*) ); \
		then echo "scan fault $$* at $(1): not found"; exit 1; else echo "scan fault $$* at $(1): found"; fi

.PHONY: $(foreach fault,$(scandef_faults),scan-fault-$(level_name.$(1))-$(fault))
$(foreach fault,$(scandef_faults),scan-fault-$(level_name.$(1))-$(fault)): scan-fault-$(level_name.$(1))-%: scan-shift-$(level_name.$(1))
	tclsh tests/cases/scandef_fault.tcl $$* $(scan_defs.$(1)) $(scan_dir)/faults/$(1).$$*/$(1).scandef
	@if ( $$(call scan_shift_defs,$(1),$$(scan_files.$(1)),$(scan_dir)/faults/$(1).$$*/$(1).scandef,$(scan_dir)/faults/$(1).$$*) ); \
		then echo "scan fault $$* at $(1): not found"; exit 1; else echo "scan fault $$* at $(1): found"; fi
endef
$(foreach level,adccal_tile adccal,$(eval $(call scan_rules,$(level))))

.PHONY: scan-shift scan-shift-faults
scan-shift: scan-shift-tile scan-shift-top
scan-shift-faults: $(foreach level,adccal_tile adccal,$(foreach fault,$(scan_faults.$(level)) $(scandef_faults),scan-fault-$(level_name.$(level))-$(fault)))

# four-state simulation of the RTL through both resets, with traffic and AXI accesses
reset_dir := build/reset_sim$(grade_dir)
reset_files = $(call rtl_files,$(design_file)) model/fakeram_256x64.sv model/fakeram_256x128.sv $(cell_models) scripts/reset_sim_tb.sv

# run: $(call reset_sim,FILES,LOG)
reset_sim = mkdir -p $(dir $(2)); start=$$(date +%s); \
	$(call simulate,,$(1),reset_sim_tb,) > $(2) 2>&1; status=$$?; \
	grep -h 'ERROR' $(2) | head -5; grep -h 'core cycles checked\|RESET SIM' $(2) | tail -n 2; \
	echo "reset simulation: exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0

.PHONY: reset-sim reset-sim-fault
reset-sim: $(cell_models) $(design_file)
	@$(call reset_sim,$(reset_files),$(reset_dir)/reset_sim.log)

# A copy of the AXI slave whose write response valid has lost its reset must fail.
reset-sim-fault: $(cell_models) $(design_file)
	tclsh tests/cases/drop_reset.tcl $(source_prefix)rtl/adccal_axi.sv $(reset_dir)/fault/adccal_axi.sv s_axi_bvalid
	@if ( $(call reset_sim,$(patsubst $(source_prefix)rtl/adccal_axi.sv,$(reset_dir)/fault/adccal_axi.sv,$(reset_files)),$(reset_dir)/fault/reset_sim.log) ); \
		then echo "reset simulation fault: not found"; exit 1; else echo "reset simulation fault: found"; fi

# the bench on the RTL, one run at a time (make bench-close)
bench_dir := build/bench$(grade_dir)
bench_json = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(2) $(1))
bench_files = $(call rtl_files,$(design_file)) $(cell_models) $(call bench_json,files,$(design_file))
bench_tests := $(patsubst +test=%,%,$(call bench_json,plusargs,design.json))

# run: $(call bench_run,FILES,TEST,LOG)
bench_run = mkdir -p $(dir $(3)); start=$$(date +%s); \
	$(call simulate,,$(1),adccal_tb,+test=$(2)) > $(3) 2>&1; status=$$?; \
	grep -h 'BENCH FAIL' $(3) | head -5; \
	echo "bench $(2): exit $$status, $$(tail -n 1 $(3)), $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && tail -n 1 $(3) | grep -q '^BENCH PASS$$'

.PHONY: $(addprefix bench-,$(bench_tests)) close-fault
$(addprefix bench-,$(bench_tests)): bench-%: $(cell_models) $(design_file)
	@$(call bench_run,$(bench_files),$*,$(bench_dir)/$*.log)

# A copy of the feeder whose close waits for the beat after the closing one must fail the close
# run. A run that ends without the bench's verdict, such as a copy that does not compile, counts
# as not found.
close-fault: $(cell_models) $(design_file)
	mkdir -p $(bench_dir)/fault
	patch -s -o - $(source_prefix)rtl/adccal_feeder.sv tests/cases/late_close.patch > $(bench_dir)/fault/adccal_feeder.sv
	@if ( $(call bench_run,$(patsubst $(source_prefix)rtl/adccal_feeder.sv,$(bench_dir)/fault/adccal_feeder.sv,$(bench_files)),close,$(bench_dir)/fault/close.log) ); \
		then echo "close fault: not found"; exit 1; \
	elif grep -q '^BENCH FAIL' $(bench_dir)/fault/close.log; then echo "close fault: found"; \
	else echo "close fault: not found, the run gave no verdict"; exit 1; fi

# power-up from random starts of the design's registers
# The RTL must pass from each start. A copy of the LMS sequencer that clears trim_strobe one
# edge late must fail at edge 6, the first edge at which the Interface chapter has it low, from
# the starts at which the strobe is high as the reset arrives.
power_up_starts := 1 2 3 4 5 6
late_trim_starts := 1 5
late_trim_message := trim_strobe is high while the core logic is in reset (edge 6,

# run: $(call bench_from,FILES,TEST,START,LOG)
bench_from = mkdir -p $(dir $(4)); \
	$(call simulate_from,,$(1),adccal_tb,+test=$(2),adccal,$(3)) > $(4) 2>&1; status=$$?; \
	echo "bench $(2) from start $(3): exit $$status, $$(grep -h 'BENCH' $(4) | head -n 1)"; \
	test $$status -eq 0 && tail -n 1 $(4) | grep -q '^BENCH PASS$$'

.PHONY: power-up-starts late-trim-fault
power-up-starts: $(cell_models) $(design_file)
	@$(foreach start,$(power_up_starts),$(call bench_from,$(bench_files),config,$(start),$(bench_dir)/starts/config.$(start).log) &&) true

late-trim-fault: $(cell_models) $(design_file)
	mkdir -p $(bench_dir)/fault
	patch -s -o - $(source_prefix)rtl/adccal_lms.sv tests/cases/late_trim_clear.patch > $(bench_dir)/fault/adccal_lms.sv
	@for start in $(late_trim_starts); do \
		log=$(bench_dir)/fault/late_trim.$$start.log; \
		if ( $(call bench_from,$(patsubst $(source_prefix)rtl/adccal_lms.sv,$(bench_dir)/fault/adccal_lms.sv,$(bench_files)),config,$$start,$$log) ); \
		then echo "late trim clear from start $$start: not found"; exit 1; \
		elif grep -qF '$(late_trim_message)' $$log; then echo "late trim clear from start $$start: found at edge 6"; \
		else echo "late trim clear from start $$start: not found at edge 6"; grep -h 'BENCH FAIL' $$log | head -3; exit 1; fi; \
	done

# The ECO revision's own interrupt test: a copy of its register unit that holds irq_level
# through the first core cycles of a core reset must fail at the edge after the last one that
# the Interface chapter allows for irq to fall, after a reset first sampled at an even edge.
late_irq_message := irq is high while the core logic is in reset

.PHONY: late-irq-fault
late-irq-fault: $(cell_models) $(design_file)
	mkdir -p $(bench_dir)/fault
	patch -s -o - $(source_prefix)rtl/adccal_regs.sv tests/cases/late_irq_clear.patch > $(bench_dir)/fault/adccal_regs.sv
	@log=$(bench_dir)/fault/late_irq.log; \
	if ( $(call bench_run,$(patsubst $(source_prefix)rtl/adccal_regs.sv,$(bench_dir)/fault/adccal_regs.sv,$(bench_files)),capture_irq,$$log) ); \
	then echo "late irq clear: not found"; exit 1; \
	elif grep -qF '$(late_irq_message)' $$log; then echo "late irq clear: found, $$(grep -h -m 1 'BENCH FAIL' $$log)"; \
	else echo "late irq clear: not found on its check"; grep -h 'BENCH FAIL' $$log | head -3; exit 1; fi

# invariants behind the top's two surviving mutants, proved from reset by SymbiYosys on the
# proof scope, each with a fault that must fail it
invariant_dir := build/capture_invariant$(grade_dir)
invariant_rtl := $(addprefix $(source_prefix)rtl/,adccal_pkg.sv adccal_sync.sv adccal_clock_gate.sv adccal_capture.sv \
	adccal_regs.sv adccal_axi.sv)
invariant_names := capture_wait read_pending

invariant_rtl.capture_wait := $(invariant_rtl)
invariant_options.capture_wait :=
invariant_fault.capture_wait := $(source_prefix)rtl/adccal_capture.sv tests/cases/capture_keeps_read.patch

invariant_rtl.read_pending := $(invariant_rtl) $(source_prefix)rtl/adccal_sram_256x128.sv
invariant_options.read_pending := -G MACRO3=1
invariant_fault.read_pending := $(source_prefix)rtl/adccal_sram_256x128.sv tests/cases/read_pending_low.patch

invariant_files = scripts/formal_cells.v $(2) scripts/capture_read_scope.sv scripts/$(1)_invariant.sv

# job: $(call invariant_job,NAME,RTL)
invariant_job = printf '%s\n' '[options]' 'mode prove' 'multiclock on' '' '[engines]' 'abc pdr' '' '[script]' \
	'read_verilog -formal formal_cells.v' \
	'read_slang $(invariant_options.$(1)) $(notdir $(filter %.sv,$(call invariant_files,$(1),$(2)))) --top adccal_capture_read_scope' \
	'prep -top adccal_capture_read_scope -flatten' '' '[files]' $(abspath $(call invariant_files,$(1),$(2)))

# run: $(call invariant_run,NAME,JOB,RTL,VERDICT)
invariant_run = mkdir -p $(invariant_dir); $(call invariant_job,$(1),$(3)) > $(invariant_dir)/$(2).sby; \
	start=$$(date +%s); timeout 1200 sby -f -d $(invariant_dir)/$(2) $(invariant_dir)/$(2).sby > $(invariant_dir)/$(2).log 2>&1; \
	status=$$?; grep -h 'summary: engine_0\|failed assertion\|DONE' $(invariant_dir)/$(2).log | sed 's/^SBY *[0-9:]* \[[^]]*\] //'; \
	echo "$(1) invariant $(2): exit $$status, $$(( $$(date +%s) - start )) s"; \
	grep -q 'DONE ($(4), rc=' $(invariant_dir)/$(2).log

.PHONY: invariants invariants-fault $(addprefix invariant-,$(invariant_names)) $(addprefix invariant-fault-,$(invariant_names))
invariants: $(addprefix invariant-,$(invariant_names))
invariants-fault: $(addprefix invariant-fault-,$(invariant_names))

$(addprefix invariant-,$(invariant_names)): invariant-%: $(design_file)
	@$(call invariant_run,$*,$*_proof,$(invariant_rtl.$*),PASS)

$(addprefix invariant-fault-,$(invariant_names)): invariant-fault-%: $(design_file)
	mkdir -p $(invariant_dir)/$*_fault_rtl
	patch -s -o - $(invariant_fault.$*) > $(invariant_dir)/$*_fault_rtl/$(notdir $(firstword $(invariant_fault.$*)))
	@$(call invariant_run,$*,$*_fault,$(patsubst $(firstword $(invariant_fault.$*)),$(invariant_dir)/$*_fault_rtl/$(notdir $(firstword $(invariant_fault.$*))),$(invariant_rtl.$*)),FAIL)

# the core reset path through the first edges of a sign-off run's gate-level simulation
probe_gatesim ?= build/signoff/adccal/gatesim/final
probe_start ?= seed3
probe_out ?= build/reset_probe/adccal

.PHONY: reset-probe
reset-probe:
	python3 scripts/reset_probe.py $(probe_gatesim) $(probe_out) --test config --start $(probe_start) \
		$(if $(probe_root),--root $(probe_root)) $(if $(probe_tb),--tb $(probe_tb))

# hold-repair cells of the routed levels, grouped by the paths that they pad
census_dir ?= build/hold_census
census_build ?= build
census_signoff ?=
census_pattern ?= hold*
census_levels := adccal_tile adccal

# The sign-off run's parasitics are read when its folder is given, else the level's own.
census_spef = $(if $(census_signoff),$(census_signoff)/$(1)/parasitics/$(2).spef,$(census_build)/$(1)/6_final.spef)

# one session: $(call census_session,LEVEL,CORNER,MODE,DIR,MORE_VARIABLES)
census_session = start=$$(date +%s); \
	LEVEL=$(1) BUILD=$(census_build)/$(1) CORNER=$(2) MODE=$(3) SPEF=$(call census_spef,$(1),$(2)) CENSUS_DIR=$(4) \
	HOLD_PATTERN='$(census_pattern)' $(5) $(TIMING) $(4)/$(1).$(2).$(3).log scripts/hold_census.tcl > /dev/null; status=$$?; \
	echo "hold census of $(1) at $(2) in $(3): exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0

# The fast functional session merges the other two into the report, so it runs last.
census_level = ( $(call census_session,$(1),SS,func,$(census_dir)) ) && ( $(call census_session,$(1),FF,shift,$(census_dir)) ) && \
	( $(call census_session,$(1),FF,func,$(census_dir)) )

.PHONY: hold-census hold-census-fault
hold-census:
	@mkdir -p $(census_dir) $(if $(filter 1,$(CENSUS_RECORD)),runs)
	@status=0; $(foreach level,$(census_levels), \
		( $(call census_level,$(level)) ) || status=1; \
		sed -n '/^Group .*Chains .*Cells/,/^Total/p' $(census_dir)/$(level).txt 2>/dev/null; \
		$(if $(filter 1,$(CENSUS_RECORD)),test $$status -ne 0 || cp $(census_dir)/$(level).txt runs/hold_census_$(level).txt;)) \
	exit $$status

# A copy of the routed tile whose first hold cell drives nothing must fail.
census_fault_dir := $(census_dir)/faults
hold-census-fault:
	@mkdir -p $(census_fault_dir)
	@DATABASE=$(census_build)/adccal_tile/6_final.odb OUT=$(census_fault_dir)/cut_hold.odb HOLD_PATTERN='$(census_pattern)' \
		$(TIMING) $(census_fault_dir)/cut_hold.log tests/cases/cut_hold_output.tcl | grep '^cut hold output'
	@if ( $(call census_session,adccal_tile,FF,func,$(census_fault_dir),DATABASE=$(census_fault_dir)/cut_hold.odb) ); \
		then echo "hold census with a hold cell cut: not found"; exit 1; \
	elif grep -q 'is not connected' $(census_fault_dir)/adccal_tile.txt; \
		then sed -n '/^Faults/,$$p' $(census_fault_dir)/adccal_tile.txt | sed -n '3,4p'; echo "hold census with a hold cell cut: found"; \
	else echo "hold census with a hold cell cut: not found, the report names no cut"; exit 1; fi

# power of the hold-repair cells and port buffers against the rest, from each level's
# sign-off power table
power_signoff ?= build/signoff
power_dir := build/power_split

.PHONY: power-split power-split-fault
power-split:
	@mkdir -p $(power_dir)
	@status=0; for level in adccal_tile adccal; do \
		python3 scripts/power_split.py $(power_signoff)/$$level/power/instances.tsv --title "$$level ($(power_signoff))" \
			| tee $(power_dir)/$$level.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; echo; done; exit $$status

# A table cut off in the middle of a line must fail.
power-split-fault:
	@mkdir -p $(power_dir)/faults
	@head -c 100000 $(power_signoff)/adccal_tile/power/instances.tsv > $(power_dir)/faults/cut.tsv
	@if python3 scripts/power_split.py $(power_dir)/faults/cut.tsv > $(power_dir)/faults/cut.txt; \
		then echo "power split of a cut table: not found"; exit 1; \
		else cat $(power_dir)/faults/cut.txt; echo "power split of a cut table: found"; fi

# delay, area and leakage of the kit's buffers and hold buffers
.PHONY: hold-cells hold-cells-fault
hold-cells:
	@python3 scripts/hold_cells.py | tee runs/hold_cells.txt; test $${PIPESTATUS[0]} -eq 0

# A kit folder without its Liberty must fail.
hold-cells-fault:
	@if FLOW_HOME=build/no_kit python3 scripts/hold_cells.py; then echo "hold cells without a kit: not found"; exit 1; \
		else echo "hold cells without a kit: found"; fi

# static drop of a placed top at its bumps, scaled by the ratio of the 1.125 GHz top's sign-off
# to the same estimate on its own placed top
ir_dir := build/ir_estimate
ir_level ?= adccal
ir_stage ?= 3_place
ir_tile_mw ?=
ir_power_mw ?=
ir_reference ?= build/signoff/adccal/report.json

# one session: $(call ir_session,LEVEL,STAGE,NAME,DIR,MORE_VARIABLES)
ir_session = LEVEL=$(1) BUILD=build/$(1) STAGE=$(2) NAME=$(3) OUT_DIR=$(4) $(5) \
	$(TIMING) $(4)/$(3).log scripts/ir_estimate.tcl > /dev/null

# the calibration top, then the level: $(call ir_estimate,DIR,REPORT,MORE_VARIABLES)
ir_estimate = mkdir -p $(1); start=$$(date +%s); \
	$(call ir_session,adccal,3_place,calibration,$(1)) || { grep -h '^FAIL' $(1)/calibration.log; exit 1; }; \
	$(call ir_session,$(ir_level),$(ir_stage),$(ir_level).$(ir_stage),$(1),CALIBRATION=$(1)/calibration.figures \
		REFERENCE=$(ir_reference) REPORT=$(2) TILE_MW=$(ir_tile_mw) POWER_MW=$(ir_power_mw) $(3)); status=$$?; \
	grep -h '^PASS ir\|^FAIL ir' $(1)/$(ir_level).$(ir_stage).log || echo "FAIL ir estimate: $(ir_level), no verdict"; \
	echo "ir estimate of $(ir_level) $(ir_stage): exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0

.PHONY: ir-estimate ir-estimate-fault
ir-estimate:
	@$(call ir_estimate,$(ir_dir),runs/ir_estimate_$(ir_level).txt)

# The same top fed at one bump in three of each rail must fail.
ir-estimate-fault:
	@if ( $(call ir_estimate,$(ir_dir)/faults,$(ir_dir)/faults/ir_estimate_$(ir_level).txt,FEED_STEP=3) ); \
		then echo "ir estimate fed at one bump in three: not found"; exit 1; \
	elif grep -q '^FAIL ir estimate: .* scaled, ' $(ir_dir)/faults/ir_estimate_$(ir_level).txt; \
		then echo "ir estimate fed at one bump in three: found"; \
	else echo "ir estimate fed at one bump in three: not found, no figures"; exit 1; fi
