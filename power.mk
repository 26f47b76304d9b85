# equivalence of the tile's gated terms and split accumulators with release 1.4's tile RTL, register
# by register, proved by SymbiYosys from equal states in functional mode
tile_power_dir := build/tile_power_proof
tile_power_release := a710dc9
tile_power_timeout := 1200

# release 1.4's tile files, committed as they were at its commit, renamed so that both tiles
# elaborate together
tile_power_reference := tests/release_1.4/rtl
tile_power_release_files := adccal_tile_accumulator.sv adccal_tile_slice.sv adccal_tile.sv
tile_power_release_copy := $(addprefix $(tile_power_dir)/release/release_,$(tile_power_release_files))

tile_power_rtl := $(addprefix rtl/,adccal_pkg.sv adccal_clock_gate.sv adccal_tile_accumulator.sv adccal_tile_slice.sv \
	adccal_tile.sv)
tile_power_files = scripts/formal_cells.v $(1) $(tile_power_release_copy) scripts/tile_power_equiv.sv

# One job for each slice, and a last one for the tile's own registers and ports. A single job
# over the whole tile also proves, but takes about 13 minutes where these take seconds.
tile_power_jobs := 0 1 2 3 4 5 6 7 8

# job: $(call tile_power_job,CHECKED_SLICE,RTL)
# With multiclock on, a clock cycle takes two steps, so a depth of 2 holds one edge, which is
# all that the induction needs and where each fault's counterexample from equal states lies.
# The pin registers of both tiles are the flops loaded straight from a port, and are merged in
# pairs, so the terms of both tiles come from one copy of the product logic.
tile_power_job = printf '%s\n' '[options]' 'mode prove' 'multiclock on' 'depth 2' '' '[engines]' 'smtbmc yices' '' \
	'[script]' 'read_verilog -formal formal_cells.v' \
	'read_slang -G CHECKED_SLICE='$(1)' $(notdir $(filter %.sv,$(call tile_power_files,$(2)))) --top adccal_tile_power_equiv' \
	'prep -top adccal_tile_power_equiv -flatten' 'select -set pins i:* %co1:+[D] t:$$dff %i' \
	'select -assert-count 14 @pins' 'opt_merge @pins' 'opt -noff -keepdc -fast' \
	'' '[files]' $(abspath $(call tile_power_files,$(2)))

# the proof, each job within what is left of the time-out: $(call tile_power_proof,OUT,RTL)
tile_power_proof = mkdir -p $(1); start=$$(date +%s); status=0; \
	for job in $(tile_power_jobs); do \
		left=$$(( $(tile_power_timeout) - ( $$(date +%s) - start ) )); \
		if [ $$left -le 0 ]; then echo "FAIL tile power proof: job $$job not run, time-out of $(tile_power_timeout) s"; status=1; continue; fi; \
		$(call tile_power_job,$$job,$(2)) > $(1)/job$$job.sby; \
		job_start=$$(date +%s); timeout $$left sby -f -d $(1)/job$$job $(1)/job$$job.sby > $(1)/job$$job.log 2>&1; \
		job_status=$$?; \
		grep -h 'Assert failed\|summary: engine_0' $(1)/job$$job.log | sed 's/^SBY *[0-9:]* \[[^]]*\] //' | grep -v 'did not produce'; \
		result=$$(grep -ho 'DONE ([A-Z]*, rc=[0-9]*)' $(1)/job$$job.log || echo "no result, exit $$job_status"); \
		label="slice $$job"; [ $$job -eq $(lastword $(tile_power_jobs)) ] && label=tile; \
		if [ "$$result" = 'DONE (PASS, rc=0)' ] && [ $$job_status -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
		echo "$$verdict tile power proof: job $$job ($$label), $$result, $$(( $$(date +%s) - job_start )) s"; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS tile power proof: $(words $(tile_power_jobs)) jobs proved in $$(( $$(date +%s) - start )) s"; \
	else echo "FAIL tile power proof: $$(( $$(date +%s) - start )) s"; fi; \
	test $$status -eq 0

.PHONY: tile-power-proof tile-power-proof-faults tile-power-release
tile-power-release:
	@mkdir -p $(tile_power_dir)/release
	@for file in $(tile_power_release_files); do \
		test -f $(tile_power_reference)/$$file || { echo "FAIL tile power proof: no $(tile_power_reference)/$$file"; exit 1; }; \
		sed 's/\badccal_tile\w*/release_&/g' $(tile_power_reference)/$$file > $(tile_power_dir)/release/release_$$file; \
	done

# The committed copy must be release 1.4's files, as the repository's history gives them.
.PHONY: tile-power-reference
tile-power-reference:
	@status=0; for file in $(tile_power_release_files); do \
		if git show $(tile_power_release):rtl/$$file | cmp -s - $(tile_power_reference)/$$file; \
			then echo "tile power reference: $$file equals release 1.4's"; \
			else echo "FAIL tile power reference: $$file differs from rtl/$$file at $(tile_power_release), or that is not found"; status=1; fi; \
	done; exit $$status

tile-power-proof: tile-power-release
	@$(call tile_power_proof,$(tile_power_dir)/proof,$(tile_power_rtl))

# Each copy must fail the proof with a counterexample: upper accumulator bits that take the
# carry one cycle late, and term registers that load one cycle late and are read while held.
tile_power_faults := late_carry late_term
tile_power_fault.late_carry := rtl/adccal_tile_accumulator.sv tests/cases/tile_late_carry.patch
tile_power_fault.late_term := rtl/adccal_tile_slice.sv tests/cases/tile_late_term.patch
tile_power_check.late_carry := assert (accumulator == release_accumulator);
tile_power_check.late_term := assert (term == release_term);

# the source lines of the miter's failed assertions: $(call tile_power_failed,OUT)
tile_power_failed = grep -ho 'Assert failed in [^:]*: tile_power_equiv\.sv:[0-9]*' $(1)/job*.log | sed 's/.*://' | sort -un | \
	while read line; do sed -n "$${line}p" scripts/tile_power_equiv.sv | sed 's/^ *//'; done

.PHONY: $(addprefix tile-power-fault-,$(tile_power_faults))
tile-power-proof-faults: $(addprefix tile-power-fault-,$(tile_power_faults))

$(addprefix tile-power-fault-,$(tile_power_faults)): tile-power-fault-%: tile-power-release
	@mkdir -p $(tile_power_dir)/fault_$*/rtl
	@patch -s -o - $(tile_power_fault.$*) > $(tile_power_dir)/fault_$*/$(firstword $(tile_power_fault.$*))
	@out=$(tile_power_dir)/fault_$*; \
	if ( $(call tile_power_proof,$$out,$(patsubst $(firstword $(tile_power_fault.$*)),$(tile_power_dir)/fault_$*/$(firstword $(tile_power_fault.$*)),$(tile_power_rtl))) ); \
		then echo "tile power fault $*: not found"; exit 1; \
	elif ! grep -q 'DONE (FAIL, rc=' $$out/job*.log; then echo "tile power fault $*: not found, no job gave a counterexample"; exit 1; \
	elif $(call tile_power_failed,$$out) | grep -qxF '$(tile_power_check.$*)'; \
		then echo "tile power fault $*: found, $$($(call tile_power_failed,$$out) | paste -sd ' ')"; \
	else echo "tile power fault $*: not found on '$(tile_power_check.$*)'"; $(call tile_power_failed,$$out); exit 1; fi
