# ------------------------------------------------------------------
# spare.mk  The spare-cell base of the block (level rhea_atu_spare)
# ------------------------------------------------------------------
# The base is the block at 941 ps, built from the RTL of release 1.1
# (the 1.0 RTL with the ECO 1 patch, applied to a copy under the base's
# folder) with no RTL change, on the floorplan, grid and pin table of
# 1.1, and with the reserve of spare cells that flow/spares.tcl inserts
# between the scan swap and global placement. It is built by the
# block's rules, run again in a make of their own with the base's
# folder, sources, settings and sign-off configuration, as the grade is.

.PHONY: spare spare-src spare-same-sources spare-synth spare-place spare-route spare-final spare-checks spare-lef-same spare-views \
        spare-layout spare-design spare-early spare-signoff spare-release spare-drc-draws

SPARE_NAME      := rhea_atu_spare
SPARE_DIR       := $(BUILD_DIR)/spare
SPARE_SRC       := $(SPARE_DIR)/src
SPARE_JSON      := spare/rhea_atu_spare.json
SPARE_CONFIG    := signoff/rhea_atu_spare.toml
SPARE_SETTINGS  := spare/settings_spare.tcl
SPARE_PIN_TABLE := grade/rhea_atu_1120_pins.txt
SPARE_PATCHES   := eco/rhea_atu_eco1_rtl.patch eco/rhea_atu_eco1_tb.patch
SPARE_RTL_FILES := $(addprefix $(SPARE_SRC)/rtl/,$(notdir $(RTL_FILES)))
SPARE_TB_FILES  := $(addprefix $(SPARE_SRC)/tb/,$(notdir $(wildcard tb/*.sv)))

# The block's rules with the base's names: the block's constraints and
# clock, and the release bars (SIGNOFF PASS, nothing listed). Global
# placement starts from the reserve. The released 1.1 layout and LEF
# view, which the base keeps, are named for the checks inside.
SPARE_MAKE = $(MAKE) --no-print-directory -f Makefile GRADE=spare \
    BUILD_DIR=$(SPARE_DIR) \
    DESIGN_JSON=$(SPARE_JSON) \
    FUNC_SDC=constraints/rhea_atu_func.sdc \
    SHIFT_SDC=constraints/rhea_atu_shift.sdc \
    SDC_FILES="$(SDC_FILES)" \
    RTL_FILES="$(SPARE_RTL_FILES)" \
    BENCH_FILES="$(SPARE_TB_FILES) $(wildcard model/*.sv sram/*.sv tb/pending signoff/pending)" \
    SETTINGS="$(SETTINGS) $(SPARE_SETTINGS) $(SPARE_PIN_TABLE)" \
    GRADE_SETTINGS=$(SPARE_SETTINGS) \
    SIGNOFF_CONFIG=$(SPARE_CONFIG) \
    PLACE_FROM=$(SPARE_DIR)/flow/2_spares.odb \
    RELEASED_DEF=$(ECO_FLOW_DIR)/final.def \
    RELEASED_LEF=$(ECO_VIEW_DIR)/rhea_atu.lef \
    MODEL_BUILD=$(SPARE_DIR)/model \
    RELEASE_VERDICTS=PASS

ifeq ($(GRADE),spare)
# ------------------------------------------------------------------
# Inside the base's make
# ------------------------------------------------------------------
.PHONY: reserve base-reference spare-table lef-same fix-cost

# ---------------------------------------------------------------- reserve
# The clusters are inserted after the scan swap, placed and fixed.
$(STAMP_DIR)/spares: $(FLOW_DIR)/2_scan_swap.odb flow/spares.tcl $(LAYOUT_INPUTS) FORCE
	$(call refresh_stamp,$(LAYOUT_VERSION))

$(FLOW_DIR)/2_spares.odb $(REPORT_DIR)/spare_cells.txt &: $(STAMP_DIR)/spares
	$(call layout_step,flow/spares.tcl,2_spares)
	@tail -1 $(LOG_DIR)/2_spares.log

# The reserve check reads the final DEF, the record of the insertion and
# the chains that the scan shift run traced and shifted through. It must
# fail on a copy with one spare input taken off its tie net, and on one
# without cluster 27.
SPARE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
              asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
RESERVE_DIR := $(SIM_DIR)/reserve

reserve: $(CHECK_REPORTS)/reserve.txt $(CHECK_REPORTS)/reserve_selftest.txt

$(STAMP_DIR)/reserve: $(FLOW_DIR)/final.def $(REPORT_DIR)/spare_cells.txt $(CHECK_REPORTS)/scan_shift.txt \
                      checks/spare_reserve.py FORCE
	$(refresh_stamp)

$(CHECK_REPORTS)/reserve.txt: $(STAMP_DIR)/reserve
	@rm -f $@
	rm -rf $(RESERVE_DIR) && mkdir -p $(RESERVE_DIR)
	python3 checks/spare_reserve.py check $(FLOW_DIR)/final.def $(REPORT_DIR)/spare_cells.txt $(SIM_DIR)/scan/chains.json \
	    $(RESERVE_DIR)/reserve.txt $(SPARE_LEFS) > $(RESERVE_DIR)/reserve.log || { cat $(RESERVE_DIR)/reserve.log; exit 1; }
	@mkdir -p $(@D) && cp $(RESERVE_DIR)/reserve.txt $@
	@tail -1 $@

$(CHECK_REPORTS)/reserve_selftest.txt: $(CHECK_REPORTS)/reserve.txt
	@rm -f $@
	rm -rf $(RESERVE_DIR)/bad && mkdir -p $(RESERVE_DIR)/bad
	python3 checks/spare_reserve.py untie $(FLOW_DIR)/final.def $(RESERVE_DIR)/bad/untied.def
	python3 checks/spare_reserve.py drop $(FLOW_DIR)/final.def spare_c27 $(RESERVE_DIR)/bad/dropped.def
	for case in untied dropped; do \
	    python3 checks/spare_reserve.py check $(RESERVE_DIR)/bad/$$case.def $(REPORT_DIR)/spare_cells.txt \
	        $(SIM_DIR)/scan/chains.json $(RESERVE_DIR)/bad/$$case.txt $(SPARE_LEFS) > $(RESERVE_DIR)/bad/$$case.log; \
	    echo $$? > $(RESERVE_DIR)/bad/$$case.status; done
	@cd $(RESERVE_DIR)/bad && \
	if [ "$$(cat untied.status)" = 1 ] && grep -q '^FAIL  tied pins' untied.txt && \
	   [ "$$(cat dropped.status)" = 1 ] && grep -q '^FAIL  clusters' dropped.txt; then \
	    { echo "reserve self-test: PASS, the check failed on a spare input untied and on a cluster removed"; \
	      grep -H '^FAIL\|^reserve check' untied.txt dropped.txt; } > selftest.txt; \
	else echo "reserve self-test: FAIL, the check did not fail as required"; cat untied.txt dropped.txt; exit 1; fi
	@cp $(RESERVE_DIR)/bad/selftest.txt $@
	@cat $@

# ---------------------------------------------------------------- base masks
# The reference that a later metal-only fix is compared with: every
# component of the final DEF with its place, and a digest of each base
# layer of the final GDS. The comparison must pass on the base itself
# and fail on a DEF with one cell moved by a site and on a GDS with one
# cell moved by a site.
BASE_DIR := $(VIEW_DIR)/base

base-reference: $(BASE_DIR)/base_layers.txt $(CHECK_REPORTS)/base_selftest.txt

$(STAMP_DIR)/base_reference: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds checks/base_layers.py FORCE
	$(refresh_stamp)

$(BASE_DIR)/base_layers.txt $(BASE_DIR)/base_cells.txt &: $(STAMP_DIR)/base_reference
	$(PIN) $(PYTHON_EXE) checks/base_layers.py reference $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(BASE_DIR)

$(CHECK_REPORTS)/base_selftest.txt: $(BASE_DIR)/base_layers.txt
	@rm -f $@
	rm -rf $(SIM_DIR)/base && mkdir -p $(SIM_DIR)/base
	$(PYTHON_EXE) checks/base_layers.py move-def $(FLOW_DIR)/final.def $(SIM_DIR)/base/moved.def
	$(PIN) $(PYTHON_EXE) checks/base_layers.py move-gds $(FLOW_DIR)/final.gds $(SIM_DIR)/base/moved.gds
	$(PIN) $(PYTHON_EXE) checks/base_layers.py compare $(BASE_DIR) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds \
	    $(SIM_DIR)/base/same.txt > $(SIM_DIR)/base/same.log || { cat $(SIM_DIR)/base/same.log; exit 1; }
	$(PIN) $(PYTHON_EXE) checks/base_layers.py compare $(BASE_DIR) $(SIM_DIR)/base/moved.def $(FLOW_DIR)/final.gds \
	    $(SIM_DIR)/base/moved_def.txt > $(SIM_DIR)/base/moved_def.log; echo $$? > $(SIM_DIR)/base/moved_def.status
	$(PIN) $(PYTHON_EXE) checks/base_layers.py compare $(BASE_DIR) $(FLOW_DIR)/final.def $(SIM_DIR)/base/moved.gds \
	    $(SIM_DIR)/base/moved_gds.txt > $(SIM_DIR)/base/moved_gds.log; echo $$? > $(SIM_DIR)/base/moved_gds.status
	@cd $(SIM_DIR)/base && \
	if [ "$$(cat moved_def.status)" = 1 ] && grep -q '^FAIL  cells' moved_def.txt && \
	   [ "$$(cat moved_gds.status)" = 1 ] && grep -q '^FAIL  layer' moved_gds.txt; then \
	    { echo "base-layer self-test: PASS, the comparison passed on the base and failed on a cell moved in the DEF and in the GDS"; \
	      tail -1 same.txt; grep -H '^FAIL\|^base layers' moved_def.txt moved_gds.txt; } > selftest.txt; \
	else echo "base-layer self-test: FAIL, the comparison did not fail as required"; tail -5 moved_def.txt moved_gds.txt; exit 1; fi
	@cp $(SIM_DIR)/base/selftest.txt $@
	@cat $@

# ---------------------------------------------------------------- fix cost
# The setup cost of a one-gate fix, from the SS Liberty and the kit's M3
fix-cost: $(REPORT_DIR)/fix_cost.txt

$(REPORT_DIR)/fix_cost.txt: checks/fix_cost.py $(KIT_DIR)/setRC.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	python3 checks/fix_cost.py $(PLATFORM_DIR)/lib/NLDM $(KIT_DIR)/setRC.tcl $@ > $(LOG_DIR)/fix_cost.log \
	    || { cat $(LOG_DIR)/fix_cost.log; exit 1; }
	@tail -1 $@

# ---------------------------------------------------------------- hand-off
# The table of the spare cells for the chip's ECO flow, and a picture
# of the reserve on the die
spare-table: $(VIEW_DIR)/rhea_atu_spares.csv $(FLOW_DIR)/spare_cells.png

# The floorplan stage writes the macro places that the picture reads.
$(FLOW_DIR)/spare_cells.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/1_floorplan.odb spare/spare_picture.py
	python3 spare/spare_picture.py $(REPORT_DIR)/floorplan.txt $(FLOW_DIR)/final.def $@

$(VIEW_DIR)/rhea_atu_spares.csv: $(FLOW_DIR)/final.def $(REPORT_DIR)/spare_cells.txt checks/spare_reserve.py
	@mkdir -p $(@D)
	python3 checks/spare_reserve.py table $(FLOW_DIR)/final.def $(REPORT_DIR)/spare_cells.txt $@ $(SPARE_LEFS)

# The base's LEF view must equal that of release 1.1 byte for byte; the
# comparison must fail on a copy with one pin moved.
lef-same: $(CHECK_REPORTS)/lef_same.txt

$(CHECK_REPORTS)/lef_same.txt: $(VIEW_DIR)/rhea_atu.lef $(RELEASED_LEF)
	@rm -f $@ && mkdir -p $(SIM_DIR)/lef $(@D)
	sed '0,/RECT /s/RECT \([0-9.]*\)/RECT 1\1/' $(RELEASED_LEF) > $(SIM_DIR)/lef/moved.lef
	@if cmp -s $(SIM_DIR)/lef/moved.lef $(RELEASED_LEF); then echo "LEF self-test: FAIL, the moved copy compares equal"; exit 1; fi
	@if cmp $(VIEW_DIR)/rhea_atu.lef $(RELEASED_LEF); then \
	    echo "LEF view: PASS, $(VIEW_DIR)/rhea_atu.lef equals $(RELEASED_LEF) (sha256 $$(sha256sum < $< | cut -c1-16)); a copy with one pin moved differs" > $@; \
	else echo "LEF view: FAIL, $(VIEW_DIR)/rhea_atu.lef differs from $(RELEASED_LEF)"; exit 1; fi
	@cat $@

endif

ifeq ($(GRADE),)
# ------------------------------------------------------------------
# In the block's make
# ------------------------------------------------------------------
spare: spare-final spare-checks spare-views

# ---------------------------------------------------------------- sources
# The 1.0 RTL and testbench are copied and patched with the ECO 1
# patches, which gives release 1.1 and its locked testbench.
spare-src: $(SPARE_SRC)/applied.txt

$(STAMP_DIR)/spare_src: $(RTL_FILES) $(wildcard tb/*.sv) $(SPARE_PATCHES) FORCE
	$(refresh_stamp)

$(SPARE_SRC)/applied.txt: $(STAMP_DIR)/spare_src
	rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	cp -r rtl tb $(SPARE_SRC)/
	for patch in $(SPARE_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(SPARE_SRC) < $$patch || exit 1; done
	cd $(SPARE_SRC) && sha256sum rtl/*.sv tb/*.sv > applied.txt

# The base's RTL and testbench copies must equal the ECO's file by file:
# the base has no RTL change.
spare-same-sources: $(SPARE_DIR)/reports/same_sources.txt

$(SPARE_DIR)/reports/same_sources.txt: $(SPARE_SRC)/applied.txt $(ECO_SRC)/applied.txt checks/same_sources.py
	@mkdir -p $(@D)
	python3 checks/same_sources.py $(ECO_SRC)/applied.txt $(SPARE_SRC)/applied.txt $@.new && mv $@.new $@

# ---------------------------------------------------------------- flow
spare-synth: spare-src
	+$(SPARE_MAKE) synth

spare-place: spare-src
	+$(SPARE_MAKE) place

spare-route: spare-src
	+$(SPARE_MAKE) route congestion

spare-final: spare-src
	+$(SPARE_MAKE) final

# The project's own checks on the base's layout; the LEF comparison
# reads the view of release 1.1.
spare-checks: spare-src spare-lef-same
	+$(SPARE_MAKE) floorplan-selftest path-classes scan-shift scan-selftest reset-x reset-selftest equiv-routed \
	    reserve base-reference spare-table fix-cost

spare-lef-same: spare-src eco1-views
	+$(SPARE_MAKE) lef-same

spare-views: spare-src
	+$(SPARE_MAKE) views

# ---------------------------------------------------------------- sign-off
# The frozen table of the base starts from the 1.1 layout, and the LEF
# comparison reads 1.1's view, so the sign-off runs wait for both.
SPARE_LAYOUT_TARGETS := place floorplan-selftest final route congestion views path-classes scan-shift scan-selftest \
                        reset-x reset-selftest equiv-routed model reserve base-reference spare-table lef-same fix-cost

spare-layout: spare-src eco1-final eco1-views
	+$(SPARE_MAKE) $(SPARE_LAYOUT_TARGETS)

spare-design: spare-src
	+$(SPARE_MAKE) design-check

spare-early: spare-src
	+$(SPARE_MAKE) early

spare-signoff: spare-layout
	+$(SPARE_MAKE) $(SPARE_DIR)/signoff/whole.verdict

spare-release: spare-layout
	+$(SPARE_MAKE) $(SPARE_DIR)/signoff/release.verdict

spare-drc-draws: spare-src
	+$(SPARE_MAKE) drc-draws
endif
