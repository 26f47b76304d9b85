# power census of one sign-off output folder, written beside its reports as census.txt and census.json
CENSUS_OUT ?=
CENSUS_LEVEL ?= tile
CENSUS_THREADS ?= 4
# each tile's power, for a top run whose macro_mw gave it
CENSUS_TILE_MW ?=
census_fault := build/power_census_fault

.PHONY: power-census power-census-fault
power-census:
	@test -n "$(CENSUS_OUT)" || { echo "FAIL power census: CENSUS_OUT names no sign-off folder"; exit 1; }
	python3 scripts/power_census.py $(CENSUS_OUT) $(CENSUS_LEVEL) --threads $(CENSUS_THREADS) $(if $(CENSUS_TILE_MW),--tile-mw $(CENSUS_TILE_MW))

# A copy of the folder whose power table has one line cut short must fail before the tool runs.
power-census-fault:
	@test -d "$(CENSUS_OUT)/power" || { echo "FAIL power census: CENSUS_OUT names no sign-off folder"; exit 1; }
	@rm -rf $(census_fault) && mkdir -p $(census_fault)/out/power
	@for item in $(CENSUS_OUT)/*; do case $$(basename $$item) in power|census*) ;; \
		*) ln -s $$(readlink -f $$item) $(census_fault)/out/;; esac; done
	@for item in $(CENSUS_OUT)/power/*; do \
		test "$$(basename $$item)" = instances.tsv || ln -s $$(readlink -f $$item) $(census_fault)/out/power/; done
	@awk -F'\t' 'NR > 1 && !cut && $$6 + 0 > 0 { print substr($$0, 1, length($$0) - 6); cut = 1; next } { print }' \
		$(CENSUS_OUT)/power/instances.tsv > $(census_fault)/out/power/instances.tsv
	@if python3 scripts/power_census.py $(census_fault)/out $(CENSUS_LEVEL) --threads 1 > $(census_fault)/census.txt 2>&1; \
		then echo "power census of a cut table: not found"; exit 1; \
	elif grep -q '^FAIL power census: .*instances.tsv:[0-9]*:' $(census_fault)/census.txt; \
		then cat $(census_fault)/census.txt; echo "power census of a cut table: found"; \
	else cat $(census_fault)/census.txt; echo "power census of a cut table: failed for another reason"; exit 1; fi

# the block's logic power: the top's own cells from its census and eight tiles at their own run
LOGIC_TOP ?=
LOGIC_TILE ?=
LOGIC_LABEL ?=
LOGIC_JSON ?= build/logic_power/$(notdir $(LOGIC_TOP)).json
LOGIC_BEFORE ?=
LOGIC_AFTER ?=

.PHONY: logic-power logic-power-compare
logic-power:
	@mkdir -p $(dir $(LOGIC_JSON))
	python3 scripts/logic_power.py measure --top $(LOGIC_TOP) --tile $(LOGIC_TILE) --label "$(LOGIC_LABEL)" \
		--json $(LOGIC_JSON)

logic-power-compare:
	python3 scripts/logic_power.py compare $(LOGIC_BEFORE) $(LOGIC_AFTER)

# sign-off's power windows, made again from both benches, must equal the committed files
windows_dir := build/power_windows
windows_fault := build/power_windows_fault
windows_tile_design ?= designs/adccal_tile.json
windows_top_design ?= build/eco/design.json

# $(call windows_compare,COMMITTED,MADE): both folders hold the same files with the same text
windows_compare = status=0; \
	for file in $(1)/*.toml; do made=$(2)/$$(basename $$file); \
		if ! cmp -s $$file $$made; then echo "differs: $$made against $$file"; diff $$file $$made | grep '^[<>]'; status=1; fi; \
	done; \
	for made in $(2)/*.toml; do test -f $(1)/$$(basename $$made) || { echo "not committed: $$made"; status=1; }; done; \
	test $$status -eq 0

.PHONY: power-windows power-windows-fault
power-windows: $(windows_top_design)
	@rm -rf $(windows_dir) && mkdir -p $(windows_dir)/files
	@start=$$(date +%s); python3 scripts/power_windows.py --tile-design $(windows_tile_design) --top-design $(windows_top_design) \
		--build $(windows_dir) --out $(windows_dir)/files --threads 4 > $(windows_dir)/windows.log 2>&1; status=$$?; \
	cat $(windows_dir)/windows.log; echo "power windows: exit $$status, $$(( $$(date +%s) - start )) s"; test $$status -eq 0
	@if ( $(call windows_compare,signoff/windows,$(windows_dir)/files) ); \
		then echo "power windows: $$(ls $(windows_dir)/files | wc -l) files equal signoff/windows"; \
		else echo "FAIL power windows: the benches no longer give the committed windows"; exit 1; fi

# A copy of the committed windows whose gaps window of the top ends one cycle later must differ.
power-windows-fault: power-windows
	@rm -rf $(windows_fault) && mkdir -p $(windows_fault) && cp signoff/windows/*.toml $(windows_fault)/
	@awk '/^to_ns = / { printf "to_ns = %.3f\n", $$3 + 0.888; next } { print }' signoff/windows/adccal.gaps.toml \
		> $(windows_fault)/adccal.gaps.toml
	@if ( $(call windows_compare,$(windows_fault),$(windows_dir)/files) ) > $(windows_fault)/compare.log 2>&1; \
		then cat $(windows_fault)/compare.log; echo "power windows with one bound moved: not found"; exit 1; \
	elif grep -q '^differs: $(windows_dir)/files/adccal.gaps.toml ' $(windows_fault)/compare.log; \
		then cat $(windows_fault)/compare.log; echo "power windows with one bound moved: found"; \
	else cat $(windows_fault)/compare.log; echo "power windows with one bound moved: failed for another reason"; exit 1; fi

# the sign-off runs of the new revision: the whole run of each configuration on the peak
# window, and a power run on the typical window beside it
POWER_NEW ?= build/signoff
power_configs := adccal_tile adccal_tile_1200 adccal adccal_1200
power_level = $(if $(findstring tile,$(1)),tile,top)
$(foreach config,$(power_configs),$(eval power_peak.$(config) ?= $(POWER_NEW)/$(config)) \
	$(eval power_gaps.$(config) ?= $(POWER_NEW)/$(config).gaps))

# $(call power_census_run,FOLDER,LEVEL)
power_census_run = start=$$(date +%s); \
	python3 scripts/power_census.py $(1) $(2) --threads $(CENSUS_THREADS) > $(1).census.log 2>&1; status=$$?; \
	grep -h '^FAIL\|^logic  ' $(1).census.log; \
	echo "power census of $(1): exit $$status, $$(( $$(date +%s) - start )) s"; test $$status -eq 0

# The tiles run first, and each run has the machine's four threads to itself.
.PHONY: power-typical power-census-all
power-typical:
	@mkdir -p $(POWER_NEW)
	@status=0; $(foreach config,$(power_configs),out=$(POWER_NEW)/$(config).gaps; \
		signoff run signoff/$(config).toml --only power -D workload=gaps -j 4 --out $$out > $$out.log 2>&1; run=$$?; \
		grep -h '^PASS\|^FAIL\|activity is counted\|^figures' $$out.log; tail -n 1 $$out.log; \
		if [ $$run -eq 0 ] && tail -n 1 $$out.log | grep -q '^SIGNOFF PARTIAL '; \
			then ( $(call power_census_run,$$out,$(call power_level,$(config))) ) || status=1; \
			else echo "FAIL power typical: the run of $(config) gave no partial verdict, see $$out.log"; status=1; fi;) \
	exit $$status

power-census-all:
	@status=0; $(foreach config,$(power_configs),$(foreach out,$(power_peak.$(config)) $(power_gaps.$(config)), \
		( $(call power_census_run,$(out),$(call power_level,$(config))) ) || status=1;)) exit $$status

# release 1.4's logic power against the new revision's, each grade on both windows
targets_dir := build/power_targets
targets_fault := build/power_targets_fault
POWER_RELEASE ?= runs/power
power_grades := 1125 1200
power_tile.1125 := adccal_tile
power_top.1125 := adccal
power_tile.1200 := adccal_tile_1200
power_top.1200 := adccal_1200

# $(call power_targets_run,GRADE,RELEASE,JSON,LOG)
power_targets_run = mkdir -p $(dir $(3)); python3 scripts/power_targets.py --grade $(1) \
	--tile $(power_peak.$(power_tile.$(1))) --tile-gaps $(power_gaps.$(power_tile.$(1))) \
	--top $(power_peak.$(power_top.$(1))) --top-gaps $(power_gaps.$(power_top.$(1))) \
	--release $(2) --json $(3) > $(4) 2>&1

.PHONY: power-targets power-targets-fault
power-targets:
	@mkdir -p $(targets_dir)
	@status=0; $(foreach grade,$(power_grades), \
		( $(call power_targets_run,$(grade),$(POWER_RELEASE),$(targets_dir)/release_1.5_$(grade).json,$(targets_dir)/$(grade).txt) ) || status=1; \
		cat $(targets_dir)/$(grade).txt; echo;) exit $$status

# Against a copy of release 1.4's records 30% lower, a revision that saves 30% saves nothing,
# so each grade must fail a logic power target. Only a revision that saves more than 34% at
# peak and 37% on the typical window would pass this copy.
power-targets-fault:
	@rm -rf $(targets_fault) && mkdir -p $(targets_fault)
	@python3 scripts/power_record.py scale $(POWER_RELEASE) $(targets_fault)/release 0.7
	@status=0; $(foreach grade,$(power_grades), \
		( $(call power_targets_run,$(grade),$(targets_fault)/release,$(targets_fault)/release_1.5_$(grade).json,$(targets_fault)/$(grade).txt) ); \
		code=$$?; grep -h '^logic power\|^FAIL\|^PASS' $(targets_fault)/$(grade).txt; \
		if [ $$code -eq 0 ]; then echo "power targets $(grade) against a copy 30% lower: not found"; status=1; \
		elif [ $$code -eq 1 ] && grep -q '^logic power, .* FAIL$$' $(targets_fault)/$(grade).txt; \
			then echo "power targets $(grade) against a copy 30% lower: found"; \
		else echo "power targets $(grade) against a copy 30% lower: failed for another reason"; status=1; fi;) \
	exit $$status
