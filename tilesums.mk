# the tile's drained sums against the bench's own reference
tile_sums_dir := build/tile_sums
TILE_SUMS_RTL ?= rtl
TILE_SUMS_FAULT ?= tests/cases/tile_late_carry.patch
TILE_SUMS_PLUSARGS ?=
tile_sums_sources := adccal_pkg.sv adccal_clock_gate.sv adccal_tile_accumulator.sv adccal_tile_slice.sv adccal_tile.sv
tile_sums_bench := scripts/sim_cells.sv model/adccal_model.sv scripts/tile_sums_tb.sv

# run: $(call tile_sums_run,RTL_FOLDER,LOG)
tile_sums_run = mkdir -p $(dir $(2)); start=$$(date +%s); \
	timeout 900 $(call simulate,,$(addprefix $(1)/,$(tile_sums_sources)) $(tile_sums_bench),tile_sums_tb,$(TILE_SUMS_PLUSARGS)) > $(2) 2>&1; status=$$?; \
	grep -h 'BENCH FAIL' $(2) | head -5; \
	echo "tile sums: exit $$status, $$(tail -n 1 $(2)), $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && tail -n 1 $(2) | grep -q '^BENCH PASS$$'

.PHONY: tile-sums tile-sums-fault
tile-sums:
	@$(call tile_sums_run,$(TILE_SUMS_RTL),$(tile_sums_dir)/tile_sums.log)

# A patched copy of the tile must fail on a drained sum. A run that ends without such a
# failure, such as a copy that does not compile, counts as not found.
tile-sums-fault:
	@test -f $(TILE_SUMS_FAULT) || { echo "tile sums fault: no patch $(TILE_SUMS_FAULT)"; exit 1; }
	rm -rf $(tile_sums_dir)/fault
	mkdir -p $(tile_sums_dir)/fault/rtl
	cp $(addprefix $(TILE_SUMS_RTL)/,$(tile_sums_sources)) $(tile_sums_dir)/fault/rtl/
	patch -s -p0 -d $(tile_sums_dir)/fault < $(TILE_SUMS_FAULT)
	@if ( $(call tile_sums_run,$(tile_sums_dir)/fault/rtl,$(tile_sums_dir)/fault/tile_sums.log) ); \
		then echo "tile sums fault: not found"; exit 1; \
	elif grep -q '^BENCH FAIL drain_sum' $(tile_sums_dir)/fault/tile_sums.log; \
		then echo "tile sums fault: found, $$(grep -h -m 1 '^BENCH FAIL drain_sum' $(tile_sums_dir)/fault/tile_sums.log)"; \
	else echo "tile sums fault: not found, the run gave no mismatch"; exit 1; fi
