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

# Version lines, hashed into the stamps of the stages each tool runs
SYNTH_VERSION  = $(shell $(GATESYN) --version)
LAYOUT_VERSION = $(shell $(LAYPNR) --version)
PROVE_VERSION  = $(shell $(EQCHECK) --version)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# $(SYNTHESIZE) DESIGN_JSON SDC OUT_DIR
SYNTHESIZE = $(PIN) $(GATESYN) tools/synth.tcl
# $(SYNTH_SUMMARY) LOG prints the line with cells, area and the clock estimate.
SYNTH_SUMMARY = grep -h "FLOW-040"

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
# $(PROVE_RTL) DESIGN_JSON NETLIST STAGES_DIR OUT_DIR proves a layout
# netlist equal to the RTL, with scan held off.
EQUIV_SCRIPT := tools/equiv.tcl
PROVE_RTL = $(PIN) env GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) tclsh $(EQUIV_SCRIPT)
