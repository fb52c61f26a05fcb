# ------------------------------------------------------------------
# sim.mk  Simulator runs of the scan and reset benches
# ------------------------------------------------------------------

SIM_VERSION = $(shell $(POPPY) --version)
SIM_WALL_S ?= 300

# ------------------------------------------------------------------
# Untimed netlist run
# ------------------------------------------------------------------
# $(call netlist_sim,LOG,TOP,FILES) compiles and runs the bench TOP in
# four states with specify blocks off. The SRAM models carry no time
# unit, so they take the bench's. The exit status and the wall time are
# appended to LOG for the verdict scripts, so the line itself never
# stops make and a crash or time-out is judged from the log.
define netlist_sim
start=$$(date +%s); \
{ timeout $(SIM_WALL_S) $(SIMULATE) -nospecify --timescale 1ns/1ps --threads $(THREADS) --top $(2) $(3); \
  echo "simulator exit $$?"; } > $(1) 2>&1; \
echo "simulator time $$(( $$(date +%s) - start )) s" >> $(1)
endef
