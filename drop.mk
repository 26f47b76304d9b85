# the top's worst static drop on each rail split by unit, from a sign-off output folder:
# make drop-split DROP_OUT=FOLDER, which writes FOLDER/drop_split.txt and .json
DROP_OUT ?=
DROP_GROUPING ?= census
DROP_METHOD ?= auto
DROP_SOLVER := timeout 2h openroad -exit -no_splash -threads 4

drop_folder = $(patsubst %/,%,$(DROP_OUT))
drop_work = build/drop_split/$(notdir $(patsubst %/,%,$(dir $(drop_folder))))_$(notdir $(drop_folder))
drop_report = python3 scripts/drop_split.py report $(drop_folder) $(drop_work) --method $(DROP_METHOD) \
	--grouping $(DROP_GROUPING) $(1)

# one solver session: $(call drop_solve,NET,PROBES or UNIT_GROUPS,LIST,LOG)
drop_solve = SIGNOFF_TCL=$(drop_folder)/ir/$(1).tcl OUT_DIR=$(drop_work) $(2)=$(drop_work)/$(1).$(3) \
	$(DROP_SOLVER) scripts/drop_split.tcl > $(drop_work)/$(1).$(4).log 2>&1

.PHONY: drop-split drop-split-fault drop-out-given
drop-out-given:
	@test -n "$(DROP_OUT)" || { echo "FAIL drop split: DROP_OUT, a sign-off output folder, is not given"; exit 1; }
	@test -f $(drop_folder)/ir/VDD.voltage.csv -a -f $(drop_folder)/ir/VSS.voltage.csv || \
		{ echo "FAIL drop split: $(drop_folder) holds no ir results"; exit 1; }

# The two rails are solved side by side, each with a test current at its worst node and at
# the five next worst.
$(drop_work)/reciprocity.done: scripts/drop_split.tcl scripts/drop_split.py $(drop_folder)/ir/VDD.tcl $(drop_folder)/ir/VSS.tcl
	@mkdir -p $(@D); rm -f $@; start=$$(date +%s); \
	for net in VDD VSS; do python3 scripts/drop_split.py probes $(drop_folder) $$net $(@D)/$$net.probes.txt || exit 1; done; \
	$(call drop_solve,VDD,PROBES,probes.txt,reciprocity) & vdd=$$!; \
	$(call drop_solve,VSS,PROBES,probes.txt,reciprocity) & vss=$$!; \
	wait $$vdd; vdd_status=$$?; wait $$vss; vss_status=$$?; \
	grep -h '^FAIL\|^solved\|ERROR' $(@D)/VDD.reciprocity.log $(@D)/VSS.reciprocity.log; \
	echo "drop split solves of $(drop_folder): exit VDD $$vdd_status, VSS $$vss_status, $$(( $$(date +%s) - start )) s"; \
	test $$vdd_status -eq 0 -a $$vss_status -eq 0 && touch $@

# When the reciprocity sums miss sign-off's drop, the report asks for one solve per unit on
# that rail and is written again from those.
drop-split: drop-out-given $(drop_work)/reciprocity.done
	@rm -f $(drop_work)/*.superposition $(drop_work)/superposition.txt; start=$$(date +%s); \
	$(call drop_report,--text $(drop_folder)/drop_split.txt --json $(drop_folder)/drop_split.json); status=$$?; \
	if [ $$status -eq 3 ]; then \
		for net in $$(cat $(drop_work)/superposition.txt); do \
			( $(call drop_solve,$$net,UNIT_GROUPS,groups.tsv,superposition) && touch $(drop_work)/$$net.superposition ) & \
		done; wait; \
		grep -h '^FAIL\|^solved\|ERROR' $(drop_work)/*.superposition.log; \
		$(call drop_report,--text $(drop_folder)/drop_split.txt --json $(drop_folder)/drop_split.json); status=$$?; \
	fi; \
	echo "drop split of $(drop_folder): exit $$status, $$(( $$(date +%s) - start )) s, $(drop_folder)/drop_split.txt"; \
	test $$status -eq 0

# The same split without the macro under the worst VSS node must miss sign-off's drop.
drop_fault_dir = $(drop_work)/fault
drop-split-fault: drop-out-given $(drop_work)/reciprocity.done
	@mkdir -p $(drop_fault_dir); \
	$(call drop_report,--method reciprocity --leave-out u_bank1.u_macro --text $(drop_fault_dir)/drop_split.txt \
		--json $(drop_fault_dir)/drop_split.json) > $(drop_fault_dir)/report.log 2>&1; status=$$?; \
	grep -h '^FAIL' $(drop_fault_dir)/report.log; \
	if [ $$status -eq 0 ]; then echo "drop split without u_bank1.u_macro: not found"; exit 1; \
	elif ! grep -q '^FAIL drop split: VSS at .* reciprocity sum is ' $(drop_fault_dir)/report.log; \
		then echo "drop split without u_bank1.u_macro: not found, no sum missed sign-off's drop"; exit 1; \
	else echo "drop split without u_bank1.u_macro: found"; fi
