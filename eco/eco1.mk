# ------------------------------------------------------------------
# eco1.mk  Functional ECO 1 on the signed-off 1.0 layout
# ------------------------------------------------------------------

.PHONY: eco1 eco1-src eco1-synth eco1-layout eco1-final eco1-checks eco1-views eco1-bench eco1-signoff \
        eco1-release eco1-path-classes eco1-new-paths eco1-drc-draws

ECO_DIR         := $(BUILD_DIR)/eco1
ECO_SRC         := $(ECO_DIR)/src
ECO_JSON        := eco/rhea_atu_eco1.json
ECO_CONFIG      := signoff/rhea_atu_eco1.toml
ECO_PATCHES     := eco/rhea_atu_eco1_rtl.patch eco/rhea_atu_eco1_tb.patch
ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_NETLIST     := $(ECO_SYNTH_DIR)/rhea_atu.v
ECO_FLOW_DIR    := $(ECO_DIR)/flow
ECO_REPORTS     := $(ECO_FLOW_DIR)/reports
ECO_VIEW_DIR    := $(ECO_DIR)/views
ECO_SIM_DIR     := $(ECO_DIR)/sim
ECO_START_DB    := $(FLOW_DIR)/7_eco.odb
ECO_START_DEF   := $(FLOW_DIR)/final.def
ECO_FINAL       := $(ECO_FLOW_DIR)/final.v

eco1: eco1-final eco1-checks eco1-views

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------
# The 1.0 RTL and testbench are copied and patched under build/, so the
# frozen sources stay as they are.
eco1-src: $(ECO_SRC)/applied.txt

$(STAMP_DIR)/eco1_src: $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) FORCE
	$(refresh_stamp)

$(ECO_SRC)/applied.txt: $(STAMP_DIR)/eco1_src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.txt

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------
eco1-synth: $(ECO_NETLIST)

$(STAMP_DIR)/eco1_synth: $(ECO_SRC)/applied.txt $(ECO_JSON) $(SDC_FILES) $(SDC_HELPER) tools/synth.tcl \
                         $(SETTINGS) $(KIT_FILES) FORCE
	$(call refresh_stamp,$(SYNTH_VERSION))

$(ECO_NETLIST): $(STAMP_DIR)/eco1_synth
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO_JSON) $(FUNC_SDC) $(ECO_SYNTH_DIR) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------
# Layout patch, finish and checks
# ------------------------------------------------------------------
eco1-layout: $(ECO_FLOW_DIR)/7_eco.odb
eco1-final: $(ECO_FLOW_DIR)/final.gds

$(STAMP_DIR)/eco1_patch: $(ECO_NETLIST) $(FINAL_NETLIST) eco/eco1_cones.py FORCE
	$(refresh_stamp)

$(ECO_FLOW_DIR)/patch.txt: $(STAMP_DIR)/eco1_patch
	@mkdir -p $(ECO_REPORTS)
	python3 eco/eco1_cones.py $(ECO_NETLIST) $(FINAL_NETLIST) $@

$(STAMP_DIR)/eco1_layout: $(ECO_START_DB) $(ECO_FLOW_DIR)/patch.txt eco/eco1_layout.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO_FLOW_DIR)/7_eco.odb: $(STAMP_DIR)/eco1_layout
	@mkdir -p $(ECO_REPORTS)
	cp $(REPORT_DIR)/floorplan.txt $(ECO_REPORTS)/floorplan.txt
	FLOW_DIR=$(ECO_FLOW_DIR) START_DB=$(ECO_START_DB) $(LAYOUT) eco/eco1_layout.tcl \
	    > $(ECO_FLOW_DIR)/eco1_layout.log 2>&1 || { tail -40 $(ECO_FLOW_DIR)/eco1_layout.log; exit 1; }
	@cat $(ECO_REPORTS)/eco1_patch.txt

$(STAMP_DIR)/eco1_final: $(ECO_FLOW_DIR)/7_eco.odb flow/8_final.tcl flow/8_gds.py flow/picture.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.png &: \
        $(STAMP_DIR)/eco1_final
	FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT) flow/8_final.tcl > $(ECO_FLOW_DIR)/8_final.log 2>&1 \
	    || { tail -40 $(ECO_FLOW_DIR)/8_final.log; exit 1; }

# The picture of the ECO's cells is drawn from the final DEF.
$(ECO_FLOW_DIR)/eco1_cells.png: $(ECO_FLOW_DIR)/final.def eco/eco1_picture.py
	python3 eco/eco1_picture.py $(ECO_REPORTS)/floorplan.txt $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/patch.txt $@

# $(call eco_layout_check,SCRIPT,NAME) runs a 1.0 layout check on the ECO's database.
define eco_layout_check
FLOW_DIR=$(ECO_FLOW_DIR) DB=$(ECO_FLOW_DIR)/7_eco.odb REPORT=$(ECO_REPORTS)/$(2).txt $(LAYOUT) $(1) \
    > $(ECO_FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/$(2).log; exit 1; }
@tail -1 $(ECO_REPORTS)/$(2).txt
endef

ECO_CHECKS := $(addprefix $(ECO_REPORTS)/,floorplan_check.txt track_share.txt clock_tree.txt vt_share_final.txt \
              gds_layers.txt) $(addprefix $(ECO_DIR)/reports/,scan_shift.txt reset_four_state.txt) \
              $(ECO_DIR)/equiv_routed/equiv.txt

eco1-checks: $(ECO_CHECKS)

$(STAMP_DIR)/eco1_layout_checks: $(ECO_FLOW_DIR)/7_eco.odb checks/floorplan_check.tcl checks/track_share.tcl \
                                 checks/clock_tree.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO_REPORTS)/floorplan_check.txt: $(STAMP_DIR)/eco1_layout_checks
	$(call eco_layout_check,checks/floorplan_check.tcl,floorplan_check)

$(ECO_REPORTS)/track_share.txt: $(STAMP_DIR)/eco1_layout_checks
	$(call eco_layout_check,checks/track_share.tcl,track_share)

$(ECO_REPORTS)/clock_tree.txt: $(STAMP_DIR)/eco1_layout_checks
	$(call eco_layout_check,checks/clock_tree.tcl,clock_tree)

$(ECO_REPORTS)/vt_share_final.txt: $(ECO_FINAL) checks/vt_share.tcl
	tclsh checks/vt_share.tcl $(ECO_FINAL) $@

$(ECO_REPORTS)/gds_layers.txt: $(ECO_FLOW_DIR)/final.gds checks/gds_layers.py
	$(PYTHON_EXE) checks/gds_layers.py $(ECO_FLOW_DIR)/final.gds $@ > $(ECO_FLOW_DIR)/gds_layers.log 2>&1 \
	    || { cat $(ECO_FLOW_DIR)/gds_layers.log; exit 1; }
	@tail -1 $@

# ---------------------------------------------------------------- scan shift and reset
$(STAMP_DIR)/eco1_scan_shift: $(ECO_FINAL) checks/scan_chains.py tests/scan/scan_shift_tb.sv $(SIM_INPUTS) FORCE
	$(call refresh_stamp,$(SIM_VERSION) $(SCAN_SEED))

$(ECO_DIR)/reports/scan_shift.txt: $(STAMP_DIR)/eco1_scan_shift
	@rm -f $@
	rm -rf $(ECO_SIM_DIR)/scan && mkdir -p $(ECO_SIM_DIR)/scan
	$(call scan_shift,$(ECO_FINAL),$(ECO_SIM_DIR)/scan)
	$(PYTHON_EXE) checks/scan_chains.py report $(ECO_SIM_DIR)/scan $(ECO_SIM_DIR)/scan/scan_shift.log \
	    $(ECO_SIM_DIR)/scan/scan_shift.txt
	@mkdir -p $(@D) && cp $(ECO_SIM_DIR)/scan/scan_shift.txt $@

$(STAMP_DIR)/eco1_reset_x: $(ECO_NETLIST) $(ECO_FINAL) checks/reset_four_state.py tests/reset/reset_four_state_tb.sv \
                           $(SIM_INPUTS) FORCE
	$(call refresh_stamp,$(SIM_VERSION))

$(ECO_DIR)/reports/reset_four_state.txt: $(STAMP_DIR)/eco1_reset_x
	@rm -f $@
	rm -rf $(ECO_SIM_DIR)/reset && mkdir -p $(ECO_SIM_DIR)/reset
	$(PYTHON_EXE) checks/gate_cells.py $(ECO_SIM_DIR)/reset/cells $(ECO_NETLIST) $(ECO_FINAL)
	$(call reset_run,$(ECO_NETLIST),$(ECO_SIM_DIR)/reset,synthesized)
	$(call reset_run,$(ECO_FINAL),$(ECO_SIM_DIR)/reset,routed)
	$(PYTHON_EXE) checks/reset_four_state.py report $(ECO_SIM_DIR)/reset/reset_four_state.txt \
	    synthesized=$(ECO_NETLIST):$(ECO_SIM_DIR)/reset/synthesized.log \
	    routed=$(ECO_FINAL):$(ECO_SIM_DIR)/reset/routed.log
	@mkdir -p $(@D) && cp $(ECO_SIM_DIR)/reset/reset_four_state.txt $@

# ---------------------------------------------------------------- routed equivalence
$(STAMP_DIR)/eco1_equiv_routed: $(ECO_FINAL) $(ECO_NETLIST) $(ECO_JSON) $(ECO_SRC)/applied.txt $(EQUIV_SCRIPT) FORCE
	$(call refresh_stamp,$(SYNTH_VERSION) $(PROVE_VERSION))

$(ECO_DIR)/equiv_routed/equiv.txt: $(STAMP_DIR)/eco1_equiv_routed
	$(PROVE_RTL) $(ECO_JSON) $(ECO_FINAL) $(ECO_SYNTH_DIR)/stages $(ECO_DIR)/equiv_routed \
	    > $(ECO_DIR)/equiv_routed.log 2>&1 || { tail -30 $(ECO_DIR)/equiv_routed.log; exit 1; }
	@tail -1 $@

# ------------------------------------------------------------------
# Hand-off views of the ECO
# ------------------------------------------------------------------
ECO_VIEW_FILES := $(addprefix $(ECO_VIEW_DIR)/rhea_atu,.lef .v .gds $(VIEW_MODES:%=_%.sdc) \
                  $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef))
ECO_VIEW_KIT   := $(ECO_VIEW_DIR)/kit/derive_kit.tcl $(ECO_VIEW_DIR)/tests/kit/check_kit.tcl

eco1-views: $(ECO_VIEW_DIR)/views_check.txt

$(STAMP_DIR)/eco1_views: $(ECO_FLOW_DIR)/7_eco.odb flow/9_views.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO_VIEW_DIR)/rhea_atu.lef $(ECO_VIEW_DIR)/rhea_atu.v &: $(STAMP_DIR)/eco1_views
	@mkdir -p $(ECO_VIEW_DIR)/logs
	FLOW_DIR=$(ECO_FLOW_DIR) VIEW_DIR=$(ECO_VIEW_DIR) $(LAYOUT) flow/9_views.tcl \
	    > $(ECO_VIEW_DIR)/logs/abstract.log 2>&1 || { tail -40 $(ECO_VIEW_DIR)/logs/abstract.log; exit 1; }

$(ECO_VIEW_DIR)/rhea_atu_%.lib $(ECO_VIEW_DIR)/rhea_atu_%.spef: $(STAMP_DIR)/eco1_views
	@mkdir -p $(ECO_VIEW_DIR)/logs
	FLOW_DIR=$(ECO_FLOW_DIR) VIEW_DIR=$(ECO_VIEW_DIR) VIEW_CORNER=$* $(LAYOUT) flow/9_views.tcl \
	    > $(ECO_VIEW_DIR)/logs/$*.log 2>&1 || { tail -40 $(ECO_VIEW_DIR)/logs/$*.log; exit 1; }
	@tail -1 $(ECO_VIEW_DIR)/logs/$*.log

$(ECO_VIEW_DIR)/rhea_atu_%.sdc: $(STAMP_DIR)/eco1_views $(ECO_VIEW_DIR)/rhea_atu_SS.spef
	@mkdir -p $(ECO_VIEW_DIR)/logs
	FLOW_DIR=$(ECO_FLOW_DIR) VIEW_DIR=$(ECO_VIEW_DIR) VIEW_MODE=$* $(LAYOUT) flow/9_views.tcl \
	    > $(ECO_VIEW_DIR)/logs/$*.log 2>&1 || { tail -40 $(ECO_VIEW_DIR)/logs/$*.log; exit 1; }

$(ECO_VIEW_DIR)/rhea_atu.gds: $(ECO_FLOW_DIR)/final.gds
	@mkdir -p $(ECO_VIEW_DIR)
	cp $< $@

$(ECO_VIEW_DIR)/kit/derive_kit.tcl: kit/derive_kit.tcl
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEW_DIR)/tests/kit/check_kit.tcl: tests/kit/check_kit.tcl
	@mkdir -p $(@D)
	cp $< $@

$(STAMP_DIR)/eco1_views_manifest: $(ECO_VIEW_FILES) $(ECO_VIEW_KIT) $(ECO_FLOW_DIR)/7_eco.odb \
                                  $(ECO_FLOW_DIR)/final.def $(ECO_START_DEF) checks/views_manifest.py FORCE
	$(refresh_stamp)

$(ECO_VIEW_DIR)/MANIFEST.txt: $(STAMP_DIR)/eco1_views_manifest
	python3 checks/views_manifest.py $(ECO_VIEW_DIR) $(ECO_FLOW_DIR) $@ $(ECO_START_DEF)

$(STAMP_DIR)/eco1_views_check: $(ECO_VIEW_FILES) $(ECO_VIEW_KIT) $(ECO_VIEW_DIR)/MANIFEST.txt checks/views_check.py \
                               checks/gds_layers.py $(SIGNOFF_FILES) FORCE
	$(refresh_stamp)

$(ECO_VIEW_DIR)/views_check.txt: $(STAMP_DIR)/eco1_views_check
	$(PYTHON_EXE) checks/views_check.py $(ECO_VIEW_DIR) $@ > $(ECO_VIEW_DIR)/logs/views_check.log 2>&1 \
	    || { cat $(ECO_VIEW_DIR)/logs/views_check.log; exit 1; }
	@cat $@

# ------------------------------------------------------------------
# Worst paths by class on the ECO's layout
# ------------------------------------------------------------------
eco1-path-classes: $(ECO_REPORTS)/path_classes.txt

$(CLASS_CORNERS:%=$(STAMP_DIR)/eco1_path_classes_%): $(STAMP_DIR)/eco1_path_classes_%: $(ECO_FLOW_DIR)/7_eco.odb \
        $(ECO_VIEW_DIR)/rhea_atu_%.spef checks/path_classes.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(CLASS_CORNERS:%=$(ECO_REPORTS)/path_classes_%.txt): $(ECO_REPORTS)/path_classes_%.txt: \
        $(STAMP_DIR)/eco1_path_classes_%
	FLOW_DIR=$(ECO_FLOW_DIR) CORNER=$* DB=$(ECO_FLOW_DIR)/7_eco.odb SPEF=$(ECO_VIEW_DIR)/rhea_atu_$*.spef \
	    REPORT=$(ECO_REPORTS) $(LAYOUT) checks/path_classes.tcl > $(ECO_FLOW_DIR)/path_classes_$*.log 2>&1 \
	    || { tail -30 $(ECO_FLOW_DIR)/path_classes_$*.log; exit 1; }
	@tail -1 $@

$(ECO_REPORTS)/path_classes.txt: $(CLASS_CORNERS:%=$(ECO_REPORTS)/path_classes_%.txt) checks/path_classes_report.py
	python3 checks/path_classes_report.py $(ECO_REPORTS)/path_classes_SS.txt $(ECO_REPORTS)/path_classes_FF.txt $@ \
	    > $(ECO_FLOW_DIR)/path_classes.log || { cat $(ECO_FLOW_DIR)/path_classes.log; exit 1; }
	@tail -1 $@

# ------------------------------------------------------------------
# Worst setup at SS and hold at FF of the new paths
# ------------------------------------------------------------------
# On the views' extraction here, and on sign-off's after the release run
eco1-new-paths: $(CLASS_CORNERS:%=$(ECO_REPORTS)/eco1_new_paths_%.txt)

$(CLASS_CORNERS:%=$(ECO_REPORTS)/eco1_new_paths_%.txt): $(ECO_REPORTS)/eco1_new_paths_%.txt: \
        $(ECO_FLOW_DIR)/7_eco.odb $(ECO_VIEW_DIR)/rhea_atu_%.spef eco/eco1_new_paths.tcl $(ECO_FLOW_DIR)/patch.txt
	FLOW_DIR=$(ECO_FLOW_DIR) CORNER=$* SPEF=$(ECO_VIEW_DIR)/rhea_atu_$*.spef REPORT=$@ $(LAYOUT) \
	    eco/eco1_new_paths.tcl > $(ECO_FLOW_DIR)/eco1_new_paths_$*.log 2>&1 \
	    || { tail -30 $(ECO_FLOW_DIR)/eco1_new_paths_$*.log; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/eco1_new_paths_$*.log

# $(call eco_new_paths_signoff,RUN) repeats the report on the parasitics of a sign-off run.
define eco_new_paths_signoff
for corner in $(CLASS_CORNERS); do \
    FLOW_DIR=$(ECO_FLOW_DIR) CORNER=$$corner SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$$corner.spef \
        REPORT=$(SIGNOFF_DIR)/$(1)_new_paths_$$corner.txt $(LAYOUT) eco/eco1_new_paths.tcl \
        > $(SIGNOFF_DIR)/$(1)_new_paths_$$corner.log 2>&1 || { tail -30 $(SIGNOFF_DIR)/$(1)_new_paths_$$corner.log; exit 1; }; \
    tail -1 $(SIGNOFF_DIR)/$(1)_new_paths_$$corner.log; \
done
endef

# ------------------------------------------------------------------
# Sign-off runs of the ECO
# ------------------------------------------------------------------
# The bench run needs only the patched sources and goes into CI.
eco1-bench: $(SIGNOFF_DIR)/eco1_bench.verdict

$(STAMP_DIR)/eco1_bench: $(ECO_SRC)/applied.txt $(ECO_JSON) model/rhea_atu_model_pkg.sv $(wildcard sram/*.sv) \
                         $(SIGNOFF_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

$(SIGNOFF_DIR)/eco1_bench.verdict: $(STAMP_DIR)/eco1_bench
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench \
	    --out $(SIGNOFF_DIR)/eco1_bench 2>&1 | tee $(SIGNOFF_DIR)/eco1_bench.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco1_bench/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@cat $@

eco1-signoff: $(SIGNOFF_DIR)/eco1_whole.verdict
eco1-release: $(SIGNOFF_DIR)/eco1_release.verdict

$(STAMP_DIR)/eco1_whole: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds $(ECO_NETLIST) $(ECO_START_DEF) \
                         $(ECO_JSON) $(ECO_SRC)/applied.txt model/rhea_atu_model_pkg.sv $(SIGNOFF_FILES) \
                         $(SDC_FILES) $(SDC_HELPER) $(KIT_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

ECO_ORDER := eco1-final eco1-checks eco1-views eco1-path-classes eco1-new-paths $(ECO_FLOW_DIR)/eco1_cells.png

$(SIGNOFF_DIR)/eco1_whole.verdict: $(STAMP_DIR)/eco1_whole | $(ECO_ORDER)
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --out $(SIGNOFF_DIR)/eco1_whole \
	    2>&1 | tee $(SIGNOFF_DIR)/eco1_whole.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco1_whole/report.json,PASS OPEN) > $@ || { cat $@; exit 1; }
	@cat $@
	$(call eco_new_paths_signoff,eco1_whole)

$(SIGNOFF_DIR)/eco1_release.verdict: $(STAMP_DIR)/eco1_whole | $(ECO_ORDER)
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --release --out $(SIGNOFF_DIR)/eco1_release \
	    2>&1 | tee $(SIGNOFF_DIR)/eco1_release.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco1_release/report.json,PASS) > $@ || { cat $@; exit 1; }
	@cat $@
	python3 checks/pin_current.py $(ECO_REPORTS)/floorplan.txt $(SIGNOFF_DIR)/eco1_release/ir \
	    $(SIGNOFF_DIR)/eco1_release_pin_current.txt
	$(call eco_new_paths_signoff,eco1_release)

# Further DRC draws on the ECO's layout
$(DRC_SEEDS:%=$(SIGNOFF_DIR)/eco1_drc_seed%.verdict): $(SIGNOFF_DIR)/eco1_drc_seed%.verdict: $(STAMP_DIR)/eco1_whole
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only drc --seed $* --out $(SIGNOFF_DIR)/eco1_drc_seed$* \
	    > $(SIGNOFF_DIR)/eco1_drc_seed$*.log 2>&1
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco1_drc_seed$*/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@tail -1 $@

# Windows that hold the ECO's cells and rerouted wires, and which of them
# the release or whole run and the further draws checked
eco1-drc-draws: $(SIGNOFF_DIR)/eco1_drc_windows.txt

$(SIGNOFF_DIR)/eco1_drc_windows.txt: $(DRC_SEEDS:%=$(SIGNOFF_DIR)/eco1_drc_seed%.verdict) eco/eco1_drc_windows.py \
                                     checks/drc_windows.py
	$(PYTHON_EXE) eco/eco1_drc_windows.py $(ECO_START_DEF) $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/patch.txt $@ \
	    $(wildcard $(SIGNOFF_DIR)/eco1_release/drc $(SIGNOFF_DIR)/eco1_whole/drc) \
	    $(DRC_SEEDS:%=$(SIGNOFF_DIR)/eco1_drc_seed%/drc)

.PHONY: clean-eco1
clean: clean-eco1
clean-eco1:
	rm -rf $(ECO_DIR)
