# ------------------------------------------------------------------
# eco2.mk  Metal-only ECO 2 on the spare-cell base (level rhea_atu_eco2)
# ------------------------------------------------------------------
# ECO 2 makes UNCORRECTABLE_LOCATION write-one-to-clear, on the signed-off
# layout of the spare-cell base, in the metal and via masks alone: the
# patch takes spare gates of the base's reserve, and no cell is added,
# removed, moved or resized. The RTL, model and testbench changes are
# patches applied to copies after ECO 1's, so the sources of the earlier
# levels stay as they are.

.PHONY: eco2 eco2-src eco2-synth eco2-bench eco2-design eco2-layout eco2-final eco2-checks eco2-metal-checks eco2-views \
        eco2-path-classes eco2-new-paths eco2-signoff eco2-release eco2-drc-draws eco2-build eco2-signoff-build \
        eco2-release-build eco2-layer-selftest

ECO2_NAME     := rhea_atu_eco2
ECO2_DIR      := $(BUILD_DIR)/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_JSON     := eco/rhea_atu_eco2.json
ECO2_CONFIG   := signoff/rhea_atu_eco2.toml
ECO2_PATCHES  := eco/rhea_atu_eco1_rtl.patch eco/rhea_atu_eco1_tb.patch \
                 eco/rhea_atu_eco2_rtl.patch eco/rhea_atu_eco2_model.patch eco/rhea_atu_eco2_tb.patch
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST   := $(ECO2_SYNTH_DIR)/rhea_atu.v
ECO2_FLOW_DIR  := $(ECO2_DIR)/flow
ECO2_REPORTS   := $(ECO2_FLOW_DIR)/reports
ECO2_VIEW_DIR  := $(ECO2_DIR)/views
ECO2_SIM_DIR   := $(ECO2_DIR)/sim
ECO2_START_DB  := $(SPARE_DIR)/flow/7_eco.odb
ECO2_START_DEF := $(SPARE_DIR)/flow/final.def
ECO2_START_GDS := $(SPARE_DIR)/flow/final.gds
ECO2_BASE_NETLIST := $(SPARE_DIR)/flow/final.v
ECO2_FINAL     := $(ECO2_FLOW_DIR)/final.v

# The base is built in its own make first; the ECO's rules then read its
# final database, netlist, DEF and GDS.
eco2: spare-layout eco2-src
	+$(MAKE) --no-print-directory eco2-build

eco2-build: eco2-final eco2-checks eco2-metal-checks eco2-views

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------
# rtl/, tb/ and model/ are copied under build/eco2/src and patched with
# ECO 1's patches and then ECO 2's.
eco2-src: $(ECO2_SRC)/applied.txt

$(STAMP_DIR)/eco2_src: $(RTL_FILES) $(wildcard tb/*.sv) model/rhea_atu_model_pkg.sv $(ECO2_PATCHES) FORCE
	$(refresh_stamp)

$(ECO2_SRC)/applied.txt $(ECO2_SRC)/rtl.txt &: $(STAMP_DIR)/eco2_src
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/model
	cp -r rtl tb $(ECO2_SRC)/
	cp model/rhea_atu_model_pkg.sv $(ECO2_SRC)/model/
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch || exit 1; done
	cd $(ECO2_SRC) && sha256sum rtl/*.sv > rtl.txt && sha256sum rtl/*.sv tb/*.sv model/*.sv > applied.txt

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------
# The base's script and settings, so that equivalence proves the routed
# ECO netlist against the changed design.
eco2-synth: $(ECO2_NETLIST)

# A change of the bench alone leaves the netlist and the layout as they are.
$(STAMP_DIR)/eco2_synth: $(ECO2_SRC)/rtl.txt $(ECO2_JSON) $(SDC_FILES) $(SDC_HELPER) tools/synth.tcl \
                         $(SETTINGS) $(KIT_FILES) FORCE
	$(call refresh_stamp,$(SYNTH_VERSION))

$(ECO2_NETLIST): $(STAMP_DIR)/eco2_synth
	@mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTHESIZE) $(ECO2_JSON) $(FUNC_SDC) $(ECO2_SYNTH_DIR) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO2_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------
# Sign-off's bench of the ECO
# ------------------------------------------------------------------
# The bench run needs only the patched sources and goes into CI.
eco2-bench: $(SIGNOFF_DIR)/eco2_bench.verdict

# Lock and design alone, for make test: sign-off compiles the bench's
# main process in about 2,200 s, which CI cannot take.
eco2-design: $(SIGNOFF_DIR)/eco2_design.verdict

$(SIGNOFF_DIR)/eco2_design.verdict: $(STAMP_DIR)/eco2_bench
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --only lock,design \
	    --out $(SIGNOFF_DIR)/eco2_design 2>&1 | tee $(SIGNOFF_DIR)/eco2_design.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco2_design/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@cat $@

$(STAMP_DIR)/eco2_bench: $(ECO2_SRC)/applied.txt $(ECO2_JSON) model/rhea_atu_model_pkg.sv $(wildcard sram/*.sv) \
                         $(SIGNOFF_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

$(SIGNOFF_DIR)/eco2_bench.verdict: $(STAMP_DIR)/eco2_bench
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench \
	    --out $(SIGNOFF_DIR)/eco2_bench 2>&1 | tee $(SIGNOFF_DIR)/eco2_bench.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco2_bench/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@cat $@

# ------------------------------------------------------------------
# Netlist patch, layout and finish
# ------------------------------------------------------------------
# The patch is found on the base's routed netlist and compared with the
# resynthesized cones; it must also fail with one patch input broken.
eco2-layout: $(ECO2_FLOW_DIR)/7_eco.odb
eco2-final: $(ECO2_FLOW_DIR)/final.gds

$(STAMP_DIR)/eco2_patch: $(ECO2_NETLIST) $(ECO2_BASE_NETLIST) eco/eco2_patch.py checks/verilog_netlist.py FORCE
	$(refresh_stamp)

$(ECO2_FLOW_DIR)/patch.txt: $(STAMP_DIR)/eco2_patch
	@mkdir -p $(ECO2_REPORTS)
	python3 eco/eco2_patch.py $(PLATFORM_DIR)/lib/NLDM $(ECO2_BASE_NETLIST) $(ECO2_NETLIST) $@.new \
	    $(ECO2_REPORTS)/eco2_patch.txt > $(ECO2_FLOW_DIR)/eco2_patch.log || { cat $(ECO2_FLOW_DIR)/eco2_patch.log; exit 1; }
	python3 eco/eco2_patch.py $(PLATFORM_DIR)/lib/NLDM $(ECO2_BASE_NETLIST) $(ECO2_NETLIST) \
	    $(ECO2_FLOW_DIR)/patch_broken.txt $(ECO2_REPORTS)/eco2_patch_broken.txt --break g4 \
	    > $(ECO2_FLOW_DIR)/eco2_patch_broken.log; test $$? = 1 && grep -q '^FAIL  u_config/location' \
	    $(ECO2_REPORTS)/eco2_patch_broken.txt || { echo "patch self-test: the comparison passed a broken patch"; exit 1; }
	@mv $@.new $@
	@tail -1 $(ECO2_REPORTS)/eco2_patch.txt

$(STAMP_DIR)/eco2_layout: $(ECO2_START_DB) $(ECO2_FLOW_DIR)/patch.txt eco/eco2_layout.tcl $(SPARE_SETTINGS) \
                          $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO2_FLOW_DIR)/7_eco.odb $(ECO2_REPORTS)/eco2_spares.csv $(ECO2_REPORTS)/eco2_screen.txt &: $(STAMP_DIR)/eco2_layout
	@mkdir -p $(ECO2_REPORTS)
	cp $(SPARE_DIR)/flow/reports/floorplan.txt $(ECO2_REPORTS)/floorplan.txt
	GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO2_FLOW_DIR) START_DB=$(ECO2_START_DB) $(LAYOUT) \
	    eco/eco2_layout.tcl > $(ECO2_FLOW_DIR)/eco2_layout.log 2>&1 || { tail -40 $(ECO2_FLOW_DIR)/eco2_layout.log; exit 1; }
	@tail -3 $(ECO2_FLOW_DIR)/eco2_layout.log

$(STAMP_DIR)/eco2_final: $(ECO2_FLOW_DIR)/7_eco.odb flow/8_final.tcl flow/8_gds.py flow/picture.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO2_FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/final.v $(ECO2_FLOW_DIR)/final.gds $(ECO2_FLOW_DIR)/final.png &: \
        $(STAMP_DIR)/eco2_final
	GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO2_FLOW_DIR) $(LAYOUT) flow/8_final.tcl > $(ECO2_FLOW_DIR)/8_final.log 2>&1 \
	    || { tail -40 $(ECO2_FLOW_DIR)/8_final.log; exit 1; }

# The picture of the reconnections is drawn from the final DEF.
$(ECO2_FLOW_DIR)/eco2_cells.png: $(ECO2_FLOW_DIR)/final.def eco/eco2_picture.py
	grep '^changed nets:' $(ECO2_REPORTS)/eco2_screen.txt | sed 's/^[^(]*(//; s/)$$//' | tr ' ' '\n' \
	    > $(ECO2_REPORTS)/eco2_changed_nets.txt
	python3 eco/eco2_picture.py $(ECO2_REPORTS)/floorplan.txt $(ECO2_FLOW_DIR)/final.def $(ECO2_REPORTS)/eco2_spares.csv \
	    $(ECO2_REPORTS)/eco2_changed_nets.txt $@

# $(call eco2_layout_check,SCRIPT,NAME) runs a 1.0 layout check on the ECO's database.
define eco2_layout_check
GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO2_FLOW_DIR) DB=$(ECO2_FLOW_DIR)/7_eco.odb REPORT=$(ECO2_REPORTS)/$(2).txt $(LAYOUT) $(1) \
    > $(ECO2_FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(ECO2_FLOW_DIR)/$(2).log; exit 1; }
@tail -1 $(ECO2_REPORTS)/$(2).txt
endef

# The floorplan is the base's, held by the frozen check, so its
# placement-stage check does not run here.
ECO2_CHECKS := $(addprefix $(ECO2_REPORTS)/,track_share.txt clock_tree.txt vt_share_final.txt \
              gds_layers.txt) $(addprefix $(ECO2_DIR)/reports/,scan_shift.txt reset_four_state.txt) \
              $(ECO2_DIR)/equiv_routed/equiv.txt

eco2-checks: $(ECO2_CHECKS)

$(STAMP_DIR)/eco2_layout_checks: $(ECO2_FLOW_DIR)/7_eco.odb checks/track_share.tcl \
                                 checks/clock_tree.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO2_REPORTS)/track_share.txt: $(STAMP_DIR)/eco2_layout_checks
	$(call eco2_layout_check,checks/track_share.tcl,track_share)

$(ECO2_REPORTS)/clock_tree.txt: $(STAMP_DIR)/eco2_layout_checks
	$(call eco2_layout_check,checks/clock_tree.tcl,clock_tree)

$(ECO2_REPORTS)/vt_share_final.txt: $(ECO2_FINAL) checks/vt_share.tcl
	tclsh checks/vt_share.tcl $(ECO2_FINAL) $@

$(ECO2_REPORTS)/gds_layers.txt: $(ECO2_FLOW_DIR)/final.gds checks/gds_layers.py
	$(PYTHON_EXE) checks/gds_layers.py $(ECO2_FLOW_DIR)/final.gds $@ > $(ECO2_FLOW_DIR)/gds_layers.log 2>&1 \
	    || { cat $(ECO2_FLOW_DIR)/gds_layers.log; exit 1; }
	@tail -1 $@

# ---------------------------------------------------------------- scan shift and reset
$(STAMP_DIR)/eco2_scan_shift: $(ECO2_FINAL) checks/scan_chains.py tests/scan/scan_shift_tb.sv $(SIM_INPUTS) FORCE
	$(call refresh_stamp,$(SIM_VERSION) $(SCAN_SEED))

$(ECO2_DIR)/reports/scan_shift.txt: $(STAMP_DIR)/eco2_scan_shift
	@rm -f $@
	rm -rf $(ECO2_SIM_DIR)/scan && mkdir -p $(ECO2_SIM_DIR)/scan
	$(call scan_shift,$(ECO2_FINAL),$(ECO2_SIM_DIR)/scan)
	$(PYTHON_EXE) checks/scan_chains.py report $(ECO2_SIM_DIR)/scan $(ECO2_SIM_DIR)/scan/scan_shift.log \
	    $(ECO2_SIM_DIR)/scan/scan_shift.txt
	@mkdir -p $(@D) && cp $(ECO2_SIM_DIR)/scan/scan_shift.txt $@

$(STAMP_DIR)/eco2_reset_x: $(ECO2_NETLIST) $(ECO2_FINAL) checks/reset_four_state.py tests/reset/reset_four_state_tb.sv \
                           $(SIM_INPUTS) FORCE
	$(call refresh_stamp,$(SIM_VERSION))

$(ECO2_DIR)/reports/reset_four_state.txt: $(STAMP_DIR)/eco2_reset_x
	@rm -f $@
	rm -rf $(ECO2_SIM_DIR)/reset && mkdir -p $(ECO2_SIM_DIR)/reset
	$(PYTHON_EXE) checks/gate_cells.py $(ECO2_SIM_DIR)/reset/cells $(ECO2_NETLIST) $(ECO2_FINAL)
	$(call reset_run,$(ECO2_NETLIST),$(ECO2_SIM_DIR)/reset,synthesized)
	$(call reset_run,$(ECO2_FINAL),$(ECO2_SIM_DIR)/reset,routed)
	$(PYTHON_EXE) checks/reset_four_state.py report $(ECO2_SIM_DIR)/reset/reset_four_state.txt \
	    synthesized=$(ECO2_NETLIST):$(ECO2_SIM_DIR)/reset/synthesized.log \
	    routed=$(ECO2_FINAL):$(ECO2_SIM_DIR)/reset/routed.log
	@mkdir -p $(@D) && cp $(ECO2_SIM_DIR)/reset/reset_four_state.txt $@

# ---------------------------------------------------------------- routed equivalence
$(STAMP_DIR)/eco2_equiv_routed: $(ECO2_FINAL) $(ECO2_NETLIST) $(ECO2_JSON) $(ECO2_SRC)/applied.txt $(EQUIV_SCRIPT) FORCE
	$(call refresh_stamp,$(SYNTH_VERSION) $(PROVE_VERSION))

$(ECO2_DIR)/equiv_routed/equiv.txt: $(STAMP_DIR)/eco2_equiv_routed
	$(PROVE_RTL) $(ECO2_JSON) $(ECO2_FINAL) $(ECO2_SYNTH_DIR)/stages $(ECO2_DIR)/equiv_routed \
	    > $(ECO2_DIR)/equiv_routed.log 2>&1 || { tail -30 $(ECO2_DIR)/equiv_routed.log; exit 1; }
	@tail -1 $@

# ------------------------------------------------------------------
# Hand-off views of the ECO
# ------------------------------------------------------------------
ECO2_VIEW_FILES := $(addprefix $(ECO2_VIEW_DIR)/rhea_atu,.lef .v .gds $(VIEW_MODES:%=_%.sdc) \
                  $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef))
ECO2_VIEW_KIT   := $(ECO2_VIEW_DIR)/kit/derive_kit.tcl $(ECO2_VIEW_DIR)/tests/kit/check_kit.tcl

eco2-views: $(ECO2_VIEW_DIR)/views_check.txt

$(STAMP_DIR)/eco2_views: $(ECO2_FLOW_DIR)/7_eco.odb flow/9_views.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(ECO2_VIEW_DIR)/rhea_atu.lef $(ECO2_VIEW_DIR)/rhea_atu.v &: $(STAMP_DIR)/eco2_views
	@mkdir -p $(ECO2_VIEW_DIR)/logs
	GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO2_FLOW_DIR) VIEW_DIR=$(ECO2_VIEW_DIR) $(LAYOUT) flow/9_views.tcl \
	    > $(ECO2_VIEW_DIR)/logs/abstract.log 2>&1 || { tail -40 $(ECO2_VIEW_DIR)/logs/abstract.log; exit 1; }

$(ECO2_VIEW_DIR)/rhea_atu_%.lib $(ECO2_VIEW_DIR)/rhea_atu_%.spef: $(STAMP_DIR)/eco2_views
	@mkdir -p $(ECO2_VIEW_DIR)/logs
	GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO2_FLOW_DIR) VIEW_DIR=$(ECO2_VIEW_DIR) VIEW_CORNER=$* $(LAYOUT) flow/9_views.tcl \
	    > $(ECO2_VIEW_DIR)/logs/$*.log 2>&1 || { tail -40 $(ECO2_VIEW_DIR)/logs/$*.log; exit 1; }
	@tail -1 $(ECO2_VIEW_DIR)/logs/$*.log

$(ECO2_VIEW_DIR)/rhea_atu_%.sdc: $(STAMP_DIR)/eco2_views $(ECO2_VIEW_DIR)/rhea_atu_SS.spef
	@mkdir -p $(ECO2_VIEW_DIR)/logs
	GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO2_FLOW_DIR) VIEW_DIR=$(ECO2_VIEW_DIR) VIEW_MODE=$* $(LAYOUT) flow/9_views.tcl \
	    > $(ECO2_VIEW_DIR)/logs/$*.log 2>&1 || { tail -40 $(ECO2_VIEW_DIR)/logs/$*.log; exit 1; }

$(ECO2_VIEW_DIR)/rhea_atu.gds: $(ECO2_FLOW_DIR)/final.gds
	@mkdir -p $(ECO2_VIEW_DIR)
	cp $< $@

$(ECO2_VIEW_DIR)/kit/derive_kit.tcl: kit/derive_kit.tcl
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEW_DIR)/tests/kit/check_kit.tcl: tests/kit/check_kit.tcl
	@mkdir -p $(@D)
	cp $< $@

$(STAMP_DIR)/eco2_views_manifest: $(ECO2_VIEW_FILES) $(ECO2_VIEW_KIT) $(ECO2_FLOW_DIR)/7_eco.odb \
                                  $(ECO2_FLOW_DIR)/final.def $(ECO2_START_DEF) checks/views_manifest.py FORCE
	$(refresh_stamp)

$(ECO2_VIEW_DIR)/MANIFEST.txt: $(STAMP_DIR)/eco2_views_manifest
	python3 checks/views_manifest.py $(ECO2_VIEW_DIR) $(ECO2_FLOW_DIR) $@ $(ECO2_START_DEF)

$(STAMP_DIR)/eco2_views_check: $(ECO2_VIEW_FILES) $(ECO2_VIEW_KIT) $(ECO2_VIEW_DIR)/MANIFEST.txt checks/views_check.py \
                               checks/gds_layers.py $(SIGNOFF_FILES) FORCE
	$(refresh_stamp)

$(ECO2_VIEW_DIR)/views_check.txt: $(STAMP_DIR)/eco2_views_check
	$(PYTHON_EXE) checks/views_check.py $(ECO2_VIEW_DIR) $@ > $(ECO2_VIEW_DIR)/logs/views_check.log 2>&1 \
	    || { cat $(ECO2_VIEW_DIR)/logs/views_check.log; exit 1; }
	@cat $@

# ------------------------------------------------------------------
# Worst paths by class on the ECO's layout
# ------------------------------------------------------------------
eco2-path-classes: $(ECO2_REPORTS)/path_classes.txt

$(CLASS_CORNERS:%=$(STAMP_DIR)/eco2_path_classes_%): $(STAMP_DIR)/eco2_path_classes_%: $(ECO2_FLOW_DIR)/7_eco.odb \
        $(ECO2_VIEW_DIR)/rhea_atu_%.spef checks/path_classes.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(CLASS_CORNERS:%=$(ECO2_REPORTS)/path_classes_%.txt): $(ECO2_REPORTS)/path_classes_%.txt: \
        $(STAMP_DIR)/eco2_path_classes_%
	GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO2_FLOW_DIR) CORNER=$* DB=$(ECO2_FLOW_DIR)/7_eco.odb SPEF=$(ECO2_VIEW_DIR)/rhea_atu_$*.spef \
	    REPORT=$(ECO2_REPORTS) $(LAYOUT) checks/path_classes.tcl > $(ECO2_FLOW_DIR)/path_classes_$*.log 2>&1 \
	    || { tail -30 $(ECO2_FLOW_DIR)/path_classes_$*.log; exit 1; }
	@tail -1 $@

$(ECO2_REPORTS)/path_classes.txt: $(CLASS_CORNERS:%=$(ECO2_REPORTS)/path_classes_%.txt) checks/path_classes_report.py
	python3 checks/path_classes_report.py $(ECO2_REPORTS)/path_classes_SS.txt $(ECO2_REPORTS)/path_classes_FF.txt $@ \
	    > $(ECO2_FLOW_DIR)/path_classes.log || { cat $(ECO2_FLOW_DIR)/path_classes.log; exit 1; }
	@tail -1 $@

# ------------------------------------------------------------------
# Worst setup at SS and hold at FF of the new paths
# ------------------------------------------------------------------
# On the views' extraction here, and on sign-off's after the release run
eco2-new-paths: $(CLASS_CORNERS:%=$(ECO2_REPORTS)/eco2_new_paths_%.txt)

$(CLASS_CORNERS:%=$(ECO2_REPORTS)/eco2_new_paths_%.txt): $(ECO2_REPORTS)/eco2_new_paths_%.txt: \
        $(ECO2_FLOW_DIR)/7_eco.odb $(ECO2_VIEW_DIR)/rhea_atu_%.spef eco/eco2_new_paths.tcl $(ECO2_FLOW_DIR)/patch.txt
	GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO2_FLOW_DIR) CORNER=$* SPEF=$(ECO2_VIEW_DIR)/rhea_atu_$*.spef REPORT=$@ $(LAYOUT) \
	    eco/eco2_new_paths.tcl > $(ECO2_FLOW_DIR)/eco2_new_paths_$*.log 2>&1 \
	    || { tail -30 $(ECO2_FLOW_DIR)/eco2_new_paths_$*.log; exit 1; }
	@tail -1 $(ECO2_FLOW_DIR)/eco2_new_paths_$*.log

# $(call eco2_new_paths_signoff,RUN) repeats the report on the parasitics of a sign-off run.
define eco2_new_paths_signoff
for corner in $(CLASS_CORNERS); do \
    GRADE_SETTINGS=$(SPARE_SETTINGS) FLOW_DIR=$(ECO2_FLOW_DIR) CORNER=$$corner SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$$corner.spef \
        REPORT=$(SIGNOFF_DIR)/$(1)_new_paths_$$corner.txt $(LAYOUT) eco/eco2_new_paths.tcl \
        > $(SIGNOFF_DIR)/$(1)_new_paths_$$corner.log 2>&1 || { tail -30 $(SIGNOFF_DIR)/$(1)_new_paths_$$corner.log; exit 1; }; \
    tail -1 $(SIGNOFF_DIR)/$(1)_new_paths_$$corner.log; \
done
endef

# ------------------------------------------------------------------
# Metal-only checks against the base
# ------------------------------------------------------------------
# Clock and supply wiring as in the base; the base masks by the
# reference of the base; the layers that changed and the windows that
# hold a change; the reserve with the table of used spares; the LEF view
# against 1.1's; the hand-off table of the spares with the used ones
# marked.
ECO2_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
ECO2_TABLE := $(ECO2_REPORTS)/eco2_spares.csv
ECO2_METAL := $(addprefix $(ECO2_DIR)/reports/,wiring.txt wiring_selftest.txt base_layers.txt layers.txt reserve.txt \
              reserve_selftest.txt lef_same.txt) $(ECO2_VIEW_DIR)/rhea_atu_spares.csv

eco2-metal-checks: $(ECO2_METAL)

$(ECO2_DIR)/reports/wiring.txt: $(ECO2_FLOW_DIR)/final.def $(ECO2_START_DEF) checks/wiring_diff.py
	@mkdir -p $(@D)
	python3 checks/wiring_diff.py check $(ECO2_START_DEF) $(ECO2_FLOW_DIR)/final.def $@.new \
	    $(ECO2_DIR)/reports/rerouted_nets.txt $(SPARE_DIR)/kit/lef/asap7_tech_1x_201209.lef $(ECO2_LEFS) \
	    > $(ECO2_DIR)/reports/wiring.log || { cat $(ECO2_DIR)/reports/wiring.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(ECO2_DIR)/reports/wiring_selftest.txt: $(ECO2_DIR)/reports/wiring.txt
	rm -rf $(ECO2_SIM_DIR)/wiring && mkdir -p $(ECO2_SIM_DIR)/wiring
	python3 checks/wiring_diff.py move-clock $(ECO2_FLOW_DIR)/final.def $(ECO2_SIM_DIR)/wiring/moved.def
	python3 checks/wiring_diff.py check $(ECO2_START_DEF) $(ECO2_SIM_DIR)/wiring/moved.def \
	    $(ECO2_SIM_DIR)/wiring/moved.txt $(ECO2_SIM_DIR)/wiring/moved_nets.txt \
	    $(SPARE_DIR)/kit/lef/asap7_tech_1x_201209.lef $(ECO2_LEFS) > $(ECO2_SIM_DIR)/wiring/moved.log; \
	    test $$? = 1 && grep -q '^FAIL' $(ECO2_SIM_DIR)/wiring/moved.txt \
	    || { echo "wiring self-test: FAIL, a moved clock segment passed"; exit 1; }
	{ echo "wiring self-test: PASS, the comparison failed on a clock segment moved"; \
	  grep '^FAIL' $(ECO2_SIM_DIR)/wiring/moved.txt; } > $@
	@head -1 $@

$(ECO2_DIR)/reports/base_layers.txt: $(ECO2_FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/final.gds checks/base_layers.py
	@mkdir -p $(@D)
	$(PIN) $(PYTHON_EXE) checks/base_layers.py compare $(SPARE_DIR)/views/base $(ECO2_FLOW_DIR)/final.def \
	    $(ECO2_FLOW_DIR)/final.gds $@.new > $(ECO2_DIR)/reports/base_layers.log \
	    || { tail -20 $(ECO2_DIR)/reports/base_layers.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(ECO2_DIR)/reports/layers.txt $(ECO2_DIR)/reports/layer_windows.txt &: $(ECO2_FLOW_DIR)/final.gds $(ECO2_START_GDS) \
        checks/layer_diff.py
	@mkdir -p $(ECO2_DIR)/reports
	$(PIN) $(PYTHON_EXE) checks/layer_diff.py compare $(ECO2_START_GDS) $(ECO2_FLOW_DIR)/final.gds 20 16 \
	    $(ECO2_DIR)/reports/layers.txt.new $(ECO2_DIR)/reports/layer_windows.txt > $(ECO2_DIR)/reports/layers.log \
	    || { tail -20 $(ECO2_DIR)/reports/layers.log; exit 1; }
	@mv $(ECO2_DIR)/reports/layers.txt.new $(ECO2_DIR)/reports/layers.txt
	@tail -1 $(ECO2_DIR)/reports/layers.txt

# Seen once to fail on a copy of the base with one M1 box added; five
# minutes, so it runs on its own target.
eco2-layer-selftest: $(ECO2_DIR)/reports/layers_selftest.txt

$(ECO2_DIR)/reports/layers_selftest.txt: $(ECO2_START_GDS) checks/layer_diff.py
	rm -rf $(ECO2_SIM_DIR)/layers && mkdir -p $(ECO2_SIM_DIR)/layers
	$(PIN) $(PYTHON_EXE) checks/layer_diff.py add-shape $(ECO2_START_GDS) $(ECO2_SIM_DIR)/layers/added.gds
	$(PIN) $(PYTHON_EXE) checks/layer_diff.py compare $(ECO2_START_GDS) $(ECO2_SIM_DIR)/layers/added.gds 20 16 \
	    $(ECO2_SIM_DIR)/layers/added.txt $(ECO2_SIM_DIR)/layers/added_windows.txt > $(ECO2_SIM_DIR)/layers/added.log; \
	    test $$? = 1 && grep -q '^FAIL' $(ECO2_SIM_DIR)/layers/added.txt \
	    || { echo "layer self-test: FAIL, an added M1 box passed"; exit 1; }
	{ echo "layer self-test: PASS, the comparison failed on one M1 box added"; \
	  grep '^FAIL' $(ECO2_SIM_DIR)/layers/added.txt; } > $@
	@head -1 $@

$(ECO2_DIR)/reports/reserve.txt: $(ECO2_FLOW_DIR)/final.def $(ECO2_TABLE) $(ECO2_DIR)/reports/scan_shift.txt \
                                 checks/spare_reserve.py
	python3 checks/spare_reserve.py check $(ECO2_FLOW_DIR)/final.def $(SPARE_DIR)/flow/reports/spare_cells.txt \
	    $(ECO2_SIM_DIR)/scan/chains.json $@.new --used $(ECO2_TABLE) $(ECO2_LEFS) \
	    > $(ECO2_DIR)/reports/reserve.log || { cat $(ECO2_DIR)/reports/reserve.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

$(ECO2_DIR)/reports/reserve_selftest.txt: $(ECO2_DIR)/reports/reserve.txt
	rm -rf $(ECO2_SIM_DIR)/reserve && mkdir -p $(ECO2_SIM_DIR)/reserve
	python3 checks/spare_reserve.py used-selftest $(ECO2_START_DEF) $(SPARE_DIR)/flow/reports/spare_cells.txt \
	    $(SPARE_DIR)/sim/scan/chains.json $(ECO2_SIM_DIR)/reserve $(ECO2_LEFS) > $(ECO2_SIM_DIR)/reserve/selftest.log \
	    || { cat $(ECO2_SIM_DIR)/reserve/selftest.log; exit 1; }
	@cp $(ECO2_SIM_DIR)/reserve/selftest.log $@
	@tail -1 $@

$(ECO2_DIR)/reports/lef_same.txt: $(ECO2_VIEW_DIR)/rhea_atu.lef $(ECO_VIEW_DIR)/rhea_atu.lef
	@mkdir -p $(@D)
	@if cmp $(ECO2_VIEW_DIR)/rhea_atu.lef $(ECO_VIEW_DIR)/rhea_atu.lef; then \
	    echo "LEF view: PASS, $(ECO2_VIEW_DIR)/rhea_atu.lef equals $(ECO_VIEW_DIR)/rhea_atu.lef (sha256 $$(sha256sum < $< | cut -c1-16))" > $@; \
	else echo "LEF view: FAIL, $(ECO2_VIEW_DIR)/rhea_atu.lef differs from $(ECO_VIEW_DIR)/rhea_atu.lef"; exit 1; fi
	@cat $@

$(ECO2_VIEW_DIR)/rhea_atu_spares.csv: $(ECO2_FLOW_DIR)/final.def $(ECO2_TABLE) checks/spare_reserve.py
	@mkdir -p $(@D)
	python3 checks/spare_reserve.py table $(ECO2_FLOW_DIR)/final.def $(SPARE_DIR)/flow/reports/spare_cells.txt $@ \
	    --used $(ECO2_TABLE) $(ECO2_LEFS)

# ------------------------------------------------------------------
# Sign-off runs of the ECO
# ------------------------------------------------------------------
eco2-signoff: spare-layout eco2-src
	+$(MAKE) --no-print-directory eco2-signoff-build

eco2-release: spare-layout eco2-src
	+$(MAKE) --no-print-directory eco2-release-build

eco2-signoff-build: $(SIGNOFF_DIR)/eco2_whole.verdict
eco2-release-build: $(SIGNOFF_DIR)/eco2_release.verdict

$(STAMP_DIR)/eco2_whole: $(ECO2_FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/final.gds $(ECO2_NETLIST) $(ECO2_START_DEF) \
                         $(ECO2_JSON) $(ECO2_SRC)/applied.txt model/rhea_atu_model_pkg.sv $(SIGNOFF_FILES) \
                         $(SDC_FILES) $(SDC_HELPER) $(KIT_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

ECO2_ORDER := eco2-final eco2-checks eco2-metal-checks eco2-views eco2-path-classes eco2-new-paths \
              $(ECO2_FLOW_DIR)/eco2_cells.png

$(SIGNOFF_DIR)/eco2_whole.verdict: $(STAMP_DIR)/eco2_whole | $(ECO2_ORDER)
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --out $(SIGNOFF_DIR)/eco2_whole \
	    2>&1 | tee $(SIGNOFF_DIR)/eco2_whole.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco2_whole/report.json,PASS OPEN) > $@ || { cat $@; exit 1; }
	@cat $@
	$(call eco2_new_paths_signoff,eco2_whole)

$(SIGNOFF_DIR)/eco2_release.verdict: $(STAMP_DIR)/eco2_whole | $(ECO2_ORDER)
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --release --out $(SIGNOFF_DIR)/eco2_release \
	    2>&1 | tee $(SIGNOFF_DIR)/eco2_release.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco2_release/report.json,PASS) > $@ || { cat $@; exit 1; }
	@cat $@
	python3 checks/pin_current.py $(ECO2_REPORTS)/floorplan.txt $(SIGNOFF_DIR)/eco2_release/ir \
	    $(SIGNOFF_DIR)/eco2_release_pin_current.txt
	$(call eco2_new_paths_signoff,eco2_release)

# Further DRC draws on the ECO's layout
$(DRC_SEEDS:%=$(SIGNOFF_DIR)/eco2_drc_seed%.verdict): $(SIGNOFF_DIR)/eco2_drc_seed%.verdict: $(STAMP_DIR)/eco2_whole
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --only drc --seed $* --out $(SIGNOFF_DIR)/eco2_drc_seed$* \
	    > $(SIGNOFF_DIR)/eco2_drc_seed$*.log 2>&1
	@$(call signoff_verdict,$(SIGNOFF_DIR)/eco2_drc_seed$*/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@tail -1 $@

# Windows that hold the ECO's cells and rerouted wires, and which of them
# the release or whole run and the further draws checked
eco2-drc-draws: $(SIGNOFF_DIR)/eco2_drc_windows.txt

$(SIGNOFF_DIR)/eco2_drc_windows.txt: $(DRC_SEEDS:%=$(SIGNOFF_DIR)/eco2_drc_seed%.verdict) eco/eco2_drc_windows.py \
                                     checks/drc_windows.py $(ECO2_DIR)/reports/layer_windows.txt
	$(PYTHON_EXE) eco/eco2_drc_windows.py $(ECO2_DIR)/reports/layer_windows.txt $@ \
	    $(wildcard $(SIGNOFF_DIR)/eco2_release/drc $(SIGNOFF_DIR)/eco2_whole/drc) \
	    $(DRC_SEEDS:%=$(SIGNOFF_DIR)/eco2_drc_seed%/drc)
	@tail -1 $@

.PHONY: clean-eco2
clean: clean-eco2
clean-eco2:
	rm -rf $(ECO2_DIR)

# ------------------------------------------------------------------
# Mutants of the new clear terms
# ------------------------------------------------------------------
# Each copy of the ECO 2 RTL with one change in the location register
# must fail a run of the ECO 2 bench; the unmutated copy must pass.
.PHONY: eco2-mutants
eco2-mutants: $(ECO2_DIR)/reports/mutants.txt

$(ECO2_DIR)/reports/mutants.txt: $(ECO2_SRC)/applied.txt eco/eco2_mutants.py
	@mkdir -p $(@D)
	$(PIN) python3 eco/eco2_mutants.py $(ECO2_SIM_DIR)/mutants --jobs 4 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -3 $@
