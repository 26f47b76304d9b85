# four-state simulation: $(call simulate,DEFINES,FILES,BENCH,PLUSARGS)
SIMULATION_THREADS := 4
simulate = $(SIMULATION) --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) \
	$(addprefix -D,$(1)) $(2) --top $(3) --seed 1 $(4)

# netlists, untimed on the kit's cell models
# The models' specify blocks hold zero delays and timing checks only, so they are left out.
simulate_gates = $(call simulate,$(1),-nospecify $(2),$(3),$(4))

# from a random start of one module's registers: $(call simulate_from,DEFINES,FILES,BENCH,PLUSARGS,MODULE,START)
simulate_from = $(call simulate,$(1),$(2),$(3),$(4)) --two-state=random:$(6) --two-state-module $(5)
