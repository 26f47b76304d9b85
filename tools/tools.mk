# pinned thread counts
THREADS := 8

# synthesis: $(SYNTHESIS) LEVEL NETLIST REPORT_DIR THREADS RTL_FILES..
SYNTHESIS := gatesyn tools/synth.tcl

# place and route: $(LAYOUT) LOG SCRIPT, with LEVEL and BUILD in the environment
LAYOUT = laypnr -exit -no_splash -threads $(THREADS) -log

# options of the router's own, which the flow scripts take from here
export LAYOUT_HOOKS := tools/hooks

# simulation: $(SIMULATION) -f FILES --top BENCH --seed N
SIMULATION := poppy sim

# equivalence: $(EQUIVALENCE) JOB
EQUIVALENCE := eqcheck --config

# versions, for the stage stamps
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)

# flat timing and parasitic estimates: $(TIMING) LOG SCRIPT, with fewer threads, as they run
# beside other jobs
TIMING_THREADS := 4
TIMING = laypnr -exit -no_splash -threads $(TIMING_THREADS) -log
