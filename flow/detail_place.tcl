# ------------------------------------------------------------------
# detail_place.tcl  Repair, legal placement and placed timing
# ------------------------------------------------------------------

source flow/settings.tcl
load_stage SS $flow_dir/3_global_place.odb
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# Every data port gets a buffer of its own beside the pin, so that the
# neighbor sees one known load or driver. The clocks take their trees,
# and the test controls, which case analysis holds, get their buffers in
# the repair below.
buffer_ports -inputs -outputs

# ------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------
# scan_en is held by case analysis in the functional mode, so plain
# repair leaves its loads unbuffered; the router's hook covers it.
estimate_parasitics -placement
if {![stage_hook repair_design]} {
    repair_design
}

# A grade may keep each port buffer from later repairs, once it is
# sized, so that no repair folds it into the logic behind it.
if {$keep_port_buffers} {
    # The buffer is the one cell on the port's net, whoever placed it.
    set kept 0
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set cells [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
            [lindex $cells 0] setDoNotTouch 1
            incr kept
        } else {
            lappend bare [$bterm getName]
        }
    }
    puts "port buffers kept: $kept, ports without a buffer of their own: [llength $bare] ([lrange $bare 0 9])"
}

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------
detailed_placement
improve_placement

# ------------------------------------------------------------------
# Setup repair under ideal clocks
# ------------------------------------------------------------------
# Input ports whose one load is a buffer, with that buffer's master
proc buffered_inputs {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set cells [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
            dict set found [$bterm getName] [[[lindex $cells 0] getMaster] getName]
        }
    }
    return $found
}
set inputs_buffered [buffered_inputs]

estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# A level may give back the buffer of each input port that the setup
# repair folded into the logic behind it (restore_port_buffers), with
# the master it had, rather than hold every port buffer through the
# repair.
if {$restore_port_buffers} {
    set still [buffered_inputs]
    set restored {}
    dict for {port master} $inputs_buffered {
        if {[dict exists $still $port]} continue
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
        lappend restored $port
    }
    detailed_placement
    global_connect
    puts "port buffers restored: [llength $restored] ($restored)"
}

# Once the setup repair at placement is past, the kept port buffers are
# freed, so that the later repairs may size them.
if {$keep_port_buffers} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match macro_clock* $name] || [string match spare_* $name]} continue
        if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 0
        }
    }
}
check_placement -report_file_name $report_dir/detail_place_check.txt
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $report_dir/grid_$net_name.txt
}

# ------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------
estimate_parasitics -placement
set timing $report_dir/detail_place_timing.txt
report_worst_slack -max -digits 1                 > $timing
report_tns -digits 1                              >> $timing
report_checks -path_delay max -group_path_count 5 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_place_electrical.txt
report_design_area
puts [format "placed timing: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

write_db      $flow_dir/4_detail_place.odb
write_def     $flow_dir/4_detail_place.def
write_verilog $flow_dir/4_detail_place.v

# ------------------------------------------------------------------
# Congestion at placement
# ------------------------------------------------------------------
# A trial global route shows whether the channels still route beside
# the dense M5 straps; its routes are not saved.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/detail_place_congestion.rpt
