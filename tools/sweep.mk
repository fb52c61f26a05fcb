# ------------------------------------------------------------------
# sweep.mk  Bench build of the start-edge sweep
# ------------------------------------------------------------------

# $(call sweep_build,FILE_LIST,OBJ_DIR,LOG) builds the testbench with
# Verilator through Poppy into OBJ_DIR/Vrhea_atu_tb. Sign-off builds its
# own bench with Verilator too, under options and cell models of its own.
# The plusargs of each run set the clk period and the pclk phase.
define sweep_build
rm -rf $(2) && mkdir -p $(2)
$(VERILATE) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rhea_atu_tb \
    -f $(1) -Mdir $(2) -j $(THREADS) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
