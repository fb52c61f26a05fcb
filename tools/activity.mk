# ------------------------------------------------------------------
# activity.mk  Simulator run that records the workload activity
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Workload on a netlist
# ------------------------------------------------------------------
# $(call record_activity,NETLIST,OUT_DIR) writes OUT_DIR/workload.saif,
# with OUT_DIR/workload.f and OUT_DIR/cells/ from flow/activity.tcl.
# The bench ends with $finish either way, so its verdict is read from
# the log. Specify blocks are off because the run is untimed.
ACTIVITY_SCOPE    := rhea_atu_tb.dut
ACTIVITY_PLUSARGS := +test=workload +period_ns=0.941
ACTIVITY_VERSION   = $(shell $(POPPY) --version)

define record_activity
@mkdir -p $(2)
tclsh flow/activity.tcl $(1) $(2)
cd $(2) && $(SIMULATE) -f workload.f --top rhea_atu_tb -nospecify --threads $(THREADS) \
    $(ACTIVITY_PLUSARGS) --activity workload.saif.part --activity-scope $(ACTIVITY_SCOPE) \
    > workload.log 2>&1 || { tail -20 workload.log; exit 1; }
@grep -q "^BENCH PASS" $(2)/workload.log || { tail -20 $(2)/workload.log; exit 1; }
mv $(2)/workload.saif.part $(2)/workload.saif
@grep -h "^FIGURE" $(2)/workload.log
endef
