# ------------------------------------------------------------------
# grade.mk  The 1.12 GHz grade of the block (level rhea_atu_1120)
# ------------------------------------------------------------------
# The grade is built by the block's own rules, run again in a make of
# their own with the grade's folder, sources, constraints, settings and
# sign-off configuration in place of the block's. The RTL of release
# 1.1 (the 1.0 RTL with the ECO 1 patch) and the grade's own patch are
# applied to a copy under the grade's folder, so the block's sources
# and everything the 1.0 and ECO 1 builds read stay as they are.

.PHONY: grade grade-src grade-same-sources grade-synth grade-place grade-route grade-final grade-checks grade-views grade-layout \
        grade-bench grade-design grade-early grade-function grade-signoff grade-release grade-drc-draws

GRADE_NAME      := rhea_atu_1120
GRADE_DIR       := $(BUILD_DIR)/g1120
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_JSON      := grade/rhea_atu_1120.json
GRADE_CONFIG    := signoff/rhea_atu_1120.toml
GRADE_SETTINGS  := grade/settings_1120.tcl
GRADE_PIN_TABLE := grade/rhea_atu_1120_pins.txt
GRADE_RTL_PATCH := $(wildcard grade/rhea_atu_1120_rtl.patch)
GRADE_PATCHES   := eco/rhea_atu_eco1_rtl.patch eco/rhea_atu_eco1_tb.patch $(GRADE_RTL_PATCH)
GRADE_SDC_FILES := constraints/rhea_atu_common.sdc constraints/rhea_atu_1120_func.sdc \
                   constraints/rhea_atu_1120_shift.sdc constraints/rhea_atu_shift.sdc
GRADE_RTL_FILES := $(addprefix $(GRADE_SRC)/rtl/,$(notdir $(RTL_FILES)))
GRADE_TB_FILES  := $(addprefix $(GRADE_SRC)/tb/,$(notdir $(wildcard tb/*.sv)))

# The block's rules, with the grade's names. The bench and the activity
# run take the grade's period (design review G4). The grade's release
# run must give SIGNOFF PASS under the release bars, as the block's.
GRADE_MAKE = $(MAKE) --no-print-directory -f Makefile GRADE=1120 \
    BUILD_DIR=$(GRADE_DIR) \
    DESIGN_JSON=$(GRADE_JSON) \
    FUNC_SDC=constraints/rhea_atu_1120_func.sdc \
    SHIFT_SDC=constraints/rhea_atu_1120_shift.sdc \
    SDC_FILES="$(GRADE_SDC_FILES)" \
    RTL_FILES="$(GRADE_RTL_FILES)" \
    BENCH_FILES="$(GRADE_TB_FILES) $(wildcard model/*.sv sram/*.sv tb/pending signoff/pending)" \
    SETTINGS="$(SETTINGS) $(GRADE_SETTINGS) $(GRADE_PIN_TABLE)" \
    GRADE_SETTINGS=$(GRADE_SETTINGS) \
    SIGNOFF_CONFIG=$(GRADE_CONFIG) \
    ACTIVITY_PLUSARGS="+test=workload +period_ns=0.892" \
    MODEL_BUILD=$(GRADE_DIR)/model \
    RELEASE_VERDICTS=PASS

ifneq ($(GRADE),)
# ------------------------------------------------------------------
# Inside the grade's make (and the spare-cell base's)
# ------------------------------------------------------------------
# The flow's settings source the grade's settings after their own, and
# the activity run reads the grade's design JSON.
export GRADE_SETTINGS DESIGN_JSON

.PHONY: path-classes-place bench design-check

# Worst paths by class on the placed database, with the placement's
# parasitic estimate and ideal clocks: setup at SS, hold at FF.
path-classes-place: $(REPORT_DIR)/place_classes/path_classes.txt

$(CLASS_CORNERS:%=$(STAMP_DIR)/place_classes_%): $(STAMP_DIR)/place_classes_%: $(FLOW_DIR)/4_detail_place.odb \
        checks/path_classes.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(CLASS_CORNERS:%=$(REPORT_DIR)/place_classes/path_classes_%.txt): $(REPORT_DIR)/place_classes/path_classes_%.txt: \
        $(STAMP_DIR)/place_classes_%
	$(call layout_step,checks/path_classes.tcl,place_classes_$*,CORNER=$* DB=$(FLOW_DIR)/4_detail_place.odb \
	    SPEF=placement REPORT=$(REPORT_DIR)/place_classes)
	@tail -1 $@

$(REPORT_DIR)/place_classes/path_classes.txt: $(CLASS_CORNERS:%=$(REPORT_DIR)/place_classes/path_classes_%.txt) \
        checks/path_classes_report.py
	python3 checks/path_classes_report.py $(REPORT_DIR)/place_classes/path_classes_SS.txt \
	    $(REPORT_DIR)/place_classes/path_classes_FF.txt $@ > $(LOG_DIR)/place_classes.log \
	    || { cat $(LOG_DIR)/place_classes.log; exit 1; }
	@tail -1 $@

# Lock, design and bench of the grade. CI runs lock and design alone,
# because the ECO's bench runs the same RTL and testbench sources.
bench: $(SIGNOFF_DIR)/bench.verdict
design-check: $(SIGNOFF_DIR)/design.verdict

$(STAMP_DIR)/design: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(SIGNOFF_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

$(SIGNOFF_DIR)/design.verdict: $(STAMP_DIR)/design
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design \
	    --out $(SIGNOFF_DIR)/design 2>&1 | tee $(SIGNOFF_DIR)/design.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/design/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@cat $@

$(STAMP_DIR)/bench: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(SIGNOFF_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

$(SIGNOFF_DIR)/bench.verdict: $(STAMP_DIR)/bench
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench \
	    --out $(SIGNOFF_DIR)/bench 2>&1 | tee $(SIGNOFF_DIR)/bench.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/bench/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@cat $@
else
# ------------------------------------------------------------------
# In the block's make
# ------------------------------------------------------------------
grade: grade-final grade-checks grade-views

# ---------------------------------------------------------------- sources
# The 1.0 RTL and testbench are copied and patched under build/: the
# ECO 1 patches give release 1.1, and the grade's patch follows. The
# testbench gets only the ECO's patch, so it is the locked 1.1 bench.
grade-src: $(GRADE_SRC)/applied.txt

$(STAMP_DIR)/grade_src: $(RTL_FILES) $(wildcard tb/*.sv) $(GRADE_PATCHES) FORCE
	$(refresh_stamp)

$(GRADE_SRC)/applied.txt: $(STAMP_DIR)/grade_src
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(GRADE_SRC) < $$patch || exit 1; done
	cd $(GRADE_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.txt

# Without an RTL patch of its own, the grade's RTL and testbench copies
# must equal the ECO's file by file, which makes the ECO's bench a run
# of the grade's sources.
grade-same-sources: $(GRADE_DIR)/reports/same_sources.txt

$(GRADE_DIR)/reports/same_sources.txt: $(GRADE_SRC)/applied.txt $(ECO_SRC)/applied.txt checks/same_sources.py
	@mkdir -p $(@D)
	$(if $(GRADE_RTL_PATCH),@echo "the grade has an RTL patch of its own and its sources differ from the ECO sources"; exit 1)
	python3 checks/same_sources.py $(ECO_SRC)/applied.txt $(GRADE_SRC)/applied.txt $@.new && mv $@.new $@

# ---------------------------------------------------------------- flow
grade-synth: grade-src
	+$(GRADE_MAKE) synth

# Placement with the worst paths by class on the placement's estimate
grade-place: grade-src
	+$(GRADE_MAKE) place path-classes-place

grade-route: grade-src
	+$(GRADE_MAKE) route congestion

grade-final: grade-src
	+$(GRADE_MAKE) final

# The project's own checks on the grade's layout
grade-checks: grade-src
	+$(GRADE_MAKE) floorplan-selftest path-classes scan-shift scan-selftest reset-x reset-selftest equiv-routed

grade-views: grade-src
	+$(GRADE_MAKE) views

# ---------------------------------------------------------------- sign-off
# Everything the grade's sign-off runs wait for is built first, beside
# the block's own build. The frozen table of the grade starts from the
# 1.1 layout, so the sign-off runs also wait for the ECO's final layout.
GRADE_LAYOUT_TARGETS := place path-classes-place floorplan-selftest final route congestion views path-classes scan-shift \
                        scan-selftest reset-x reset-selftest equiv-routed model

grade-layout: grade-src
	+$(GRADE_MAKE) $(GRADE_LAYOUT_TARGETS)

grade-bench: grade-src
	+$(GRADE_MAKE) bench

grade-design: grade-src
	+$(GRADE_MAKE) design-check

grade-function: grade-src
	+$(GRADE_MAKE) function

grade-early: grade-src
	+$(GRADE_MAKE) early

grade-signoff: grade-layout eco1-final
	+$(GRADE_MAKE) $(GRADE_DIR)/signoff/whole.verdict

grade-release: grade-layout eco1-final
	+$(GRADE_MAKE) $(GRADE_DIR)/signoff/release.verdict

grade-drc-draws: grade-src
	+$(GRADE_MAKE) drc-draws

# ---------------------------------------------------------------- start-edge sweep
# The migration run of the grade's sources, its bench built with
# Verilator (tools/sweep.mk), at six clk periods, at eight pclk phases at
# 892 and 941 ps, and at two settings where pclk rises on a rising clk
# edge. Each run must
# pass with the held key's request placed 7 and 8 edges before the start
# edge. The same run at 892 and 941 ps on three copies of the RTL, each
# with a fault planted in the hold that keeps a held key's miss at stage
# 7 or 8 from walking after the start edge, must fail with a walk request
# after it (design review G6). The faulty copies live in the build folder
# only. The self-test feeds the table the fault runs as sweep runs and
# the sweep runs as fault runs, and must see all eight fail.
.PHONY: start-edge-sweep start-edge-selftest

SWEEP_DIR         := $(GRADE_DIR)/sweep
SWEEP_PERIODS     := 0.850 0.880 0.892 0.900 0.920 0.941
SWEEP_PHASES      := 0 1.25 2.5 3.75 5 6.25 7.5 8.75
SWEEP_CASES       := $(SWEEP_PERIODS:%=%_3.3) $(foreach period,0.892 0.941,$(SWEEP_PHASES:%=$(period)_%)) \
                     0.850_0.525 1.000_0.5
SWEEP_FAULTS      := hold_dropped hold_late mark_dropped
SWEEP_FAULT_CASES := 0.892_3.3 0.941_3.3
SWEEP_WALL_S      ?= 120
SWEEP_LOGS        := $(SWEEP_CASES:%=$(SWEEP_DIR)/good/%.log)
SWEEP_FAULT_LOGS  := $(foreach fault,$(SWEEP_FAULTS),$(SWEEP_FAULT_CASES:%=$(SWEEP_DIR)/$(fault)/%.log))
sweep_empty       :=
sweep_list         = $(subst $(sweep_empty) $(sweep_empty),$(comma_char),$(strip $(1)))
comma_char        := ,

start-edge-sweep: $(SWEEP_DIR)/start_edge.txt
start-edge-selftest: $(SWEEP_DIR)/selftest.txt

$(STAMP_DIR)/sweep: $(GRADE_SRC)/applied.txt $(GRADE_JSON) model/rhea_atu_model_pkg.sv $(wildcard sram/*.sv) \
                    checks/start_edge_sweep.py checks/gate_cells.py tools/sweep.mk FORCE
	$(call refresh_stamp,$(SIM_VERSION))

$(SWEEP_DIR)/good/files.f: $(STAMP_DIR)/sweep
	@mkdir -p $(@D)
	$(PYTHON_EXE) checks/gate_cells.py $(SWEEP_DIR)/cells $(GRADE_RTL_FILES) > $(SWEEP_DIR)/cells.log \
	    || { cat $(SWEEP_DIR)/cells.log; exit 1; }
	python3 checks/start_edge_sweep.py files $(GRADE_JSON) $(GRADE_SRC)/rtl $(SWEEP_DIR)/cells/cells.f $@

$(SWEEP_FAULTS:%=$(SWEEP_DIR)/%/files.f): $(SWEEP_DIR)/%/files.f: $(SWEEP_DIR)/good/files.f
	python3 checks/start_edge_sweep.py fault $* $(GRADE_SRC)/rtl $(SWEEP_DIR)/$*/rtl
	python3 checks/start_edge_sweep.py files $(GRADE_JSON) $(SWEEP_DIR)/$*/rtl $(SWEEP_DIR)/cells/cells.f $@

$(SWEEP_DIR)/%/obj/Vrhea_atu_tb: $(SWEEP_DIR)/%/files.f
	$(call sweep_build,$<,$(SWEEP_DIR)/$*/obj,$(SWEEP_DIR)/$*/build.log)

# One run: CASE is PERIOD_PHASE in ns. The run's own verdict is read
# from its log, so a failing run does not stop make here.
define sweep_variant
$(SWEEP_DIR)/$(1)/%.log: $(SWEEP_DIR)/$(1)/obj/Vrhea_atu_tb
	$$(PIN) timeout $$(SWEEP_WALL_S) $$< +test=migration +period_ns=$$(word 1,$$(subst _, ,$$*)) \
	    +pclk_phase_ns=$$(word 2,$$(subst _, ,$$*)) > $$@.part 2>&1; echo "bench exit $$$$?" >> $$@.part
	@mv $$@.part $$@
endef
$(foreach variant,good $(SWEEP_FAULTS),$(eval $(call sweep_variant,$(variant))))

$(SWEEP_DIR)/start_edge.txt: $(SWEEP_LOGS) $(SWEEP_FAULT_LOGS) checks/start_edge_sweep.py
	python3 checks/start_edge_sweep.py table $(SWEEP_DIR)/good $(call sweep_list,$(SWEEP_CASES)) $(SWEEP_DIR) \
	    $(call sweep_list,$(SWEEP_FAULT_CASES)) $@.new > $(SWEEP_DIR)/table.log || { cat $(SWEEP_DIR)/table.log; exit 1; }
	@mv $@.new $@
	@cat $@

$(SWEEP_DIR)/selftest.txt: $(SWEEP_DIR)/start_edge.txt
	rm -rf $(SWEEP_DIR)/swapped && mkdir -p $(SWEEP_DIR)/swapped
	for fault in $(SWEEP_FAULTS); do ln -s ../good $(SWEEP_DIR)/swapped/$$fault; done
	python3 checks/start_edge_sweep.py table $(SWEEP_DIR)/hold_dropped $(call sweep_list,$(SWEEP_FAULT_CASES)) \
	    $(SWEEP_DIR)/swapped $(call sweep_list,$(SWEEP_FAULT_CASES)) $@.report > $@.log; \
	status=$$?; last=$$(tail -1 $@.report); \
	if [ $$status -eq 1 ] && [ "$$last" = "start-edge sweep: FAIL, 8 runs, 8 failures" ]; then \
	    echo "start-edge self-test: PASS, the swapped runs give: $$last" > $@; \
	else echo "start-edge self-test: FAIL, exit $$status, $$last"; exit 1; fi
	@cat $@
endif
