# proofs that two surviving mutants of the top change no output
mutant_dir := build/mutant_proofs
mutant_threads := 4
mutant_budget := 1800

# the slow-corner RVT sequential library, which holds the clock gate cell of the RTL
mutant_kit_libs = $(shell printf '%s\n' 'source flow/lib/kit.tcl' 'source flow/adccal/setup.tcl' 'puts [kit_libs $$vts SS]' | tclsh)
mutant_libs = $(foreach lib,$(mutant_kit_libs),$(if $(findstring _SEQ_RVT_,$(lib)),$(lib)))

# the resets, AXI slave, registers and capture unit, wired as in the top, all else free
mutant_scope := rtl/adccal_pkg.sv rtl/adccal_sync.sv rtl/adccal_clock_gate.sv rtl/adccal_capture.sv \
	rtl/adccal_regs.sv rtl/adccal_axi.sv scripts/capture_read_scope.sv

# mutant 11, with the wrapper of macro 3 and its macro as a black box
mutant_file.read_pending := rtl/adccal_sram_256x128.sv
mutant_patch.read_pending := tests/cases/mutant_read_pending.patch
mutant_fault.read_pending := tests/cases/read_pending_low.patch
mutant_files.read_pending := $(mutant_scope) rtl/adccal_sram_256x128.sv model/fakeram_256x128.sv
mutant_options.read_pending := -G MACRO3=1 --blackbox fakeram_256x128

# mutant 101
mutant_file.capture_wait := rtl/adccal_regs.sv
mutant_patch.capture_wait := tests/cases/mutant_capture_wait.patch
mutant_fault.capture_wait := tests/cases/capture_done_high.patch
mutant_files.capture_wait := $(mutant_scope)
mutant_options.capture_wait :=

mutant_names := read_pending capture_wait

# flat word-level reference: $(call mutant_reference,NAME,FILES,OUT)
mutant_reference = gatesyn ref --top adccal_capture_read_scope $(mutant_options.$(1)) $(addprefix --lib ,$(mutant_libs)) \
	--findings $(3).findings -o $(3) $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# The checker takes word cells in the golden alone, so the candidate is lowered to gate cells.
# Its x bits become 0. The golden's own x (the default of a choice in the capture unit that no
# select reaches) stays free under golden_x: free, so a 0 that showed would fail the proof.
mutant_lower = cd -P $(1) && yosys -q -l lower.log -p "$(foreach lib,$(mutant_libs),read_liberty -lib $(lib);) \
	read_verilog -icells words.v; read_verilog -lib inputs/golden.v.boxes; hierarchy -top adccal_capture_read_scope; \
	proc; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr inputs/candidate.v"

# job: $(call mutant_job,RUN)
mutant_empty :=
mutant_space := $(mutant_empty) $(mutant_empty)
mutant_comma := ,
mutant_job = sed -e "s|@NAME@|$(1)|" -e "s|@THREADS@|$(mutant_threads)|" -e "s|@BUDGET@|$(mutant_budget)|" \
	-e "s|@LIBERTY@|$(subst $(mutant_space),$(mutant_comma)$(mutant_space),$(patsubst %,'%',$(mutant_libs)))|" tools/mutant_proofs/capture_read.yaml

# run and excerpt: $(call mutant_run,RUN,EXIT,EXCERPT,TARGET)
# The checker refuses a path through a link, so it runs in the physical folder. Exit 2 is no
# answer and can hide a real difference, so only the expected exit passes.
mutant_run = excerpt=$(CURDIR)/$(3); cd -P $(mutant_dir)/$(1) && start=$$(date +%s); \
	$(EQUIVALENCE) $(1).yaml > $(1).out 2>&1; status=$$?; \
	{ echo "make $(4): $(EQUIVALENCE) $(1).yaml in $(mutant_dir)/$(1), exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E 'generated-by|Found difference|diagnosis|Verdict' $(1).out | grep -v 'suspect:' | \
	sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | tail -n 9; } > $$excerpt; \
	cat $$excerpt; test $$status -eq $(2)

# one check: $(call mutant_check,NAME,PATCH,RUN,EXIT,EXCERPT,TARGET)
define mutant_check
rm -rf $(mutant_dir)/$(3)
mkdir -p $(mutant_dir)/$(3)/inputs
$(call mutant_reference,$(1),$(mutant_files.$(1)),$(mutant_dir)/$(3)/inputs/golden.v)
patch -s -o - $(mutant_file.$(1)) $(2) > $(mutant_dir)/$(3)/$(notdir $(mutant_file.$(1)))
$(call mutant_reference,$(1),$(patsubst $(mutant_file.$(1)),$(mutant_dir)/$(3)/$(notdir $(mutant_file.$(1))),$(mutant_files.$(1))),$(mutant_dir)/$(3)/words.v)
$(call mutant_lower,$(mutant_dir)/$(3))
$(call mutant_job,$(3)) > $(mutant_dir)/$(3)/$(3).yaml
$(call mutant_run,$(3),$(4),$(5),$(6))
endef

.PHONY: mutant-proofs mutant-proofs-fault $(addprefix mutant-proof-,$(mutant_names)) $(addprefix mutant-fault-,$(mutant_names))
mutant-proofs: $(addprefix mutant-proof-,$(mutant_names))
mutant-proofs-fault: $(addprefix mutant-fault-,$(mutant_names))

$(addprefix mutant-proof-,$(mutant_names)): mutant-proof-%:
	$(call mutant_check,$*,$(mutant_patch.$*),$*,0,tools/mutant_proofs/$*.report.txt,mutant-proofs)

# the same job on a candidate that changes an output, which must end as not equivalent
$(addprefix mutant-fault-,$(mutant_names)): mutant-fault-%:
	$(call mutant_check,$*,$(mutant_fault.$*),$*_fault,1,tools/mutant_proofs/$*.fault.txt,mutant-proofs-fault)
