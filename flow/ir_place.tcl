# ------------------------------------------------------------------
# ir_place.tcl  Workload power and static IR drop at placement
# ------------------------------------------------------------------

source flow/settings.tcl

set placed   $flow_dir/4_detail_place.odb
set activity [setting ACTIVITY $flow_dir/activity/workload.saif]
foreach input [list $placed $activity] {
    if {![file exists $input]} {
        puts "ir at placement: FAIL, missing $input"
        exit 1
    }
}

load_stage TT $placed
estimate_parasitics -placement

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set scene  [sta::cmd_scene]
set supply 0.70
set limit  2.5
set ir_dir $flow_dir/ir
file mkdir $ir_dir

# ------------------------------------------------------------------
# Grid resistances against the kit
# ------------------------------------------------------------------
# The drop is computed with the database's layer resistances, which
# set_layer_rc writes from the kit's per-micron values. Each must equal
# the kit's value at the layer's minimum width (ohm/sq) or per cut, or
# the figure below means nothing. A slip of units shows here as a
# factor of 1e9.
set handle [open $platform_dir/setRC.tcl]
set kit_rc [read $handle]
close $handle
set rc_table [open $report_dir/ir_place_resistance.txt w]
puts $rc_table [format "%-6s %12s %12s  %s" layer kit_ohm database_ohm result]
set checked {}
foreach {line kind name value} [regexp -all -inline -line {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $kit_rc] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} continue
    set kit_ohm [expr {1e3 * $value}]
    if {$kind eq "layer"} {
        set kit_ohm [expr {$kit_ohm * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
    set ohm    [$layer getResistance]
    set agrees [expr {abs($ohm - $kit_ohm) <= 0.005 * $kit_ohm}]
    puts $rc_table [format "%-6s %12.4f %12.4g  %s" $name $kit_ohm $ohm [expr {$agrees ? "PASS" : "FAIL"}]]
    if {$agrees} { lappend checked $name }
}
close $rc_table
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    if {$name ni $checked} {
        puts "ir at placement: FAIL, the resistance of $name differs from the kit or is not in it"
        exit 1
    }
}

# ------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------
# The reader unescapes an instance name once and then looks it up as
# the database spells it, with a backslash before '[', ']' and '/'.
# Those escapes are doubled in a copy of the file for that reason.
set original [open $activity]
set copy     [open $ir_dir/activity.saif w]
while {[gets $original line] >= 0} {
    if {[string match "(INSTANCE *" $line]} {
        set line [regsub -all {\\([][/])} $line {\\\\\\\1}]
    }
    puts $copy $line
}
close $original
close $copy
read_saif -scope rhea_atu_tb/dut $ir_dir/activity.saif

utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} { set annotated 0 }
set unannotated 0
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$coverage < 95.0} {
    puts [format "ir at placement: FAIL, the activity covers %.1f%% of the pins" $coverage]
    exit 1
}

# ------------------------------------------------------------------
# Power of the macros and the clock tree to come
# ------------------------------------------------------------------
# The specification adds its own estimate to each macro on top of the
# Liberty power, which the typical-only view gives at its clock pin.
set added_mw {fakeram_256x64 2.5 fakeram_256x128 4.0}
# A grade of the block gives its own estimates (flow/settings.tcl, Grade).
if {[info exists ::grade_macro_added_mw]} { set added_mw $::grade_macro_added_mw }

# The tree is not built yet. A trial tree on this placement, with the
# clock stage's buffers, drew 3.55 mW more at the workload's activity
# over 10,230 sinks (0.35 uW a sink). Each flop and macro is charged
# 0.40 uW on top of its own power, which leaves room for the macro
# clock buffers and the repair that follows the tree. The buffers sit
# among the sinks they drive, so the charge lands where they will be.
set tree_uw_per_sink 0.40
if {[info exists ::grade_tree_uw_per_sink]} { set tree_uw_per_sink $::grade_tree_uw_per_sink }

# Before the tree each clock gate drives all of its flops, so the power
# of its whole gated net sits in one cell. Two such gates side by side
# in bank 1's channel (95 uW each) made a 6 mV spot. In the trial tree
# the same gate drove four buffers and drew 17 uW, so the switching
# power of a gate's output is moved onto its flops.
array set moved {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    foreach load $loads {
        set key [$load getName]
        if {![info exists moved($key)]} { set moved($key) 0.0 }
        set moved($key) [expr {$moved($key) + $switching / [llength $loads]}]
    }
    set_pdnsim_inst_power -inst [string map {\\ {}} [$inst getName]] -power [expr {$internal + $leakage}]
}

set handle [open $report_dir/ir_place_macros.txt w]
puts $handle [format "%-24s %-16s %10s %10s %10s" instance master liberty_mw added_mw total_mw]
set macro_added_mw 0.0
set sinks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    if {!([$master isSequential] || [$master isBlock]) || [string match ICG* $cell]} continue
    set name [string map {\\ {}} [$inst getName]]
    set own  [expr {1e3 * [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 3]}]
    if {[dict exists $added_mw $cell]} {
        set added [dict get $added_mw $cell]
        puts $handle [format "%-24s %-16s %10.3f %10.3f %10.3f" $name $cell $own $added [expr {$own + $added}]]
        set macro_added_mw [expr {$macro_added_mw + $added}]
        set own [expr {$own + $added}]
    }
    if {[info exists moved([$inst getName])]} {
        set own [expr {$own + 1e3 * $moved([$inst getName])}]
        unset moved([$inst getName])
    }
    set_pdnsim_inst_power -inst $name -power [expr {1e-3 * $own + 1e-6 * $tree_uw_per_sink}]
    incr sinks
}
close $handle
if {[array size moved]} { error "clock gates drive cells that are no clock sinks: [array names moved]" }
set tree_mw [expr {1e-3 * $tree_uw_per_sink * $sinks}]

# ------------------------------------------------------------------
# Power split
# ------------------------------------------------------------------
report_power > $report_dir/ir_place_power.txt
set split {}
foreach group {total sequential combinational clock macro} index {3 7 11 15 19} {
    dict set split $group [expr {1e3 * [lindex [sta::design_power $scene] $index]}]
}
set total_mw [expr {[dict get $split total] + $macro_added_mw + $tree_mw}]

# ------------------------------------------------------------------
# Drop per rail, fed at the M7 edge pins only
# ------------------------------------------------------------------
proc write_sources {net_name volts file} {
    set dbu    [$::block getDbUnitsPerMicron]
    set handle [open $file w]
    set count  0
    foreach bterm [[$::block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} continue
                set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set size [expr {double([$box getDX]) / $dbu}]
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
puts $handle [format "%-24s %10s" group power_tt_mw]
foreach {label value} [list \
        sequential            [dict get $split sequential] \
        combinational         [dict get $split combinational] \
        clock_placed          [dict get $split clock] \
        clock_tree_allowance  $tree_mw \
        macro_liberty         [dict get $split macro] \
        macro_specification   $macro_added_mw \
        total                 $total_mw] {
    puts $handle [format "%-24s %10.2f" $label $value]
}
puts $handle [format "%-24s %10.1f" activity_pins_pct $coverage]
puts $handle [format "%-24s %10d\n" clock_sinks $sinks]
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
# A grade may list a missed gate as open, with its reason, so that the
# flow goes on to routing. The rows above still read FAIL.
if {$failed && [info exists ::grade_ir_place_open]} {
    puts $handle "\nopen: the gate is missed and listed: $::grade_ir_place_open"
    set failed 0
}
close $handle

set handle [open $report_dir/ir_place.txt]
puts -nonewline [read $handle]
close $handle
exit $failed
