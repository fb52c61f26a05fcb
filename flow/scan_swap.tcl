# ------------------------------------------------------------------
# scan_swap.tcl  Flops replaced by scan flops
# ------------------------------------------------------------------

source flow/settings.tcl
load_stage SS $flow_dir/1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------
# DFFHQNx1..x3 and SDFHx1..x3 both store the complement and drive QN
# with the captured D, so the swap keeps polarity. With SE high, QN
# follows SI.
set twins {}
foreach drive {1 2 3} {
    dict set twins DFFHQNx${drive}_ASAP7_75t_L [$db findMaster SDFHx${drive}_ASAP7_75t_L]
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------
# The reset synchronizers keep their asynchronous flops, for which the
# kit has no scan twin. Any other flop without a twin stops the stage.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {![dict exists $twins [$master getName]]} {
        if {[regexp {^u_rst_(clk|pclk)/} $plain]} {
            lappend kept $plain
            continue
        }
        error "flop $plain ([$master getName]) has no scan twin"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [dict get $twins [$master getName]] $name]
    dict for {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
if {[llength $kept] != 4} { error "expected four synchronizer flops without scan, found [llength $kept]: $kept" }
global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"
set handle [open $report_dir/scan_swap.txt w]
puts $handle "swapped  $swapped"
foreach name $kept { puts $handle "kept     $name" }
close $handle

write_db $flow_dir/2_scan_swap.odb
