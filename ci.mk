include tools/equiv.mk

# the bench, its mutants and, from the RTL freeze on, coverage
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

CI_STEPS := top_function tile_function tile_place tile_equiv tile_early top_early tile_check

# sign-off run: $(call ci_signoff,CONFIG,OPTIONS,OUT)
# Under --only and --early the best verdict is partial, so a last line without it fails the step.
ci_signoff = mkdir -p build/ci && signoff run $(1) $(2) --out $(3) 2>&1 | tee $(3).log; \
	test $${PIPESTATUS[0]} -eq 0 && tail -n 1 $(3).log | grep -q '^SIGNOFF PARTIAL '

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# function of both levels
ci-top_function:
	$(call ci_signoff,signoff/adccal.toml,--only $(CI_FUNCTION_CHECKS),build/ci/top_function)
ci-tile_function:
	$(call ci_signoff,signoff/adccal_tile.toml,--only $(CI_FUNCTION_CHECKS),build/ci/tile_function)

# tile through placement, stopped by the placement gate, and its proof
ci-tile_place: ci-place
ci-tile_equiv: adccal_tile-equiv

# constraints before routing
ci-tile_early: adccal_tile-place
	$(call ci_signoff,signoff/adccal_tile.toml,--early build/adccal_tile/3_place.def,build/ci/tile_early)
ci-top_early: adccal-synth
	$(call ci_signoff,signoff/adccal.toml,--early build/adccal/1_synth.v,build/ci/top_early)

# floorplan and scan targets
ci-tile_check: adccal_tile-check

ci:
	@mkdir -p build/ci; : > build/ci/steps.txt; \
	passed=0; failed=0; left="$(CI_STEPS)"; \
	for step in $(CI_STEPS); do \
		left=$${left#$$step}; start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step; then result=passed; passed=$$((passed + 1)); \
		else result=failed; failed=$$((failed + 1)); fi; \
		echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a build/ci/steps.txt; \
		if [ $$result = failed ]; then \
			[ -z "$${left// }" ] || echo "ci: not run:$$left" | tee -a build/ci/steps.txt; \
			break; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
