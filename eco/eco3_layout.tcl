# ------------------------------------------------------------------
# eco3_layout.tcl  Functional ECO 3 on the routed release 1.4 database
# ------------------------------------------------------------------

source flow/settings.tcl
set start    [clock seconds]
set start_db [setting START_DB build/eco2/flow/7_eco.odb]
file mkdir $report_dir

# ------------------------------------------------------------------
# Start database in both modes at SS and FF
# ------------------------------------------------------------------
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $start_db
set ::clock_tree_built 1
set shift_sdc [setting SHIFT_SDC constraints/rhea_atu_eco3_shift.sdc]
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

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $kit_dir/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
write_spef $flow_dir/base.spef
read_spef $flow_dir/base.spef

proc um {value} { expr {double($value) / $::dbu} }

proc instance {name} {
    set inst [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "no instance $name in the start database" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    error "net [$net getName] has no driver"
}

proc pin_slacks {pins} {
    set line {}
    foreach pin $pins {
        set sta_pin [get_pins [string map {$ \\$} $pin]]
        if {[llength $sta_pin] != 1} { error "pin $pin not found in the timer" }
        set setup [get_property $sta_pin slack_max]
        set hold  [get_property $sta_pin slack_min]
        lappend line [format "%-48s setup %8.1f  hold %8.1f" $pin $setup $hold]
    }
    return [join $line "\n"]
}

# ------------------------------------------------------------------
# Registers of the patch
# ------------------------------------------------------------------
# forced_hold takes the force of the next cycle. The D pin of the stage 4
# scrub flag carries the scrub grant of the cycle, gated by the reset
# that forced_hold's own D logic already holds, so ANDing forced_hold's
# D with its inverse clears the force after every grant.
set force_flops {}
set grant_flops {}
foreach bank {0 1} {
    lappend force_flops "u_bank$bank/u_scrubber/forced_hold\$_SDFF_PP0_"
    lappend grant_flops "u_bank$bank/u_read/stage4_scrub\$_SDFF_PP0_"
}
set watched {}
foreach flop [concat $force_flops $grant_flops] { lappend watched $flop/D }
set handle [open $report_dir/eco3_base_slack.txt w]
puts $handle [pin_slacks $watched]
close $handle

# ------------------------------------------------------------------
# Fillers out, release 1.4 cells locked
# ------------------------------------------------------------------
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] { lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins]

global_route -start_incremental

# ------------------------------------------------------------------
# Force gate of each bank
# ------------------------------------------------------------------
set invert_master [$db findMaster INVx1_ASAP7_75t_L]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_L]
if {$invert_master eq "NULL" || $gate_master eq "NULL"} { error "gate masters not found" }
set new_cells {}
foreach bank {0 1} force_name $force_flops grant_name $grant_flops {
    set force_flop [instance $force_name]
    set grant_flop [instance $grant_name]
    set force_d    [$force_flop findITerm D]
    set force_net  [$force_d getNet]
    set grant_net  [[$grant_flop findITerm D] getNet]
    if {$force_net eq "NULL" || $grant_net eq "NULL"} { error "bank $bank: a D pin of the patch has no net" }

    set invert [odb::dbInst_create $block $invert_master eco3_grant_invert_$bank]
    set gate   [odb::dbInst_create $block $gate_master eco3_force_gate_$bank]
    set grant_n [odb::dbNet_create $block eco3_grant_n_$bank]
    set force   [odb::dbNet_create $block eco3_force_$bank]
    [$invert findITerm A] connect $grant_net
    [$invert findITerm Y] connect $grant_n
    [$gate findITerm A] connect $force_net
    [$gate findITerm B] connect $grant_n
    [$gate findITerm Y] connect $force
    $force_d disconnect
    $force_d connect $force

    # The gate sits at the flop it drives, and the inverter halfway to
    # the grant's driver, so that neither new wire runs long.
    set flop_point  [centre $force_flop]
    set grant_point [driver_point $grant_net]
    $gate setLocation {*}$flop_point
    $invert setLocation [expr {([lindex $flop_point 0] + [lindex $grant_point 0]) / 2}] \
        [expr {([lindex $flop_point 1] + [lindex $grant_point 1]) / 2}]
    foreach inst [list $gate $invert] {
        $inst setPlacementStatus PLACED
        lappend new_cells [$inst getName]
    }
}
global_connect
detailed_placement
check_placement -report_file_name $report_dir/eco3_placement_check.txt

# ------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------
set pins_after [net_pins]
set rerouted {}
dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted $name
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco3_congestion.rpt
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

set new_ends {}
foreach flop $force_flops { lappend new_ends $flop/D }
foreach cell $new_cells { lappend new_ends $cell/A }
estimate_parasitics -global_routing
set handle [open $report_dir/eco3_global_route_slack.txt w]
puts $handle [pin_slacks $new_ends]
close $handle
write_db $flow_dir/eco3_global_route.odb

# ------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------
set route_start [clock seconds]
detailed_route -output_drc $report_dir/eco3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
set drc_count [detailed_route_num_drvs]
puts [format "eco3 detailed route: %d s, %d DRC markers" [expr {[clock seconds] - $route_start}] $drc_count]

set filler_cells {}
foreach vt {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -report_file_name $report_dir/eco3_fill_check.txt

# ------------------------------------------------------------------
# Extracted timing of the patched layout
# ------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/7_eco.spef
read_spef $flow_dir/7_eco.spef

set handle [open $report_dir/eco3_timing.txt w]
foreach scene {SS FF SS_shift FF_shift} {
    puts $handle [format "%-8s setup WNS %7.1f ps  hold WNS %7.1f ps  (whole design)" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $handle ""
puts $handle "Ends of the patch, SS setup and FF hold, routed"
puts $handle [pin_slacks [concat $new_ends [lrange $watched 2 end]]]
close $handle
set scan_enable [get_ports scan_en]
report_checks -from $scan_enable -path_delay max -scenes SS_shift -format end -group_path_count 3 >> $report_dir/eco3_timing.txt
report_checks -from $scan_enable -path_delay min -scenes FF_shift -format end -group_path_count 3 >> $report_dir/eco3_timing.txt
report_checks -path_delay max -scenes SS -through [get_pins eco3_force_gate_*/Y] >> $report_dir/eco3_timing.txt
report_checks -path_delay min -scenes FF -through [get_pins eco3_force_gate_*/Y] >> $report_dir/eco3_timing.txt

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]] || ![dict exists $standing $name]} continue
    if {[dict get $standing $name] ne [concat [$inst getLocation] [[$inst getMaster] getName]]} { incr moved }
}
set handle [open $report_dir/eco3_patch.txt w]
puts $handle [format "cells_added          %d" [llength $new_cells]]
puts $handle [format "cells_moved_1_4      %d" $moved]
puts $handle [format "nets_routed          %d" [llength $rerouted]]
puts $handle [format "drc_markers          %d" $drc_count]
foreach cell $new_cells {
    set inst [instance $cell]
    lassign [$inst getLocation] x y
    puts $handle [format "cell %-22s %-20s at %8.3f %8.3f" $cell [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $handle "rerouted: [lsort $rerouted]"
close $handle
puts [exec cat $report_dir/eco3_patch.txt]
puts [exec head -4 $report_dir/eco3_timing.txt]
if {$drc_count} { error "$drc_count DRC markers after the ECO's route" }
if {$moved} { error "$moved cells of release 1.4 moved" }

write_db $flow_dir/7_eco.odb
puts [format "eco3: %d instances, %d s" [llength [$block getInsts]] [expr {[clock seconds] - $start}]]
