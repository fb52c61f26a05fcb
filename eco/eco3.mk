# ------------------------------------------------------------------
# eco3.mk  Functional ECO 3 on release 1.4 (level rhea_atu_eco3)
# ------------------------------------------------------------------
# ECO 3 clears the forced scrub read in the cycle after each scrub grant
# and times scan_en in the scan mode. The RTL and testbench changes are
# patches applied to copies after ECO 2's; the layout is a script on
# the routed database of release 1.4.

.PHONY: eco3 eco3-src eco3-synth eco3-bench eco3-design eco3-layout eco3-final eco3-checks eco3-views \
        eco3-path-classes eco3-signoff eco3-release eco3-build eco3-signoff-build eco3-release-build eco3-drc-draws

ECO3_NAME      := rhea_atu_eco3
ECO3_DIR       := $(BUILD_DIR)/eco3
ECO3_SRC       := $(ECO3_DIR)/src
ECO3_JSON      := eco/rhea_atu_eco3.json
ECO3_CONFIG    := signoff/rhea_atu_eco3.toml
ECO3_PATCHES   := $(ECO2_PATCHES) eco/rhea_atu_eco3_rtl.patch $(wildcard eco/rhea_atu_eco3_model.patch) \
                  eco/rhea_atu_eco3_tb.patch
ECO3_SHIFT_SDC := constraints/rhea_atu_eco3_shift.sdc
ECO3_SDC_FILES := constraints/rhea_atu_common.sdc constraints/rhea_atu_func.sdc $(ECO3_SHIFT_SDC)
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_NETLIST   := $(ECO3_SYNTH_DIR)/rhea_atu.v
ECO3_FLOW_DIR  := $(ECO3_DIR)/flow
ECO3_REPORTS   := $(ECO3_FLOW_DIR)/reports
ECO3_VIEW_DIR  := $(ECO3_DIR)/views
ECO3_SIM_DIR   := $(ECO3_DIR)/sim
ECO3_START_DB  := $(ECO2_FLOW_DIR)/7_eco.odb
ECO3_START_DEF := $(ECO2_FLOW_DIR)/final.def
ECO3_FINAL     := $(ECO3_FLOW_DIR)/final.v
ECO3_INPUTS    := $(SETTINGS) $(ECO3_SDC_FILES) $(SDC_HELPER) $(KIT_FILES) $(SPARE_SETTINGS)
ECO3_ENV       := GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO3_FLOW_DIR) SHIFT_SDC=$(ECO3_SHIFT_SDC)

# The base and ECO 2 are built in their own make first; the ECO's rules
# then read release 1.4's final database.
eco3: spare-layout eco2-src eco3-src
	+$(MAKE) --no-print-directory eco3-build

eco3-build: eco3-final eco3-checks eco3-views $(ECO3_FLOW_DIR)/eco3_cells.png

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------
eco3-src: $(ECO3_SRC)/applied.txt

$(STAMP_DIR)/eco3_src: $(RTL_FILES) $(wildcard tb/*.sv) model/rhea_atu_model_pkg.sv $(ECO3_PATCHES) FORCE
	$(refresh_stamp)

$(ECO3_SRC)/applied.txt $(ECO3_SRC)/rtl.txt &: $(STAMP_DIR)/eco3_src
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/model
	cp -r rtl tb $(ECO3_SRC)/
	cp model/rhea_atu_model_pkg.sv $(ECO3_SRC)/model/
	for patch in $(ECO3_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO3_SRC) < $$patch || exit 1; done
	cd $(ECO3_SRC) && sha256sum rtl/*.sv > rtl.txt && sha256sum rtl/*.sv tb/*.sv model/*.sv > applied.txt

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------
# The base's script and settings, so that equivalence proves the routed
# ECO netlist against the changed design.
eco3-synth: $(ECO3_NETLIST)

$(STAMP_DIR)/eco3_synth: $(ECO3_SRC)/rtl.txt $(ECO3_JSON) $(SDC_FILES) $(SDC_HELPER) tools/synth.tcl \
                         $(SETTINGS) $(KIT_FILES) FORCE
	$(call refresh_stamp,$(SYNTH_VERSION))

$(ECO3_NETLIST): $(STAMP_DIR)/eco3_synth
	@mkdir -p $(ECO3_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO3_JSON) $(FUNC_SDC) $(ECO3_SYNTH_DIR) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(ECO3_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO3_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------
# Sign-off's lock, design and bench of the ECO
# ------------------------------------------------------------------
# Lock and design alone go into make test: sign-off compiles the bench's
# main process in about 2,200 s, which CI cannot take.
eco3-design: $(SIGNOFF_DIR)/eco3_design.verdict
eco3-bench: $(SIGNOFF_DIR)/eco3_bench.verdict

$(STAMP_DIR)/eco3_bench: $(ECO3_SRC)/applied.txt $(ECO3_JSON) $(wildcard sram/*.sv) $(SIGNOFF_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

$(SIGNOFF_DIR)/eco3_design.verdict: $(STAMP_DIR)/eco3_bench
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF) run $(ECO3_CONFIG) -j $(THREADS) --only lock,design \
	    --out $(SIGNOFF_DIR)/eco3_design 2>&1 | tee $(SIGNOFF_DIR)/eco3_design.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco3_design/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@cat $@

$(SIGNOFF_DIR)/eco3_bench.verdict: $(STAMP_DIR)/eco3_bench
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF) run $(ECO3_CONFIG) -j $(THREADS) --only lock,design,bench \
	    --out $(SIGNOFF_DIR)/eco3_bench 2>&1 | tee $(SIGNOFF_DIR)/eco3_bench.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco3_bench/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@cat $@

# ------------------------------------------------------------------
# Layout and finish
# ------------------------------------------------------------------
eco3-layout: $(ECO3_FLOW_DIR)/7_eco.odb
eco3-final: $(ECO3_FLOW_DIR)/final.gds

$(STAMP_DIR)/eco3_layout: $(ECO3_START_DB) eco/eco3_layout.tcl $(ECO3_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO3_FLOW_DIR)/7_eco.odb: $(STAMP_DIR)/eco3_layout
	@mkdir -p $(ECO3_REPORTS)
	cp $(SPARE_DIR)/flow/reports/floorplan.txt $(ECO3_REPORTS)/floorplan.txt
	$(ECO3_ENV) START_DB=$(ECO3_START_DB) $(LAYOUT) eco/eco3_layout.tcl > $(ECO3_FLOW_DIR)/eco3_layout.log 2>&1 \
	    || { tail -40 $(ECO3_FLOW_DIR)/eco3_layout.log; exit 1; }
	@tail -3 $(ECO3_FLOW_DIR)/eco3_layout.log

$(STAMP_DIR)/eco3_final: $(ECO3_FLOW_DIR)/7_eco.odb flow/8_final.tcl flow/8_gds.py flow/picture.tcl $(ECO3_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO3_FLOW_DIR)/final.def $(ECO3_FLOW_DIR)/final.v $(ECO3_FLOW_DIR)/final.gds $(ECO3_FLOW_DIR)/final.png &: \
        $(STAMP_DIR)/eco3_final
	$(ECO3_ENV) $(LAYOUT) flow/8_final.tcl > $(ECO3_FLOW_DIR)/8_final.log 2>&1 \
	    || { tail -40 $(ECO3_FLOW_DIR)/8_final.log; exit 1; }

# The picture of the ECO's cells is drawn from the final DEF with ECO 1's
# drawing script, which takes the cell lines of the stage's report.
$(ECO3_FLOW_DIR)/eco3_cells.png: $(ECO3_FLOW_DIR)/final.def eco/eco1_picture.py
	python3 eco/eco1_picture.py $(ECO3_REPORTS)/floorplan.txt $(ECO3_FLOW_DIR)/final.def \
	    $(ECO3_REPORTS)/eco3_patch.txt $@

# ------------------------------------------------------------------
# Project checks on the ECO's layout
# ------------------------------------------------------------------
# $(call eco3_layout_check,SCRIPT,NAME) runs a block layout check on the ECO's database.
define eco3_layout_check
$(ECO3_ENV) DB=$(ECO3_FLOW_DIR)/7_eco.odb REPORT=$(ECO3_REPORTS)/$(2).txt $(LAYOUT) $(1) \
    > $(ECO3_FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(ECO3_FLOW_DIR)/$(2).log; exit 1; }
@tail -1 $(ECO3_REPORTS)/$(2).txt
endef

# The floorplan is the base's, held by the frozen check, so its
# placement-stage check does not run here.
ECO3_CHECKS := $(addprefix $(ECO3_REPORTS)/,track_share.txt clock_tree.txt vt_share_final.txt \
               gds_layers.txt) $(addprefix $(ECO3_DIR)/reports/,scan_shift.txt reset_four_state.txt) \
               $(ECO3_DIR)/equiv_routed/equiv.txt

eco3-checks: $(ECO3_CHECKS)

$(STAMP_DIR)/eco3_layout_checks: $(ECO3_FLOW_DIR)/7_eco.odb checks/track_share.tcl checks/clock_tree.tcl \
                                 $(ECO3_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO3_REPORTS)/track_share.txt: $(STAMP_DIR)/eco3_layout_checks
	$(call eco3_layout_check,checks/track_share.tcl,track_share)

$(ECO3_REPORTS)/clock_tree.txt: $(STAMP_DIR)/eco3_layout_checks
	$(call eco3_layout_check,checks/clock_tree.tcl,clock_tree)

$(ECO3_REPORTS)/vt_share_final.txt: $(ECO3_FINAL) checks/vt_share.tcl
	tclsh checks/vt_share.tcl $(ECO3_FINAL) $@

$(ECO3_REPORTS)/gds_layers.txt: $(ECO3_FLOW_DIR)/final.gds checks/gds_layers.py
	$(PYTHON_EXE) checks/gds_layers.py $(ECO3_FLOW_DIR)/final.gds $@ > $(ECO3_FLOW_DIR)/gds_layers.log 2>&1 \
	    || { cat $(ECO3_FLOW_DIR)/gds_layers.log; exit 1; }
	@tail -1 $@

# ---------------------------------------------------------------- scan shift and reset
$(STAMP_DIR)/eco3_scan_shift: $(ECO3_FINAL) checks/scan_chains.py tests/scan/scan_shift_tb.sv $(SIM_INPUTS) FORCE
	$(call refresh_stamp,$(SIM_VERSION) $(SCAN_SEED))

$(ECO3_DIR)/reports/scan_shift.txt: $(STAMP_DIR)/eco3_scan_shift
	@rm -f $@
	rm -rf $(ECO3_SIM_DIR)/scan && mkdir -p $(ECO3_SIM_DIR)/scan
	$(call scan_shift,$(ECO3_FINAL),$(ECO3_SIM_DIR)/scan)
	$(PYTHON_EXE) checks/scan_chains.py report $(ECO3_SIM_DIR)/scan $(ECO3_SIM_DIR)/scan/scan_shift.log \
	    $(ECO3_SIM_DIR)/scan/scan_shift.txt
	@mkdir -p $(@D) && cp $(ECO3_SIM_DIR)/scan/scan_shift.txt $@

$(STAMP_DIR)/eco3_reset_x: $(ECO3_NETLIST) $(ECO3_FINAL) checks/reset_four_state.py tests/reset/reset_four_state_tb.sv \
                           $(SIM_INPUTS) FORCE
	$(call refresh_stamp,$(SIM_VERSION))

$(ECO3_DIR)/reports/reset_four_state.txt: $(STAMP_DIR)/eco3_reset_x
	@rm -f $@
	rm -rf $(ECO3_SIM_DIR)/reset && mkdir -p $(ECO3_SIM_DIR)/reset
	$(PYTHON_EXE) checks/gate_cells.py $(ECO3_SIM_DIR)/reset/cells $(ECO3_NETLIST) $(ECO3_FINAL)
	$(call reset_run,$(ECO3_NETLIST),$(ECO3_SIM_DIR)/reset,synthesized)
	$(call reset_run,$(ECO3_FINAL),$(ECO3_SIM_DIR)/reset,routed)
	$(PYTHON_EXE) checks/reset_four_state.py report $(ECO3_SIM_DIR)/reset/reset_four_state.txt \
	    synthesized=$(ECO3_NETLIST):$(ECO3_SIM_DIR)/reset/synthesized.log \
	    routed=$(ECO3_FINAL):$(ECO3_SIM_DIR)/reset/routed.log
	@mkdir -p $(@D) && cp $(ECO3_SIM_DIR)/reset/reset_four_state.txt $@

# ---------------------------------------------------------------- routed equivalence
$(STAMP_DIR)/eco3_equiv_routed: $(ECO3_FINAL) $(ECO3_NETLIST) $(ECO3_JSON) $(ECO3_SRC)/applied.txt $(EQUIV_SCRIPT) FORCE
	$(call refresh_stamp,$(SYNTH_VERSION) $(PROVE_VERSION))

$(ECO3_DIR)/equiv_routed/equiv.txt: $(STAMP_DIR)/eco3_equiv_routed
	$(PROVE_RTL) $(ECO3_JSON) $(ECO3_FINAL) $(ECO3_SYNTH_DIR)/stages $(ECO3_DIR)/equiv_routed \
	    > $(ECO3_DIR)/equiv_routed.log 2>&1 || { tail -30 $(ECO3_DIR)/equiv_routed.log; exit 1; }
	@tail -1 $@

# ------------------------------------------------------------------
# Hand-off views of the ECO
# ------------------------------------------------------------------
ECO3_VIEW_FILES := $(addprefix $(ECO3_VIEW_DIR)/rhea_atu,.lef .v .gds $(VIEW_MODES:%=_%.sdc) \
                   $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef))
ECO3_VIEW_KIT   := $(ECO3_VIEW_DIR)/kit/derive_kit.tcl $(ECO3_VIEW_DIR)/tests/kit/check_kit.tcl

eco3-views: $(ECO3_VIEW_DIR)/views_check.txt

$(STAMP_DIR)/eco3_views: $(ECO3_FLOW_DIR)/7_eco.odb flow/9_views.tcl $(ECO3_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO3_VIEW_DIR)/rhea_atu.lef $(ECO3_VIEW_DIR)/rhea_atu.v &: $(STAMP_DIR)/eco3_views
	@mkdir -p $(ECO3_VIEW_DIR)/logs
	$(ECO3_ENV) VIEW_DIR=$(ECO3_VIEW_DIR) $(LAYOUT) flow/9_views.tcl \
	    > $(ECO3_VIEW_DIR)/logs/abstract.log 2>&1 || { tail -40 $(ECO3_VIEW_DIR)/logs/abstract.log; exit 1; }

# Each corner's timing view is written in a session of its own.
$(ECO3_VIEW_DIR)/rhea_atu_%.lib $(ECO3_VIEW_DIR)/rhea_atu_%.spef: $(STAMP_DIR)/eco3_views
	@mkdir -p $(ECO3_VIEW_DIR)/logs
	$(ECO3_ENV) VIEW_DIR=$(ECO3_VIEW_DIR) VIEW_CORNER=$* $(LAYOUT) flow/9_views.tcl \
	    > $(ECO3_VIEW_DIR)/logs/$*.log 2>&1 || { tail -40 $(ECO3_VIEW_DIR)/logs/$*.log; exit 1; }
	@tail -1 $(ECO3_VIEW_DIR)/logs/$*.log

$(ECO3_VIEW_DIR)/rhea_atu_%.sdc: $(STAMP_DIR)/eco3_views $(ECO3_VIEW_DIR)/rhea_atu_SS.spef
	@mkdir -p $(ECO3_VIEW_DIR)/logs
	$(ECO3_ENV) VIEW_DIR=$(ECO3_VIEW_DIR) VIEW_MODE=$* $(LAYOUT) flow/9_views.tcl \
	    > $(ECO3_VIEW_DIR)/logs/$*.log 2>&1 || { tail -40 $(ECO3_VIEW_DIR)/logs/$*.log; exit 1; }

$(ECO3_VIEW_DIR)/rhea_atu.gds: $(ECO3_FLOW_DIR)/final.gds
	@mkdir -p $(ECO3_VIEW_DIR)
	cp $< $@

$(ECO3_VIEW_DIR)/kit/derive_kit.tcl: kit/derive_kit.tcl
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_VIEW_DIR)/tests/kit/check_kit.tcl: tests/kit/check_kit.tcl
	@mkdir -p $(@D)
	cp $< $@

$(STAMP_DIR)/eco3_views_manifest: $(ECO3_VIEW_FILES) $(ECO3_VIEW_KIT) $(ECO3_FLOW_DIR)/7_eco.odb \
                                  $(ECO3_FLOW_DIR)/final.def $(ECO3_START_DEF) checks/views_manifest.py FORCE
	$(refresh_stamp)

$(ECO3_VIEW_DIR)/MANIFEST.txt: $(STAMP_DIR)/eco3_views_manifest
	python3 checks/views_manifest.py $(ECO3_VIEW_DIR) $(ECO3_FLOW_DIR) $@ $(ECO3_START_DEF)

$(STAMP_DIR)/eco3_views_check: $(ECO3_VIEW_FILES) $(ECO3_VIEW_KIT) $(ECO3_VIEW_DIR)/MANIFEST.txt checks/views_check.py \
                               checks/gds_layers.py $(SIGNOFF_FILES) FORCE
	$(refresh_stamp)

$(ECO3_VIEW_DIR)/views_check.txt: $(STAMP_DIR)/eco3_views_check
	$(PYTHON_EXE) checks/views_check.py $(ECO3_VIEW_DIR) $@ > $(ECO3_VIEW_DIR)/logs/views_check.log 2>&1 \
	    || { cat $(ECO3_VIEW_DIR)/logs/views_check.log; exit 1; }
	@cat $@

# ------------------------------------------------------------------
# Worst paths by class on the ECO's layout
# ------------------------------------------------------------------
eco3-path-classes: $(ECO3_REPORTS)/path_classes.txt

$(CLASS_CORNERS:%=$(STAMP_DIR)/eco3_path_classes_%): $(STAMP_DIR)/eco3_path_classes_%: $(ECO3_FLOW_DIR)/7_eco.odb \
        $(ECO3_VIEW_DIR)/rhea_atu_%.spef checks/path_classes.tcl $(ECO3_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(CLASS_CORNERS:%=$(ECO3_REPORTS)/path_classes_%.txt): $(ECO3_REPORTS)/path_classes_%.txt: \
        $(STAMP_DIR)/eco3_path_classes_%
	$(ECO3_ENV) CORNER=$* DB=$(ECO3_FLOW_DIR)/7_eco.odb SPEF=$(ECO3_VIEW_DIR)/rhea_atu_$*.spef \
	    REPORT=$(ECO3_REPORTS) $(LAYOUT) checks/path_classes.tcl > $(ECO3_FLOW_DIR)/path_classes_$*.log 2>&1 \
	    || { tail -30 $(ECO3_FLOW_DIR)/path_classes_$*.log; exit 1; }
	@tail -1 $@

$(ECO3_REPORTS)/path_classes.txt: $(CLASS_CORNERS:%=$(ECO3_REPORTS)/path_classes_%.txt) checks/path_classes_report.py
	python3 checks/path_classes_report.py $(ECO3_REPORTS)/path_classes_SS.txt $(ECO3_REPORTS)/path_classes_FF.txt $@ \
	    > $(ECO3_FLOW_DIR)/path_classes.log || { cat $(ECO3_FLOW_DIR)/path_classes.log; exit 1; }
	@tail -1 $@

# ------------------------------------------------------------------
# Sign-off runs of the ECO
# ------------------------------------------------------------------
eco3-signoff: spare-layout eco2-src eco3-src
	+$(MAKE) --no-print-directory eco3-signoff-build

eco3-release: spare-layout eco2-src eco3-src
	+$(MAKE) --no-print-directory eco3-release-build

eco3-signoff-build: $(SIGNOFF_DIR)/eco3_whole.verdict
eco3-release-build: $(SIGNOFF_DIR)/eco3_release.verdict

$(STAMP_DIR)/eco3_whole: $(ECO3_FLOW_DIR)/final.def $(ECO3_FLOW_DIR)/final.gds $(ECO3_NETLIST) $(ECO3_START_DEF) \
                         $(ECO3_JSON) $(ECO3_SRC)/applied.txt $(SIGNOFF_FILES) $(ECO3_SDC_FILES) $(SDC_HELPER) \
                         $(KIT_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

ECO3_ORDER := eco3-final eco3-checks eco3-views eco3-path-classes

$(SIGNOFF_DIR)/eco3_whole.verdict: $(STAMP_DIR)/eco3_whole | $(ECO3_ORDER)
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO3_CONFIG) -j $(THREADS) --out $(SIGNOFF_DIR)/eco3_whole \
	    2>&1 | tee $(SIGNOFF_DIR)/eco3_whole.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco3_whole/report.json,PASS OPEN) > $@ || { cat $@; exit 1; }
	@cat $@

$(SIGNOFF_DIR)/eco3_release.verdict: $(STAMP_DIR)/eco3_whole | $(ECO3_ORDER)
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO3_CONFIG) -j $(THREADS) --release --out $(SIGNOFF_DIR)/eco3_release \
	    2>&1 | tee $(SIGNOFF_DIR)/eco3_release.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco3_release/report.json,PASS) > $@ || { cat $@; exit 1; }
	@cat $@
	python3 checks/pin_current.py $(ECO3_REPORTS)/floorplan.txt $(SIGNOFF_DIR)/eco3_release/ir \
	    $(SIGNOFF_DIR)/eco3_release_pin_current.txt

# Further DRC draws on the ECO's layout
$(DRC_SEEDS:%=$(SIGNOFF_DIR)/eco3_drc_seed%.verdict): $(SIGNOFF_DIR)/eco3_drc_seed%.verdict: $(STAMP_DIR)/eco3_whole
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO3_CONFIG) -j $(THREADS) --only drc --seed $* \
	    --out $(SIGNOFF_DIR)/eco3_drc_seed$* > $(SIGNOFF_DIR)/eco3_drc_seed$*.log 2>&1
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco3_drc_seed$*/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@tail -1 $@

eco3-drc-draws: $(DRC_SEEDS:%=$(SIGNOFF_DIR)/eco3_drc_seed%.verdict)

.PHONY: clean-eco3
clean: clean-eco3
clean-eco3:
	rm -rf $(ECO3_DIR)
