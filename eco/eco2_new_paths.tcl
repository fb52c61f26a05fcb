# ------------------------------------------------------------------
# eco2_new_paths.tcl  Slack of the paths that ECO 2 changed
# ------------------------------------------------------------------

source flow/settings.tcl
set corner [setting CORNER SS]
set db     [setting DB $flow_dir/7_eco.odb]
set spef   [setting SPEF build/eco2/views/rhea_atu_$corner.spef]
set table  [setting SPARES $report_dir/eco2_spares.csv]
set report [setting REPORT $report_dir/eco2_new_paths_$corner.txt]
load_stage $corner $db
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]
set check [expr {$corner eq "FF" ? "min" : "max"}]

# ------------------------------------------------------------------
# Changed registers and the spares in their cones
# ------------------------------------------------------------------
set ends {}
foreach inst [$block getInsts] {
    if {[regexp {^u_config\\?/location\\?\[\d+\\?\]} [$inst getName]]} {
        lappend ends [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == D"]
    }
}
if {[llength $ends] != 15} { error "[llength $ends] location registers found, expected 15" }

set spares {}
set handle [open $table]
gets $handle
while {[gets $handle line] >= 0} {
    lappend spares [lindex [split $line ,] 0]
}
close $handle
if {![llength $spares]} { error "$table lists no spare cell" }

proc worst {paths} {
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return $slack
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set out [open $report w]
puts $out [format "%-10s %s" corner $corner]
puts $out [format "%-10s %s" database $db]
puts $out [format "%-10s %s" spef $spef]
puts $out [format "%-10s %d location registers, %d spare cells" ends [llength $ends] [llength $spares]]
puts $out ""
puts $out [format "%-24s %12s" "spare output" "${check} slack"]
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare $name is not in $db" }
    set pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]
    set slack [worst [find_timing_paths -path_delay $check -through $pin -to $ends]]
    if {$slack eq ""} { error "no timed path through $name to the location registers" }
    puts $out [format "%-24s %10.1f ps" $name $slack]
}
set paths [find_timing_paths -path_delay $check -to $ends -group_path_count 100 -endpoint_path_count 1]
set rows {}
foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
set rows [lsort -real -index 0 $rows]
puts $out ""
puts $out [format "worst      %.1f ps %s over %d ends" [lindex $rows 0 0] [expr {$check eq "max" ? "setup" : "hold"}] \
    [llength $rows]]
foreach row [lrange $rows 0 14] {
    puts $out [format "%8.1f  %s -> %s" {*}$row]
}
puts $out ""
close $out
report_checks -path_delay $check -to $ends -format full_clock_expanded >> $report
puts "new paths $corner: [lindex $rows 0 0] ps [expr {$check eq "max" ? "setup" : "hold"}] over [llength $rows] ends"
