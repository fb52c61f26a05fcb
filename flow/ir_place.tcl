# ------------------------------------------------------------------
# ir_place.tcl  Static IR drop of the placed design
# ------------------------------------------------------------------

source flow/settings.tcl
load_stage TT $flow_dir/4_detail_place.odb
estimate_parasitics -placement

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set supply  0.70
set limit   2.5
set ir_dir  $flow_dir/ir
file mkdir $ir_dir

# ------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------
# The specification adds its own estimate to each macro on top of the
# Liberty power, which the typical-only view gives at its clock pin.
set added_mw {fakeram_256x64 2.5 fakeram_256x128 4.0}
set handle [open $report_dir/ir_place_macros.txt w]
puts $handle [format "%-24s %-16s %10s %10s %10s" instance master liberty_mw added_mw total_mw]
set macro_mw 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $added_mw $master]} continue
    set name    [string map {\\ {}} [$inst getName]]
    set liberty [expr {1e3 * [lindex [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_scene]] 3]}]
    set total   [expr {$liberty + [dict get $added_mw $master]}]
    set_pdnsim_inst_power -inst $name -power [expr {$total * 1e-3}]
    set macro_mw [expr {$macro_mw + $total}]
    puts $handle [format "%-24s %-16s %10.3f %10.3f %10.3f" $name $master $liberty [dict get $added_mw $master] $total]
}
close $handle

report_power > $report_dir/ir_place_power.txt

# ------------------------------------------------------------------
# Drop per rail, fed at the M7 edge pins only
# ------------------------------------------------------------------
proc write_sources {net_name volts file} {
    set handle [open $file w]
    set count 0
    foreach bterm [[$::block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} continue
                set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
                set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
                set size [expr {double([$box getDX]) / $::dbu}]
                puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
                incr count
            }
        }
    }
    close $handle
    if {$count == 0} { error "$net_name has no M7 pins to feed it" }
    return $count
}

proc worst_drop {volts file} {
    set handle [open $file]
    set worst 0.0
    gets $handle
    while {[gets $handle line] >= 0} {
        set drop [expr {abs($volts - [lindex [split $line ,] end])}]
        if {$drop > $worst} { set worst $drop }
    }
    close $handle
    return $worst
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set failed 0
set handle [open $report_dir/ir_place.txt w]
puts $handle [format "%-5s %8s %10s %10s %10s  %s" rail sources drop_mv drop_pct limit_pct result]
foreach net_name {VDD VSS} volts [list $supply 0.0] {
    set sources [write_sources $net_name $volts $ir_dir/$net_name.vsrc]
    analyze_power_grid -net $net_name -vsrc $ir_dir/$net_name.vsrc \
        -voltage_file $ir_dir/$net_name.voltage.csv -error_file $ir_dir/$net_name.errors.txt
    set drop [worst_drop $volts $ir_dir/$net_name.voltage.csv]
    set pct  [expr {100.0 * $drop / $supply}]
    set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts $handle [format "%-5s %8d %10.2f %10.2f %10.1f  %s" $net_name $sources [expr {1e3 * $drop}] $pct $limit $verdict]
}
puts $handle [format "macro power %.1f mW" $macro_mw]
close $handle

set handle [open $report_dir/ir_place.txt]
puts -nonewline [read $handle]
close $handle
exit $failed
