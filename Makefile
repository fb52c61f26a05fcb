# ------------------------------------------------------------------
# Makefile  Build and checks of the rhea_atu block
# ------------------------------------------------------------------

include $(wildcard tools/*.mk)

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all test kit kit-check synth floorplan floorplan-selftest place ci-flow picture equiv equiv-routed \
        early function cts route congestion final views path-classes signoff release pin-current drc-draws clean FORCE

# ------------------------------------------------------------------
# Folders and inputs
# ------------------------------------------------------------------
BUILD_DIR       := build
KIT_DIR         := $(BUILD_DIR)/kit
SYNTH_DIR       := $(BUILD_DIR)/synth
FLOW_DIR        := $(BUILD_DIR)/flow
REPORT_DIR      := $(FLOW_DIR)/reports
LOG_DIR         := $(FLOW_DIR)/logs
EQUIV_DIR       := $(BUILD_DIR)/equiv
SIGNOFF_DIR     := $(BUILD_DIR)/signoff
STAMP_DIR       := $(BUILD_DIR)/stamps

FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7

DESIGN_JSON     := design.json
FUNC_SDC        := constraints/rhea_atu_func.sdc
RTL_FILES       := $(wildcard rtl/*.sv)
BENCH_FILES     := $(wildcard tb/*.sv model/*.sv sram/*.sv) $(wildcard tb/pending signoff/pending)
# The block's constraints; the grade's have their own list (grade/grade.mk).
SDC_FILES       := constraints/rhea_atu_common.sdc constraints/rhea_atu_func.sdc constraints/rhea_atu_shift.sdc
SDC_HELPER      := /opt/signoff/sdc.tcl
SETTINGS        := flow/settings.tcl
SIGNOFF_CONFIG  := signoff/rhea_atu.toml
SIGNOFF_FILES   := $(wildcard signoff/*.toml)

TECH_LEF        := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_FILES       := $(TECH_LEF) $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
KIT_SOURCES     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/KLayout/asap7.lyt \
                   $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
NETLIST         := $(SYNTH_DIR)/rhea_atu.v
PLACED_CI       := $(FLOW_DIR)/3_global_place
# Global placement starts from the scan swap; the spare-cell base starts
# it from its reserve (spare/spare.mk).
PLACE_FROM       = $(FLOW_DIR)/2_scan_swap.odb

OPENROAD        ?= openroad
SIGNOFF         ?= signoff
SIGNOFF_VERSION  = $(shell $(SIGNOFF) --version)

# A whole or release sign-off run of this block holds up to about 15 GB,
# and three side by side ran this machine out of memory (runs 17 and
# 18). Whole, release and DRC runs therefore take one lock in the build
# folder and run one at a time, across make's jobs and the grade's and
# ECO's rules; partial runs for CI are small and keep running in
# parallel.
SIGNOFF_ONE_AT_A_TIME := flock build/.signoff.lock

export FLOW_HOME KIT_DIR FLOW_DIR NETLIST FUNC_SDC THREADS PLACE_FROM

all: views eco1 grade spare eco2 eco3

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# Each stage depends on a stamp that holds the hashes of its inputs and
# the words given as settings. The stamp is recomputed on every call but
# rewritten only when its text changes, so a stage is redone when the
# content of an input changes and never for a new file date alone.
# $(call refresh_stamp,SETTINGS)
define refresh_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) && printf '%s\n' $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Runs one layout script with its log; the log's tail shows on failure.
# $(call layout_step,SCRIPT,LOG_NAME[,ENVIRONMENT])
define layout_step
@mkdir -p $(LOG_DIR) $(REPORT_DIR)
$(3) $(LAYOUT) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -40 $(LOG_DIR)/$(2).log; exit 1; }
endef

# Fails unless a report.json of the sign-off command gives the verdict
# VERDICTS (PARTIAL for a run with --only or --early) with every check
# and item passed or listed in signoff/pending, and lists what did not
# pass. A check that fails with every item passed (a crash, a time-out)
# is not passed. One whose failing items are all listed counts as
# listed: a whole run leaves such a check open, and the release bars
# fail it.
# $(call signoff_verdict,REPORT_JSON,VERDICTS)
define signoff_verdict
python3 -c 'import json, sys; \
report = json.load(open(sys.argv[1])); \
items = [(name + "/" + item["name"], item) for name, check in report["checks"].items() for item in check["items"]]; \
listed = ["OPEN  %s  %s  (signoff/pending: %s)" % (name, item.get("text", ""), item["pending"]) for name, item in items \
          if item["status"] != "pass" and "pending" in item]; \
bad = ["%s  %s  %s" % (item["status"].upper(), name, item.get("text", "")) for name, item in items \
       if item["status"] != "pass" and "pending" not in item]; \
bad += ["%s  %s" % (check["status"].upper(), name) for name, check in report["checks"].items() \
        if check["status"] not in ("pass", "open", "n/a") and all(item["status"] == "pass" for item in check["items"])]; \
unjudged = ["N/A   %s" % name for name, check in report["checks"].items() if check["status"] == "n/a"]; \
print("\n".join(unjudged + listed + bad)); \
print("%s: %s, %d checks, %d listed in signoff/pending, %d not passed" % (sys.argv[1], report["verdict"], len(report["checks"]), len(listed), len(bad))); \
sys.exit(report["verdict"] not in sys.argv[2].split() or len(bad) > 0 or not report["checks"])' $(1) '$(2)'
endef

# ------------------------------------------------------------------
# Seven-layer kit
# ------------------------------------------------------------------
kit: $(KIT_FILES)

$(STAMP_DIR)/kit: kit/derive_kit.tcl $(KIT_SOURCES) FORCE
	$(refresh_stamp)

$(KIT_FILES) &: $(STAMP_DIR)/kit
	tclsh kit/derive_kit.tcl $(KIT_DIR)

kit-check: $(KIT_DIR)/check.txt

$(STAMP_DIR)/kit-check: tests/kit/check_kit.tcl $(KIT_FILES) $(KIT_SOURCES) FORCE
	$(refresh_stamp)

$(KIT_DIR)/check.txt: $(STAMP_DIR)/kit-check
	tclsh tests/kit/check_kit.tcl $(KIT_DIR) > $@ || { cat $@; exit 1; }
	@tail -1 $@

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synth: $(NETLIST) $(SYNTH_DIR)/vt_share.txt

$(STAMP_DIR)/synth: $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(SDC_HELPER) tools/synth.tcl $(SETTINGS) \
                    $(KIT_FILES) FORCE
	$(call refresh_stamp,$(SYNTH_VERSION))

$(NETLIST): $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(DESIGN_JSON) $(FUNC_SDC) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

$(STAMP_DIR)/vt_share: $(NETLIST) checks/vt_share.tcl FORCE
	$(refresh_stamp)

$(SYNTH_DIR)/vt_share.txt: $(STAMP_DIR)/vt_share
	tclsh checks/vt_share.tcl $(NETLIST) $@

# ------------------------------------------------------------------
# Floorplan, scan swap and placement
# ------------------------------------------------------------------
# Every layout stage reads the settings and the constraints.
LAYOUT_INPUTS = $(SETTINGS) $(SDC_FILES) $(SDC_HELPER) $(KIT_FILES)

floorplan: $(FLOW_DIR)/1_floorplan.odb $(REPORT_DIR)/track_share.txt

$(STAMP_DIR)/floorplan: $(NETLIST) flow/floorplan.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call layout_step,flow/floorplan.tcl,1_floorplan)
	@cat $(REPORT_DIR)/floorplan.txt

$(STAMP_DIR)/scan_swap: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_scan_swap.odb: $(STAMP_DIR)/scan_swap
	$(call layout_step,flow/scan_swap.tcl,2_scan_swap)

$(STAMP_DIR)/global_place: $(PLACE_FROM) flow/global_place.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(PLACED_CI).odb $(PLACED_CI).def $(PLACED_CI).v &: $(STAMP_DIR)/global_place
	$(call layout_step,flow/global_place.tcl,3_global_place)
	@cat $(REPORT_DIR)/scan_chains.txt

$(STAMP_DIR)/detail_place: $(PLACED_CI).odb flow/detail_place.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(FLOW_DIR)/4_detail_place.odb $(FLOW_DIR)/4_detail_place.def $(FLOW_DIR)/4_detail_place.v &: \
        $(STAMP_DIR)/detail_place
	$(call layout_step,flow/detail_place.tcl,4_detail_place)
	@head -2 $(REPORT_DIR)/detail_place_timing.txt

# The workload of the bench on the placed netlist gives the activity for
# the power behind the IR figure.
$(STAMP_DIR)/activity: $(FLOW_DIR)/4_detail_place.v flow/activity.tcl tools/activity.mk $(DESIGN_JSON) \
                       $(BENCH_FILES) rtl/rhea_atu_pkg.sv FORCE
	$(call refresh_stamp,$(ACTIVITY_VERSION))

$(FLOW_DIR)/activity/workload.saif: $(STAMP_DIR)/activity
	$(call record_activity,$(FLOW_DIR)/4_detail_place.v,$(FLOW_DIR)/activity)

$(STAMP_DIR)/ir_place: $(FLOW_DIR)/4_detail_place.odb $(FLOW_DIR)/activity/workload.saif flow/ir_place.tcl \
                       $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(REPORT_DIR)/ir_place.txt: $(STAMP_DIR)/ir_place
	$(call layout_step,flow/ir_place.tcl,5_ir_place)
	@cat $@

place: $(FLOW_DIR)/4_detail_place.odb $(REPORT_DIR)/ir_place.txt $(REPORT_DIR)/floorplan_check_detail.txt \
       $(REPORT_DIR)/track_share.txt $(REPORT_DIR)/vt_share_placed.txt $(FLOW_DIR)/4_detail_place.png

# ------------------------------------------------------------------
# Floorplan, grid and cell checks
# ------------------------------------------------------------------
$(STAMP_DIR)/track_share: $(FLOW_DIR)/1_floorplan.odb checks/track_share.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(REPORT_DIR)/track_share.txt: $(STAMP_DIR)/track_share
	$(call layout_step,checks/track_share.tcl,track_share,DB=$(FLOW_DIR)/1_floorplan.odb REPORT=$@)
	@cat $@

$(STAMP_DIR)/floorplan_check_global: $(PLACED_CI).odb checks/floorplan_check.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(REPORT_DIR)/floorplan_check_global.txt: $(STAMP_DIR)/floorplan_check_global
	$(call layout_step,checks/floorplan_check.tcl,floorplan_check_global,DB=$(PLACED_CI).odb REPORT=$@)
	@tail -1 $@

$(STAMP_DIR)/floorplan_check_detail: $(FLOW_DIR)/4_detail_place.odb checks/floorplan_check.tcl \
                                     $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(REPORT_DIR)/floorplan_check_detail.txt: $(STAMP_DIR)/floorplan_check_detail
	$(call layout_step,checks/floorplan_check.tcl,floorplan_check_detail,DB=$(FLOW_DIR)/4_detail_place.odb REPORT=$@)
	@tail -1 $@

# A copy of the CI placement with the die one row height wider must fail
# the outline item of the floorplan check.
floorplan-selftest: $(REPORT_DIR)/floorplan_selftest.txt

OUTLINE_DIR := $(FLOW_DIR)/outline_mutant

$(STAMP_DIR)/floorplan_selftest: $(PLACED_CI).odb $(FLOW_DIR)/1_floorplan.odb checks/floorplan_check.tcl \
                                 checks/outline_mutant.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(REPORT_DIR)/floorplan_selftest.txt: $(STAMP_DIR)/floorplan_selftest
	@rm -f $@
	rm -rf $(OUTLINE_DIR) && mkdir -p $(OUTLINE_DIR)/reports
	cp $(REPORT_DIR)/floorplan.txt $(OUTLINE_DIR)/reports/
	$(call layout_step,checks/outline_mutant.tcl,outline_mutant,DB=$(PLACED_CI).odb OUT=$(OUTLINE_DIR)/3_global_place.odb)
	@if DB=$(OUTLINE_DIR)/3_global_place.odb REPORT=$(OUTLINE_DIR)/floorplan_check.txt $(LAYOUT) \
	        checks/floorplan_check.tcl > $(LOG_DIR)/outline_mutant_check.log 2>&1; then \
	    echo "floorplan self-test: FAIL, the check passed a die widened by 0.27 um"; exit 1; \
	elif ! grep -q '^FAIL  outline/die ' $(OUTLINE_DIR)/floorplan_check.txt; then \
	    echo "floorplan self-test: FAIL, the check failed without the outline item"; \
	    tail -20 $(LOG_DIR)/outline_mutant_check.log; exit 1; \
	fi
	{ echo "floorplan self-test: PASS, the check failed on a die widened by 0.27 um"; \
	  grep '^FAIL' $(OUTLINE_DIR)/floorplan_check.txt; } > $@
	@cat $@

$(STAMP_DIR)/vt_share_placed: $(FLOW_DIR)/4_detail_place.v checks/vt_share.tcl FORCE
	$(refresh_stamp)

$(REPORT_DIR)/vt_share_placed.txt: $(STAMP_DIR)/vt_share_placed
	tclsh checks/vt_share.tcl $(FLOW_DIR)/4_detail_place.v $@

# ------------------------------------------------------------------
# Picture of the placed design
# ------------------------------------------------------------------
picture: $(FLOW_DIR)/4_detail_place.png

$(STAMP_DIR)/picture: $(FLOW_DIR)/4_detail_place.def flow/picture.tcl $(SETTINGS) $(KIT_FILES) FORCE
	$(refresh_stamp)

$(FLOW_DIR)/4_detail_place.png: $(STAMP_DIR)/picture
	DEF=$(FLOW_DIR)/4_detail_place.def PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit \
	    flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------
# Clock tree, routing, finishing and hand-off views
# ------------------------------------------------------------------
SHIFT_SDC  := constraints/rhea_atu_shift.sdc
PYTHON_EXE ?= /opt/eda/bin/python3
export SHIFT_SDC PYTHON_EXE OPENROAD

cts: $(FLOW_DIR)/5_cts.odb $(REPORT_DIR)/clock_tree_cts.txt
route: $(FLOW_DIR)/7_eco.odb $(REPORT_DIR)/clock_tree.txt $(REPORT_DIR)/route_congestion_regions.txt
final: $(FLOW_DIR)/final.gds $(REPORT_DIR)/gds_layers.txt $(REPORT_DIR)/vt_share_final.txt

$(STAMP_DIR)/cts: $(FLOW_DIR)/4_detail_place.odb flow/5_cts.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(FLOW_DIR)/5_cts.odb: $(STAMP_DIR)/cts
	$(call layout_step,flow/5_cts.tcl,5_cts)
	@head -4 $(REPORT_DIR)/cts_timing.txt

$(STAMP_DIR)/route: $(FLOW_DIR)/5_cts.odb flow/6_route.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(FLOW_DIR)/6_route.odb: $(STAMP_DIR)/route
	$(call layout_step,flow/6_route.tcl,6_route)
	@cat $(REPORT_DIR)/route_checks.txt

# The ECO stage repairs what the extracted routed layout still misses.
$(STAMP_DIR)/eco: $(FLOW_DIR)/6_route.odb flow/7_eco.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(FLOW_DIR)/7_eco.odb: $(STAMP_DIR)/eco
	$(call layout_step,flow/7_eco.tcl,7_eco)
	@head -4 $(REPORT_DIR)/eco_timing.txt

$(STAMP_DIR)/final: $(FLOW_DIR)/7_eco.odb flow/8_final.tcl flow/8_gds.py flow/picture.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png &: $(STAMP_DIR)/final
	$(call layout_step,flow/8_final.tcl,8_final)

$(STAMP_DIR)/clock_tree_cts: $(FLOW_DIR)/5_cts.odb checks/clock_tree.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(REPORT_DIR)/clock_tree_cts.txt: $(STAMP_DIR)/clock_tree_cts
	$(call layout_step,checks/clock_tree.tcl,clock_tree_cts,DB=$(FLOW_DIR)/5_cts.odb REPORT=$@)
	@tail -1 $@

$(STAMP_DIR)/clock_tree: $(FLOW_DIR)/7_eco.odb checks/clock_tree.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(REPORT_DIR)/clock_tree.txt: $(STAMP_DIR)/clock_tree
	$(call layout_step,checks/clock_tree.tcl,clock_tree,DB=$(FLOW_DIR)/7_eco.odb REPORT=$@)
	@tail -1 $@

# Overflow of the global routes that detailed routing started from, by
# layer and by region of the floorplan, with a picture of the gcells.
congestion: $(REPORT_DIR)/route_congestion_regions.txt

$(STAMP_DIR)/congestion: $(FLOW_DIR)/6_route.odb checks/route_congestion.tcl flow/congestion_picture.py \
                         $(wildcard tools/hooks/route_congestion.tcl) $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(REPORT_DIR)/route_congestion.txt $(REPORT_DIR)/route_congestion_final.rpt &: $(STAMP_DIR)/congestion
	@rm -f $(REPORT_DIR)/route_congestion_final.rpt
	$(call layout_step,checks/route_congestion.tcl,route_congestion,DB=$(FLOW_DIR)/6_1_global_route.odb \
	    REPORT=$(REPORT_DIR)/route_congestion.txt GCELLS=$(REPORT_DIR)/route_congestion_final.rpt)
	@touch $(REPORT_DIR)/route_congestion_final.rpt
	@head -4 $(REPORT_DIR)/route_congestion.txt

$(REPORT_DIR)/route_congestion_regions.txt: $(REPORT_DIR)/route_congestion.txt
	python3 flow/congestion_picture.py $(REPORT_DIR)/floorplan.txt $(REPORT_DIR)/route_congestion.txt \
	    $(REPORT_DIR)/route_congestion_final.rpt $(FLOW_DIR)/congestion.png $@

$(STAMP_DIR)/gds_layers: $(FLOW_DIR)/final.gds checks/gds_layers.py FORCE
	$(refresh_stamp)

$(REPORT_DIR)/gds_layers.txt: $(STAMP_DIR)/gds_layers
	$(PYTHON_EXE) checks/gds_layers.py $(FLOW_DIR)/final.gds $@ > $(LOG_DIR)/gds_layers.log 2>&1 \
	    || { cat $(LOG_DIR)/gds_layers.log; exit 1; }
	@tail -1 $@

$(STAMP_DIR)/vt_share_final: $(FLOW_DIR)/final.v checks/vt_share.tcl FORCE
	$(refresh_stamp)

$(REPORT_DIR)/vt_share_final.txt: $(STAMP_DIR)/vt_share_final
	tclsh checks/vt_share.tcl $(FLOW_DIR)/final.v $@

# ------------------------------------------------------------------
# Equivalence of the CI netlist against the RTL
# ------------------------------------------------------------------
equiv: $(EQUIV_DIR)/equiv.txt

$(STAMP_DIR)/equiv: $(PLACED_CI).v $(NETLIST) $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_SCRIPT) FORCE
	$(call refresh_stamp,$(SYNTH_VERSION) $(PROVE_VERSION))

$(EQUIV_DIR)/equiv.txt: $(STAMP_DIR)/equiv
	$(PROVE_RTL) $(DESIGN_JSON) $(PLACED_CI).v $(SYNTH_DIR)/stages $(EQUIV_DIR) > $(EQUIV_DIR).log 2>&1 \
	    || { tail -30 $(EQUIV_DIR).log; exit 1; }
	@tail -1 $@

# The routed netlist is proved the same way, against the same RTL.
equiv-routed: $(EQUIV_DIR)_routed/equiv.txt

$(STAMP_DIR)/equiv_routed: $(FLOW_DIR)/final.v $(NETLIST) $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_SCRIPT) FORCE
	$(call refresh_stamp,$(SYNTH_VERSION) $(PROVE_VERSION))

$(EQUIV_DIR)_routed/equiv.txt: $(STAMP_DIR)/equiv_routed
	$(PROVE_RTL) $(DESIGN_JSON) $(FLOW_DIR)/final.v $(SYNTH_DIR)/stages $(EQUIV_DIR)_routed \
	    > $(EQUIV_DIR)_routed.log 2>&1 || { tail -30 $(EQUIV_DIR)_routed.log; exit 1; }
	@tail -1 $@

# ------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------
# The function run checks the lock, design.json, the bench, coverage and the
# mutants on the RTL. The early run holds the constraints and taps of
# the CI placement to the limits.
function: $(SIGNOFF_DIR)/function.verdict
early: $(SIGNOFF_DIR)/early.verdict

$(STAMP_DIR)/function: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(SIGNOFF_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

$(SIGNOFF_DIR)/function.verdict: $(STAMP_DIR)/function
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_DIR)/function 2>&1 | tee $(SIGNOFF_DIR)/function.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/function/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@cat $@

$(STAMP_DIR)/early: $(PLACED_CI).def $(DESIGN_JSON) $(SIGNOFF_FILES) $(SDC_FILES) $(SDC_HELPER) \
                    $(KIT_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

$(SIGNOFF_DIR)/early.verdict: $(STAMP_DIR)/early
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_CI).def \
	    --out $(SIGNOFF_DIR)/early 2>&1 | tee $(SIGNOFF_DIR)/early.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/early/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@cat $@

# The whole run needs the finished layout, and the project's own checks
# of the layout and netlist run with it.
signoff: $(SIGNOFF_DIR)/whole.verdict $(SIGNOFF_DIR)/eco1_whole.verdict grade-signoff spare-signoff eco2-signoff eco3-signoff

$(STAMP_DIR)/whole: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(NETLIST) $(DESIGN_JSON) $(RTL_FILES) \
                    $(BENCH_FILES) $(SIGNOFF_FILES) $(SDC_FILES) $(SDC_HELPER) $(KIT_FILES) FORCE
	$(call refresh_stamp,$(SIGNOFF_VERSION))

$(SIGNOFF_DIR)/whole.verdict: $(STAMP_DIR)/whole | place floorplan-selftest final route views path-classes \
                                              scan-shift scan-selftest reset-x reset-selftest equiv-routed
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_DIR)/whole \
	    2>&1 | tee $(SIGNOFF_DIR)/whole.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/whole/report.json,PASS OPEN) > $@ || { cat $@; exit 1; }
	@cat $@

# The release run holds the same layout to the release bars, where
# nothing may stand open, and the protocol models and every project
# check run with it.
RELEASE_VERDICTS ?= PASS
release: $(SIGNOFF_DIR)/release.verdict $(SIGNOFF_DIR)/eco1_release.verdict grade-release spare-release eco2-release eco3-release

$(SIGNOFF_DIR)/release.verdict: $(STAMP_DIR)/whole | place floorplan-selftest final route congestion views \
                                                path-classes scan-shift scan-selftest reset-x reset-selftest equiv-routed model
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out $(SIGNOFF_DIR)/release \
	    2>&1 | tee $(SIGNOFF_DIR)/release.log
	@$(call signoff_verdict,$(SIGNOFF_DIR)/release/report.json,$(RELEASE_VERDICTS)) > $@ || { cat $@; exit 1; }
	@cat $@
	python3 checks/pin_current.py $(REPORT_DIR)/floorplan.txt $(SIGNOFF_DIR)/release/ir \
	    $(SIGNOFF_DIR)/release_pin_current.txt

# Current entering at each edge, from the IR analysis of the whole run
pin-current: $(SIGNOFF_DIR)/whole.verdict
	python3 checks/pin_current.py $(REPORT_DIR)/floorplan.txt $(SIGNOFF_DIR)/whole/ir $(SIGNOFF_DIR)/whole_pin_current.txt

# The sign-off DRC deck checks a draw of the die's windows. Further
# draws on the same layout, each with its own seed, check more of them,
# and the count gives the distinct windows that the draws and the whole
# or release run covered on the grid of 20 x 16 windows.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

drc-draws: $(SIGNOFF_DIR)/drc_windows.txt

$(DRC_SEEDS:%=$(SIGNOFF_DIR)/drc_seed%.verdict): $(SIGNOFF_DIR)/drc_seed%.verdict: $(STAMP_DIR)/whole
	@mkdir -p $(SIGNOFF_DIR)
	$(PIN) $(SIGNOFF_ONE_AT_A_TIME) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only drc --seed $* --out $(SIGNOFF_DIR)/drc_seed$* \
	    > $(SIGNOFF_DIR)/drc_seed$*.log 2>&1
	@$(call signoff_verdict,$(SIGNOFF_DIR)/drc_seed$*/report.json,PARTIAL) > $@ || { cat $@; exit 1; }
	@tail -1 $@

$(SIGNOFF_DIR)/drc_windows.txt: $(DRC_SEEDS:%=$(SIGNOFF_DIR)/drc_seed%.verdict) checks/drc_windows.py
	$(PYTHON_EXE) checks/drc_windows.py 20 16 $(wildcard $(SIGNOFF_DIR)/release/drc $(SIGNOFF_DIR)/whole/drc) \
	    $(DRC_SEEDS:%=$(SIGNOFF_DIR)/drc_seed%/drc) > $@.new && mv $@.new $@
	@tail -1 $@

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
ci-flow: synth $(PLACED_CI).odb $(REPORT_DIR)/track_share.txt $(REPORT_DIR)/floorplan_check_global.txt \
         $(REPORT_DIR)/floorplan_selftest.txt

# Every step runs even after another has failed, so that one CI run
# reports them all. The function run takes longest and goes beside the
# flow. The grade adds its lock and design, the check that its sources
# are the ECO's, its early run on its own placement, and the start-edge
# sweep of the migration run with its self-test. The spare-cell base adds
# its lock and design and the check that its sources are the ECO's, and
# ECO 2 and ECO 3 their lock and design.
test:
	$(MAKE) --no-print-directory --keep-going --jobs=3 --output-sync=target kit-check function ci-flow equiv early \
	    eco1-bench grade-same-sources grade-design grade-early start-edge-sweep start-edge-selftest \
	    spare-same-sources spare-design eco2-design eco3-design

# ------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------
include model/murphi/model.mk

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# Every corner's timing model and every mode's SDC is written in a
# session of its own, because a model written with several corners
# loaded carries slow-corner figures into the fast one. The SDC sessions
# read the slow corner's SPEF.
VIEW_DIR     := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_FILES   := $(addprefix $(VIEW_DIR)/rhea_atu,.lef .v .gds $(VIEW_MODES:%=_%.sdc) \
                $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef))

views: $(VIEW_DIR)/views_check.txt

$(STAMP_DIR)/views: $(FLOW_DIR)/7_eco.odb flow/9_views.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(VIEW_DIR)/rhea_atu.lef $(VIEW_DIR)/rhea_atu.v &: $(STAMP_DIR)/views
	@mkdir -p $(VIEW_DIR)/logs
	VIEW_DIR=$(VIEW_DIR) $(LAYOUT) flow/9_views.tcl > $(VIEW_DIR)/logs/abstract.log 2>&1 \
	    || { tail -40 $(VIEW_DIR)/logs/abstract.log; exit 1; }

$(VIEW_DIR)/rhea_atu_%.lib $(VIEW_DIR)/rhea_atu_%.spef: $(STAMP_DIR)/views
	@mkdir -p $(VIEW_DIR)/logs
	VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* $(LAYOUT) flow/9_views.tcl > $(VIEW_DIR)/logs/$*.log 2>&1 \
	    || { tail -40 $(VIEW_DIR)/logs/$*.log; exit 1; }
	@tail -1 $(VIEW_DIR)/logs/$*.log

$(VIEW_DIR)/rhea_atu_%.sdc: $(STAMP_DIR)/views $(VIEW_DIR)/rhea_atu_SS.spef
	@mkdir -p $(VIEW_DIR)/logs
	VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$* $(LAYOUT) flow/9_views.tcl > $(VIEW_DIR)/logs/$*.log 2>&1 \
	    || { tail -40 $(VIEW_DIR)/logs/$*.log; exit 1; }

$(VIEW_DIR)/rhea_atu.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The kit derivation and its check go with the views, and the manifest
# names the database, commit and checksum of each view.
VIEW_KIT     := $(VIEW_DIR)/kit/derive_kit.tcl $(VIEW_DIR)/tests/kit/check_kit.tcl
VIEW_SOURCES := $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/final.def

$(VIEW_DIR)/kit/derive_kit.tcl: kit/derive_kit.tcl
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/tests/kit/check_kit.tcl: tests/kit/check_kit.tcl
	@mkdir -p $(@D)
	cp $< $@

$(STAMP_DIR)/views_manifest: $(VIEW_FILES) $(VIEW_KIT) $(VIEW_SOURCES) checks/views_manifest.py FORCE
	$(refresh_stamp)

$(VIEW_DIR)/MANIFEST.txt: $(STAMP_DIR)/views_manifest
	python3 checks/views_manifest.py $(VIEW_DIR) $(FLOW_DIR) $@

$(STAMP_DIR)/views_check: $(VIEW_FILES) $(VIEW_KIT) $(VIEW_DIR)/MANIFEST.txt checks/views_check.py \
                          checks/gds_layers.py $(SIGNOFF_FILES) FORCE
	$(refresh_stamp)

$(VIEW_DIR)/views_check.txt: $(STAMP_DIR)/views_check
	$(PYTHON_EXE) checks/views_check.py $(VIEW_DIR) $@ > $(VIEW_DIR)/logs/views_check.log 2>&1 \
	    || { cat $(VIEW_DIR)/logs/views_check.log; exit 1; }
	@cat $@

# ------------------------------------------------------------------
# Worst paths by class
# ------------------------------------------------------------------
# Setup is read at SS and hold at FF, each corner in a session of its
# own on the views' extraction of that corner.
path-classes: $(REPORT_DIR)/path_classes.txt

CLASS_CORNERS := SS FF

$(CLASS_CORNERS:%=$(STAMP_DIR)/path_classes_%): $(STAMP_DIR)/path_classes_%: $(FLOW_DIR)/7_eco.odb \
        $(VIEW_DIR)/rhea_atu_%.spef checks/path_classes.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(CLASS_CORNERS:%=$(REPORT_DIR)/path_classes_%.txt): $(REPORT_DIR)/path_classes_%.txt: $(STAMP_DIR)/path_classes_%
	$(call layout_step,checks/path_classes.tcl,path_classes_$*,CORNER=$* DB=$(FLOW_DIR)/7_eco.odb \
	    SPEF=$(VIEW_DIR)/rhea_atu_$*.spef REPORT=$(REPORT_DIR))
	@tail -1 $@

$(STAMP_DIR)/path_classes: $(CLASS_CORNERS:%=$(REPORT_DIR)/path_classes_%.txt) checks/path_classes_report.py FORCE
	$(refresh_stamp)

$(REPORT_DIR)/path_classes.txt: $(STAMP_DIR)/path_classes
	python3 checks/path_classes_report.py $(REPORT_DIR)/path_classes_SS.txt $(REPORT_DIR)/path_classes_FF.txt $@ \
	    > $(LOG_DIR)/path_classes.log || { cat $(LOG_DIR)/path_classes.log; exit 1; }
	@tail -1 $@

.PHONY: clean-views
clean: clean-views
clean-views:
	rm -rf $(VIEW_DIR)

# ------------------------------------------------------------------
# Scan shift and four-state reset simulation
# ------------------------------------------------------------------
# Both benches run on gate netlists from an X start. The kit's cell
# models are copied into each work folder and made untimed there by
# checks/gate_cells.py. A report reaches build/reports only on PASS;
# a failing one stays in its work folder under build/sim.
FINAL_NETLIST := $(FLOW_DIR)/final.v
SIM_DIR       := $(BUILD_DIR)/sim
CHECK_REPORTS := $(BUILD_DIR)/reports
SRAM_MODELS   := $(wildcard sram/*.sv)
CELL_MODELS   := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SIM_INPUTS     = checks/gate_cells.py checks/verilog_netlist.py tools/sim.mk $(CELL_MODELS) $(SRAM_MODELS)
SCAN_SEED     ?= 1

.PHONY: scan-shift scan-selftest reset-x reset-selftest

scan-shift: $(CHECK_REPORTS)/scan_shift.txt
scan-selftest: $(CHECK_REPORTS)/scan_selftest.txt
reset-x: $(CHECK_REPORTS)/reset_four_state.txt
reset-selftest: $(CHECK_REPORTS)/reset_selftest.txt

# $(call scan_shift,NETLIST,DIR[,CHAIN_DIR]) traces the chains of NETLIST
# into DIR and shifts through NETLIST with the chain table of CHAIN_DIR
# (DIR if not given). A failed trace is judged by the report.
define scan_shift
$(PYTHON_EXE) checks/gate_cells.py $(2)/cells $(1)
-$(PYTHON_EXE) checks/scan_chains.py trace $(1) $(2) > $(2)/trace.log
$(call netlist_sim,$(2)/scan_shift.log,scan_shift_tb,-f $(2)/cells/cells.f $(SRAM_MODELS) $(1) \
    +incdir+$(or $(3),$(2)) tests/scan/scan_shift_tb.sv +seed=$(SCAN_SEED))
endef

# $(call reset_run,NETLIST,DIR,NAME) writes DIR/NAME.log.
define reset_run
$(call netlist_sim,$(2)/$(3).log,reset_four_state_tb,-f $(2)/cells/cells.f $(SRAM_MODELS) $(1) \
    tests/reset/reset_four_state_tb.sv)
endef

# ---------------------------------------------------------------- scan shift
$(STAMP_DIR)/scan_shift: $(FINAL_NETLIST) checks/scan_chains.py tests/scan/scan_shift_tb.sv $(SIM_INPUTS) FORCE
	$(call refresh_stamp,$(SIM_VERSION) $(SCAN_SEED))

$(CHECK_REPORTS)/scan_shift.txt: $(STAMP_DIR)/scan_shift
	@rm -f $@
	rm -rf $(SIM_DIR)/scan && mkdir -p $(SIM_DIR)/scan
	$(call scan_shift,$(FINAL_NETLIST),$(SIM_DIR)/scan)
	$(PYTHON_EXE) checks/scan_chains.py report $(SIM_DIR)/scan $(SIM_DIR)/scan/scan_shift.log \
	    $(SIM_DIR)/scan/scan_shift.txt
	@mkdir -p $(@D) && cp $(SIM_DIR)/scan/scan_shift.txt $@

# Chain 7 is cut inside, and chains 3 and 12 exchange their tails at
# different depths. Both the trace and the shift run must fail, the
# run in exactly the chains touched.
$(STAMP_DIR)/scan_selftest: $(CHECK_REPORTS)/scan_shift.txt checks/netlist_mutant.py FORCE
	$(refresh_stamp)

$(CHECK_REPORTS)/scan_selftest.txt: $(STAMP_DIR)/scan_selftest
	@rm -f $@
	rm -rf $(SIM_DIR)/scan_cut $(SIM_DIR)/scan_swap
	$(PYTHON_EXE) checks/netlist_mutant.py scan-cut $(FINAL_NETLIST) $(SIM_DIR)/scan/chains.json 7:300 \
	    $(SIM_DIR)/scan_cut
	$(call scan_shift,$(SIM_DIR)/scan_cut/netlist.v,$(SIM_DIR)/scan_cut,$(SIM_DIR)/scan)
	$(PYTHON_EXE) checks/netlist_mutant.py scan-swap $(FINAL_NETLIST) $(SIM_DIR)/scan/chains.json 3:200 12:400 \
	    $(SIM_DIR)/scan_swap
	$(call scan_shift,$(SIM_DIR)/scan_swap/netlist.v,$(SIM_DIR)/scan_swap,$(SIM_DIR)/scan)
	$(PYTHON_EXE) checks/scan_chains.py selftest $(SIM_DIR)/scan_selftest.txt $(SIM_DIR)/scan_cut \
	    $(SIM_DIR)/scan_swap
	@cp $(SIM_DIR)/scan_selftest.txt $@

# ---------------------------------------------------------------- four-state reset
$(STAMP_DIR)/reset_x: $(NETLIST) $(FINAL_NETLIST) checks/reset_four_state.py tests/reset/reset_four_state_tb.sv \
                      $(SIM_INPUTS) FORCE
	$(call refresh_stamp,$(SIM_VERSION))

$(CHECK_REPORTS)/reset_four_state.txt: $(STAMP_DIR)/reset_x
	@rm -f $@
	rm -rf $(SIM_DIR)/reset && mkdir -p $(SIM_DIR)/reset
	$(PYTHON_EXE) checks/gate_cells.py $(SIM_DIR)/reset/cells $(NETLIST) $(FINAL_NETLIST)
	$(call reset_run,$(NETLIST),$(SIM_DIR)/reset,synthesized)
	$(call reset_run,$(FINAL_NETLIST),$(SIM_DIR)/reset,routed)
	$(PYTHON_EXE) checks/reset_four_state.py report $(SIM_DIR)/reset/reset_four_state.txt \
	    synthesized=$(NETLIST):$(SIM_DIR)/reset/synthesized.log routed=$(FINAL_NETLIST):$(SIM_DIR)/reset/routed.log
	@mkdir -p $(@D) && cp $(SIM_DIR)/reset/reset_four_state.txt $@

# The register behind rsp0_valid is cut off from its next state, which
# must show as X on rsp0_valid once reset is released.
$(STAMP_DIR)/reset_selftest: $(CHECK_REPORTS)/reset_four_state.txt checks/netlist_mutant.py FORCE
	$(refresh_stamp)

$(CHECK_REPORTS)/reset_selftest.txt: $(STAMP_DIR)/reset_selftest
	@rm -f $@
	rm -rf $(SIM_DIR)/reset_keep
	$(PYTHON_EXE) checks/netlist_mutant.py keep-start $(FINAL_NETLIST) rsp0_valid $(SIM_DIR)/reset_keep
	$(PYTHON_EXE) checks/gate_cells.py $(SIM_DIR)/reset_keep/cells $(SIM_DIR)/reset_keep/netlist.v
	$(call reset_run,$(SIM_DIR)/reset_keep/netlist.v,$(SIM_DIR)/reset_keep,reset_four_state)
	$(PYTHON_EXE) checks/reset_four_state.py selftest $(SIM_DIR)/reset_selftest.txt $(SIM_DIR)/reset_keep
	@cp $(SIM_DIR)/reset_selftest.txt $@

.PHONY: clean-sim
clean: clean-sim
clean-sim:
	rm -rf $(SIM_DIR) $(addprefix $(CHECK_REPORTS)/,scan_shift.txt scan_selftest.txt reset_four_state.txt \
	    reset_selftest.txt)

# ------------------------------------------------------------------
# Functional ECO 1
# ------------------------------------------------------------------
include eco/eco1.mk

# ------------------------------------------------------------------
# The 1.12 GHz grade
# ------------------------------------------------------------------
include grade/grade.mk

# ------------------------------------------------------------------
# The spare-cell base
# ------------------------------------------------------------------
include spare/spare.mk

# ------------------------------------------------------------------
# Metal-only ECO 2 on the spare-cell base
# ------------------------------------------------------------------
include eco/eco2.mk

# ------------------------------------------------------------------
# Functional ECO 3 on release 1.4
# ------------------------------------------------------------------
include eco/eco3.mk

# ------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------
clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(EQUIV_DIR).log $(EQUIV_DIR)_routed $(EQUIV_DIR)_routed.log $(SIGNOFF_DIR) $(STAMP_DIR)
