# ------------------------------------------------------------------
# Makefile  Build of the rhea_atu block
# ------------------------------------------------------------------

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan place ci-flow picture clean

# ------------------------------------------------------------------
# Folders and inputs
# ------------------------------------------------------------------
BUILD_DIR   := build
KIT_DIR     := $(BUILD_DIR)/kit
SYNTH_DIR   := $(BUILD_DIR)/synth
FLOW_DIR    := $(BUILD_DIR)/flow
REPORT_DIR  := $(FLOW_DIR)/reports
LOG_DIR     := $(FLOW_DIR)/logs

DESIGN_JSON := design.json
FUNC_SDC    := constraints/rhea_atu_func.sdc
RTL_FILES   := $(wildcard rtl/*.sv)
SDC_FILES   := $(wildcard constraints/*.sdc)
SETTINGS    := flow/settings.tcl
TECH_LEF    := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
NETLIST     := $(SYNTH_DIR)/rhea_atu.v

OPENROAD    ?= openroad

export KIT_DIR FLOW_DIR NETLIST FUNC_SDC THREADS

# Runs one layout script with its log; the log's tail shows on failure.
# $(call layout_step,SCRIPT,LOG_NAME[,ENVIRONMENT])
define layout_step
@mkdir -p $(LOG_DIR) $(REPORT_DIR)
$(3) $(LAYOUT) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -40 $(LOG_DIR)/$(2).log; exit 1; }
endef

all: place

# ------------------------------------------------------------------
# Seven-layer kit
# ------------------------------------------------------------------
kit: $(TECH_LEF)

$(TECH_LEF): kit/derive_kit.tcl
	tclsh kit/derive_kit.tcl $(KIT_DIR)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synth: $(NETLIST) $(SYNTH_DIR)/vt_share.txt

$(NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SETTINGS) | $(TECH_LEF)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(DESIGN_JSON) $(FUNC_SDC) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/vt_share.txt: $(NETLIST) checks/vt_share.tcl
	tclsh checks/vt_share.tcl $< $@

# ------------------------------------------------------------------
# Floorplan, scan swap and placement
# ------------------------------------------------------------------
floorplan: $(FLOW_DIR)/1_floorplan.odb $(REPORT_DIR)/track_share.txt

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(SETTINGS) $(SDC_FILES) $(TECH_LEF)
	$(call layout_step,flow/floorplan.tcl,1_floorplan)
	@cat $(REPORT_DIR)/floorplan.txt

$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call layout_step,flow/scan_swap.tcl,2_scan_swap)

$(FLOW_DIR)/3_global_place.odb: $(FLOW_DIR)/2_scan_swap.odb flow/global_place.tcl
	$(call layout_step,flow/global_place.tcl,3_global_place)
	@cat $(REPORT_DIR)/scan_chains.txt

$(FLOW_DIR)/4_detail_place.odb: $(FLOW_DIR)/3_global_place.odb flow/detail_place.tcl
	$(call layout_step,flow/detail_place.tcl,4_detail_place)
	@head -2 $(REPORT_DIR)/detail_place_timing.txt

$(FLOW_DIR)/4_detail_place.def $(FLOW_DIR)/4_detail_place.v: $(FLOW_DIR)/4_detail_place.odb

$(REPORT_DIR)/ir_place.txt: $(FLOW_DIR)/4_detail_place.odb flow/ir_place.tcl
	$(call layout_step,flow/ir_place.tcl,5_ir_place)
	@cat $@

place: $(FLOW_DIR)/4_detail_place.odb $(REPORT_DIR)/ir_place.txt $(REPORT_DIR)/floorplan_check_detail.txt \
       $(REPORT_DIR)/track_share.txt $(REPORT_DIR)/vt_share_placed.txt $(FLOW_DIR)/4_detail_place.png

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------
$(REPORT_DIR)/track_share.txt: $(FLOW_DIR)/1_floorplan.odb checks/track_share.tcl
	$(call layout_step,checks/track_share.tcl,track_share,DB=$< REPORT=$@)
	@cat $@

$(REPORT_DIR)/floorplan_check_global.txt: $(FLOW_DIR)/3_global_place.odb checks/floorplan_check.tcl
	$(call layout_step,checks/floorplan_check.tcl,floorplan_check_global,DB=$< REPORT=$@)
	@tail -1 $@

$(REPORT_DIR)/floorplan_check_detail.txt: $(FLOW_DIR)/4_detail_place.odb checks/floorplan_check.tcl
	$(call layout_step,checks/floorplan_check.tcl,floorplan_check_detail,DB=$< REPORT=$@)
	@tail -1 $@

$(REPORT_DIR)/vt_share_placed.txt: $(FLOW_DIR)/4_detail_place.v checks/vt_share.tcl
	tclsh checks/vt_share.tcl $< $@

# ------------------------------------------------------------------
# Picture of the placed design
# ------------------------------------------------------------------
picture: $(FLOW_DIR)/4_detail_place.png

$(FLOW_DIR)/4_detail_place.png: $(FLOW_DIR)/4_detail_place.def flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------
# Continuous integration: the flow through global placement
# ------------------------------------------------------------------
ci-flow: synth $(FLOW_DIR)/3_global_place.odb $(REPORT_DIR)/track_share.txt \
         $(REPORT_DIR)/floorplan_check_global.txt

# ------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------
clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
