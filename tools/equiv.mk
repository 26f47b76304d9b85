REFERENCE := gatesyn ref
EQUIVALENCE_VERSION = $(shell eqcheck --version 2>&1 | head -1)

equiv_dir := build/adccal_tile/equiv
equiv_stage := 3_place

# slow-corner libraries, as synthesis reads them
equiv_libs = $(shell printf '%s\n' 'source flow/lib/kit.tcl' 'source flow/adccal_tile/setup.tcl' 'puts [kit_libs $$vts SS]' | tclsh)

empty :=
space := $(empty) $(empty)
comma := ,

# job file: $(call equiv_job,NETLIST,NAME)
equiv_job = sed -e "s|@NETLIST@|$(1)|" -e "s|@NAME@|$(2)|" -e "s|@THREADS@|$(THREADS)|" \
	-e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(equiv_libs)))|" tools/adccal_tile.equiv.yaml

# run: $(call equiv_run,NAME,EXIT)
# The checker refuses a path through a link, so it runs in the physical folder and reads
# its inputs below it. A proof is exit 0 alone, because 2 can hide a real difference.
equiv_run = cd -P $(equiv_dir) && { $(EQUIVALENCE) $(1).yaml > $(1).out 2>&1; status=$$?; tail -n 1 $(1).out; test $$status -eq $(2); }

build/adccal_tile/equiv.stamp: build/adccal_tile/$(equiv_stage).odb build/adccal_tile/1_synth.v FORCE
	$(call stamp,$< build/adccal_tile/1_synth.v $(adccal_tile_rtl) tools/equiv.mk tools/equiv_netlist.tcl tools/adccal_tile.equiv.yaml flow/adccal_tile/setup.tcl flow/lib/kit.tcl,$(REFERENCE) $(EQUIVALENCE) $(THREADS) $(TOOL_VERSIONS) $(EQUIVALENCE_VERSION))

build/adccal_tile/equiv.pass: build/adccal_tile/equiv.stamp
	rm -rf $@ $(equiv_dir)
	mkdir -p $(equiv_dir)/inputs

# placed netlist, and the copy without scan outputs and taps
	LEVEL=adccal_tile BUILD=build/adccal_tile STAGE=$(equiv_stage) OUT=$(equiv_dir) \
		$(LAYOUT) $(equiv_dir)/netlist.log tools/equiv_netlist.tcl > /dev/null \
		|| { tail -20 $(equiv_dir)/netlist.log; exit 1; }

# reference from the RTL
	$(REFERENCE) --top adccal_tile $(addprefix --lib ,$(equiv_libs)) --remove-port scan_out \
		--findings $(equiv_dir)/reference.findings -o $(equiv_dir)/inputs/reference.v $(adccal_tile_rtl) \
		> $(equiv_dir)/reference.log 2>&1 || { tail -20 $(equiv_dir)/reference.log; exit 1; }
	cp -r build/adccal_tile/synth/stages $(equiv_dir)/inputs/stages

# proof
	$(call equiv_job,compared.v,equiv) > $(equiv_dir)/equiv.yaml
	$(call equiv_run,equiv,0)
	tail -n 1 $(equiv_dir)/equiv.out > $@

.PHONY: adccal_tile-equiv adccal_tile-equiv-fault
adccal_tile-equiv: build/adccal_tile/equiv.pass

# the same proof on a copy with one gate's inputs swapped, which must end as not equivalent
adccal_tile-equiv-fault: build/adccal_tile/equiv.pass
	tclsh tests/cases/swap_gate_input.tcl $(equiv_dir)/inputs/compared.v $(equiv_dir)/inputs/swapped.v
	$(call equiv_job,swapped.v,fault) > $(equiv_dir)/fault.yaml
	$(call equiv_run,fault,1)
