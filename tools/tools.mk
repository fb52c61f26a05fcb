# ------------------------------------------------------------------
# tools.mk  Command lines of synthesis, layout, simulation, equivalence
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Tools and threads
# ------------------------------------------------------------------
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Every run is pinned to the same eight cores.
CPUS    ?= 0-7
THREADS ?= 8
PIN     := taskset -c $(CPUS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# $(SYNTHESIZE) DESIGN_JSON SDC OUT_DIR
SYNTHESIZE = $(PIN) $(GATESYN) tools/synth.tcl

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# $(LAYOUT) SCRIPT runs one flow stage or check in the router's shell.
LAYOUT = $(PIN) $(LAYPNR) -threads $(THREADS) -no_splash -exit

# ------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------
# $(SIMULATE) -f FILES --top TOP --seed N; $(VERILATE) takes Verilator's options.
SIMULATE = $(PIN) $(POPPY) sim
VERILATE = $(PIN) $(POPPY) verilate
# $(PROVE) JOB_FILE
PROVE    = $(PIN) $(EQCHECK) --config
