include tools/equiv.mk

# the bench, its mutants and, from the RTL freeze on, coverage
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# Two lanes run side by side, each step after step: the function checks, on the simulator and
# the proof tools, and the layout checks, on the flow. They share only the ECO revision's
# sources, which are made first. The function lane's sign-off runs take 6 cores and the flow
# its pinned 8, so the machine's 15 are not oversubscribed.
CI_FUNCTION_STEPS := top_function tile_function bench_faults invariants tile_power
CI_LAYOUT_STEPS := tile_place tile_equiv tile_early top_early tile_check tile_spare_fault top_floorplan top_place \
	top_check top_check_fault top_spare_fault tile_1200_early top_1200_early top_1200_place drop_in layout_digest
CI_STEPS := $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS)
CI_FUNCTION_CORES := 6

# sign-off run: $(call ci_signoff,CONFIG,OPTIONS,OUT)
# Under --only and --early the best verdict is partial, so a last line without it fails the step.
ci_signoff = mkdir -p build/ci && signoff run $(1) $(2) --out $(3) 2>&1 | tee $(3).log; \
	test $${PIPESTATUS[0]} -eq 0 && tail -n 1 $(3).log | grep -q '^SIGNOFF PARTIAL '

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# function of both levels, the top's on the ECO revision's patched copy, which both grades share
ci-top_function: eco-source
	$(call ci_signoff,signoff/adccal.toml,--only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES),build/ci/top_function)
ci-tile_function:
	$(call ci_signoff,signoff/adccal_tile.toml,--only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES),build/ci/tile_function)

# the tile's gated accumulators against release 1.4's tile, and its own test of the sums
ci-tile_power: tile-power-proof tile-sums

# power-up from random starts, and the bench's own checks on their faults
ci-bench_faults: power-up-starts late-trim-fault close-fault

# the invariants behind the top's surviving mutants, and their faults
ci-invariants: invariants invariants-fault

# tile through placement, stopped by the placement gate, and its proof
ci-tile_place: ci-place
ci-tile_equiv: adccal_tile-equiv

# constraints before routing
ci-tile_early: adccal_tile-place
	$(call ci_signoff,signoff/adccal_tile.toml,--early build/adccal_tile/3_place.def,build/ci/tile_early)
ci-top_early: adccal-synth
	$(call ci_signoff,signoff/adccal.toml,--early build/adccal/1_synth.v,build/ci/top_early)

# the 1.2 GHz grade: the tile's constraints on its placed layout, the top's on its netlist,
# which the grade's routed tile and its views come before
ci-tile_1200_early: adccal_tile_1200-place
	$(call ci_signoff,signoff/adccal_tile_1200.toml,--early build/adccal_tile_1200/3_place.def,build/ci/tile_1200_early)
ci-top_1200_early: adccal_1200-synth
	$(call ci_signoff,signoff/adccal_1200.toml,--early build/adccal_1200/1_synth.v,build/ci/top_1200_early)

# The grade's placed top against the placed 1.125 GHz top: sign-off's frozen check on ports,
# pin shapes, pin order and outline, as the grade's sign-off holds its routed top to the
# 1.125 GHz routed one. A copy with obs_valid moved 2 um along its edge must fail it. Both
# placed tops then take the layout digest of release 1.4's routed top, with the same fault.
ci-top_1200_place: adccal_1200-place
ci-drop_in: drop-in drop-in-fault
ci-layout_digest: adccal-place adccal_1200-place
	$(MAKE) --no-print-directory layout-digest layout-digest-fault layout_digest_stage=3_place

drop_in_options = --only frozen -D layout=$(1) -D start=build/adccal/3_place.def
.PHONY: drop-in drop-in-fault
drop-in: build/adccal/3_place.odb build/adccal_1200/3_place.odb
	$(call ci_signoff,signoff/adccal_1200.toml,$(call drop_in_options,build/adccal_1200/3_place.def),build/ci/drop_in)
drop-in-fault: build/adccal/3_place.odb build/adccal_1200/3_place.odb tests/cases/move_def_pin.py
	@mkdir -p build/ci
	python3 tests/cases/move_def_pin.py build/adccal_1200/3_place.def obs_valid 0 2 build/ci/drop_in_moved_pin.def
	@signoff run signoff/adccal_1200.toml $(call drop_in_options,build/ci/drop_in_moved_pin.def) \
		--out build/ci/drop_in_fault > build/ci/drop_in_fault.log 2>&1; status=$$?; \
	grep -h '^FAIL\|^ *fail ' build/ci/drop_in_fault.log; \
	if [ $$status -eq 0 ]; then echo "drop-in with a moved pin: not found"; exit 1; \
	elif ! grep -q '^ *fail pins: .*obs_valid' build/ci/drop_in_fault.log; then echo "drop-in with a moved pin: not found, no change of obs_valid"; exit 1; \
	else echo "drop-in with a moved pin: found"; fi

# floorplan and scan targets
ci-tile_check: adccal_tile-check
ci-tile_spare_fault: adccal_tile-check-spare-fault

# top through placement, its layout check, and the check on a damaged copy
ci-top_floorplan: adccal-floorplan
ci-top_place: adccal-place
ci-top_check: adccal-check
ci-top_check_fault: adccal-check-fault
ci-top_spare_fault: adccal-check-spare-fault

# A copy of the placed top with a wider die, rst_n on the west edge, a memory turned R180
# and a tile moved into its channel must fail on each of those four items.
layout_fault_dir := build/ci/layout_fault
layout_fault_log := $(layout_fault_dir)/check_layout.log
layout_faults := 'FAIL outline: die' 'FAIL pins: .*rst_n west' 'FAIL macros: .*u_capture0.u_macro R180' \
	'FAIL channels: .*no blockage after u_tile0'

.PHONY: adccal-check-fault
adccal-check-fault: build/adccal/3_place.odb scripts/check_layout.tcl tests/cases/damage_layout.tcl
	@mkdir -p $(layout_fault_dir)
	tclsh tests/cases/damage_layout.tcl build/adccal/3_place.def $(layout_fault_dir)/adccal_bad_layout.def
	@LEVEL=adccal BUILD=build/adccal DEF=$(layout_fault_dir)/adccal_bad_layout.def $(LAYOUT) $(layout_fault_log) \
		scripts/check_layout.tcl > /dev/null; status=$$?; \
	grep -h '^FAIL' $(layout_fault_log); \
	missed=""; for fault in $(layout_faults); do grep -q "^$$fault" $(layout_fault_log) || missed="$$missed, $$fault"; done; \
	if [ $$status -eq 0 ]; then echo "layout fault: not found"; exit 1; \
	elif ! grep -q '^FAILED: ' $(layout_fault_log); then echo "layout fault: not found, the check gave no verdict"; exit 1; \
	elif [ -n "$$missed" ]; then echo "layout fault: not found, no $${missed#, }"; exit 1; \
	else echo "layout fault: found"; fi

# A copy of each placed level without spare cluster c4 must fail the spare count.
spare_fault_dir := build/ci/spare_fault

define spare_fault_rule
.PHONY: $(1)-check-spare-fault
$(1)-check-spare-fault: build/$(1)/3_place.odb scripts/check_layout.tcl tests/cases/drop_spare_cluster.tcl
	@mkdir -p $(spare_fault_dir)
	tclsh tests/cases/drop_spare_cluster.tcl build/$(1)/3_place.def c4 $(spare_fault_dir)/$(1)_no_c4.def
	@LEVEL=$(1) BUILD=build/$(1) DEF=$(spare_fault_dir)/$(1)_no_c4.def $$(LAYOUT) $(spare_fault_dir)/$(1).log \
		scripts/check_layout.tcl > /dev/null; status=$$$$?; \
	grep -h '^FAIL' $(spare_fault_dir)/$(1).log; \
	if [ $$$$status -eq 0 ]; then echo "spare fault of $(1): not found"; exit 1; \
	elif ! grep -q '^FAIL spares: .*cluster c4 missing' $(spare_fault_dir)/$(1).log; then \
		echo "spare fault of $(1): not found, no missing cluster c4"; exit 1; \
	else echo "spare fault of $(1): found"; fi
endef
$(foreach level,adccal_tile adccal,$(eval $(call spare_fault_rule,$(level))))

# one lane: $(call ci_lane,NAME,STEPS), its steps in build/ci/NAME.txt and its count of
# failed steps in build/ci/NAME.failed; a lane stops at its first failed step
ci_lane = passed=0; failed=0; left="$(2)"; : > build/ci/$(1).txt; \
	for step in $(2); do \
		left=$${left\#*$$step}; start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step; then result=passed; passed=$$((passed + 1)); \
		else result=failed; failed=$$((failed + 1)); fi; \
		echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a build/ci/$(1).txt; \
		if [ $$result = failed ]; then \
			[ -z "$${left// }" ] || echo "ci: not run:$$left" | tee -a build/ci/$(1).txt; \
			break; \
		fi; \
	done; \
	echo "ci: $(1) lane, $$passed passed, $$failed failed" | tee -a build/ci/$(1).txt; \
	echo $$failed > build/ci/$(1).failed

# The function lane's output goes to its log, printed when both lanes have ended; the layout
# lane's is printed as it runs. A lane without its count of failures counts as failed.
ci:
	@mkdir -p build/ci; rm -f build/ci/*.failed; start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory eco-source; then echo "ci: the ECO revision's sources could not be made"; exit 1; fi; \
	( $(call ci_lane,function,$(CI_FUNCTION_STEPS)) ) > build/ci/function.log 2>&1 & function_lane=$$!; \
	( $(call ci_lane,layout,$(CI_LAYOUT_STEPS)) ); \
	wait $$function_lane; \
	echo "== function lane (build/ci/function.log)"; cat build/ci/function.log; \
	cat build/ci/function.txt build/ci/layout.txt > build/ci/steps.txt 2>/dev/null; \
	failed=0; for lane in function layout; do \
		count=$$(cat build/ci/$$lane.failed 2>/dev/null); \
		case $$count in 0) ;; [0-9]*) failed=$$((failed + count));; *) echo "ci: $$lane lane gave no count"; failed=$$((failed + 1));; esac; \
	done; \
	echo "$$(grep -c ' passed in ' build/ci/steps.txt) passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
