# ------------------------------------------------------------------
# vt_share.tcl  SLVT share of the cells in a netlist
# ------------------------------------------------------------------
# tclsh checks/vt_share.tcl NETLIST REPORT

lassign $argv netlist report
set target 25.0
set limit  28.0

if {![file exists $netlist]} {
    puts "vt share: FAIL, no netlist $netlist"
    exit 1
}
set handle [open $netlist]
set counts {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R))\s} $line -> cell flavor]} {
        dict incr counts $flavor
    }
}
close $handle

set total 0
foreach flavor [dict keys $counts] { incr total [dict get $counts $flavor] }
if {$total == 0} {
    puts "vt share: FAIL, no kit cells in $netlist"
    exit 1
}
set slvt  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share < $target ? "PASS" : "FAIL"}]

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [format "cells      %6d" $total]
foreach flavor {L SL R} {
    set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    puts $handle [format "%-10s %6d  %5.1f%%" [dict get {L lvt SL slvt R rvt} $flavor] $count [expr {100.0 * $count / $total}]]
}
puts $handle [format "slvt share %.1f%% (target under %.0f%%, limit %.0f%%)  %s" $share $target $limit $verdict]
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
exit [expr {$verdict ne "PASS"}]
