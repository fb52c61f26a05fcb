# ------------------------------------------------------------------
# 6_route.tcl  Global and detailed routing, fill and route checks
# ------------------------------------------------------------------

source flow/settings.tcl
set start [clock seconds]

# ------------------------------------------------------------------
# Design in both modes at SS and FF
# ------------------------------------------------------------------
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $flow_dir/5_cts.odb

set ::clock_tree_built 1
set shift_sdc [setting SHIFT_SDC constraints/rhea_atu_shift.sdc]
set_mode func
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_mode shift
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    define_scene ${corner}_shift -mode shift -liberty [corner_libs $corner]
}
set_mode func

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block  [ord::get_db_block]
set scenes {SS FF SS_shift FF_shift}

proc report_scenes {label file} {
    set handle [open $file w]
    foreach scene $::scenes {
        set line [format "%-8s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        puts $handle $line
        puts "$label $line"
    }
    close $handle
    report_checks -path_delay max -scenes {SS SS_shift} -group_path_count 5 >> $file
    report_checks -path_delay min -scenes {FF SS FF_shift SS_shift} -group_path_count 5 >> $file
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
global_route -congestion_report_file $report_dir/route_congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_scenes "global route, first" $report_dir/global_route_first_timing.txt

# Timing repair on the global routes, in an incremental session so that
# only the nets of changed cells are routed again.
global_route -start_incremental
stage_hook repair_effort
repair_design
repair_timing -setup -setup_margin $setup_margin_route
repair_timing -hold -hold_margin $hold_margin_route
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
# The incremental session leaves the overflow of the nets it rerouted,
# so a grade may route every net again before detailed routing.
if {$route_full_reroute} {
    global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
}
check_placement -report_file_name $report_dir/route_placement_check.txt

estimate_parasitics -global_routing
report_scenes "global route" $report_dir/global_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt
puts [format "global route: %d instances, %d s" [llength [$block getInsts]] [expr {[clock seconds] - $start}]]
write_db $flow_dir/6_1_global_route.odb

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so the check finds
# nothing here. A violation would stop the stage, because the cell
# libraries have no diode to repair it with.
set antenna_global [check_antennas -report_file $report_dir/antenna_global_route.txt]
if {$antenna_global > 0} {
    set diodes [get_lib_cells -quiet *DIODE*]
    if {![llength $diodes]} { error "$antenna_global antenna violations and no diode cell to repair them" }
    repair_antennas [get_name [lindex $diodes 0]] -ratio_margin 30
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
set route_start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts [format "detailed route: %d s" [expr {[clock seconds] - $route_start}]]
write_db $flow_dir/6_2_detail_route.odb

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
# Each threshold flavor has its own implant, so every gap takes a filler
# of the flavor that the placer finds beside it.
set filler_cells {}
foreach vt {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -report_file_name $report_dir/route_fill_check.txt

# ------------------------------------------------------------------
# Route checks
# ------------------------------------------------------------------
set antenna_count [check_antennas -report_file $report_dir/antenna_route.txt]
drt::check_drc -output_file $report_dir/route_drc_final.rpt
set handle [open $report_dir/route_drc_final.rpt]
set drc_text [read $handle]
close $handle
set drc_count [regexp -all -line {^\s*violation type:} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} { error "route_drc_final.rpt holds lines that are no violations" }

set handle [open $report_dir/route_checks.txt w]
puts $handle [format "antenna_violations  %d" $antenna_count]
puts $handle [format "drc_markers         %d" $drc_count]
puts $handle [format "instances           %d" [llength [$block getInsts]]]
puts $handle [format "runtime_s           %d" [expr {[clock seconds] - $start}]]
close $handle
puts [format "route checks: %d antenna violations, %d DRC markers" $antenna_count $drc_count]
write_db $flow_dir/6_route.odb

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------
# Extraction drops the router's patches, so it runs only after the
# database is written.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_dir/6_route.spef
read_spef $flow_dir/6_route.spef
report_scenes "detailed route" $report_dir/route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
puts [format "route: %d instances, %d s" [llength [$block getInsts]] [expr {[clock seconds] - $start}]]
