# ------------------------------------------------------------------
# route_congestion.tcl  Global-route overflow by layer and worst area
# ------------------------------------------------------------------
# Run in the router's shell with the globally routed database in DB,
# the report in REPORT and the router's gcell report in GCELLS.

source flow/settings.tcl

foreach name {DB REPORT GCELLS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file exists $::env(DB)]} { error "no database $::env(DB)" }
load_stage SS $::env(DB)
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set congestion_report $::env(GCELLS)
file mkdir [file dirname $congestion_report] [file dirname $::env(REPORT)]
if {![stage_hook route_congestion]} { error "no congestion hook for the router in use" }

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set tech [ord::get_db_tech]
set handle [open $::env(REPORT) w]
puts $handle [format "overflow     %d tracks over the derated capacity on %d gcell edges" \
    [dict get $congestion tracks] [dict get $congestion edges]]
puts $handle [format "short        %d gcell edges short of real tracks" [dict get $congestion short]]
puts $handle [format "worst_area   %.1f %.1f %.1f %.1f um, %d%% of what detailed routing can fill" \
    {*}[dict get $congestion area] [dict get $congestion area_fill]]
puts $handle [format "above_full   %.1f%% of the die" [dict get $congestion above_full]]
puts $handle ""
puts $handle [format "%-6s %-10s %10s %10s %8s %9s %5s" layer direction resource demand usage overflow worst]
dict for {name figures} [dict get $congestion layers] {
    set layer [$tech findLayer $name]
    set direction [expr {$layer eq "NULL" ? "-" : [string tolower [$layer getDirection]]}]
    puts $handle [format "%-6s %-10s %10d %10d %7.2f%% %9d %5d" $name $direction \
        [dict get $figures resource] [dict get $figures demand] [dict get $figures usage] \
        [dict get $figures overflow] [expr {max([dict get $figures max_h], [dict get $figures max_v])}]]
}
close $handle

set handle [open $::env(REPORT)]
puts -nonewline [read $handle]
close $handle
