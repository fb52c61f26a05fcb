# ------------------------------------------------------------------
# eco1_new_paths.tcl  Worst setup and hold of the ECO's new paths
# ------------------------------------------------------------------

source flow/settings.tcl
set corner [setting CORNER SS]
set db     [setting DB $flow_dir/7_eco.odb]
set spef   [setting SPEF build/eco1/views/rhea_atu_$corner.spef]
set patch  [setting PATCH $flow_dir/patch.txt]
set report [setting REPORT $report_dir/eco1_new_paths_$corner.txt]

load_stage $corner $db
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Ends of the new paths
# ------------------------------------------------------------------
# A new path ends on a data or scan pin that a new cell drives, or on a
# data or scan pin of a new flop.
set added {}
set handle [open $patch]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] in {flop cell}} { dict set added [string map {/ \\/ [ \\[ ] \\]} [lindex $line 1]] 1 }
}
close $handle
foreach inst [$block getInsts] {
    if {[string match eco1_hold* [$inst getName]] || [string match eco1_scan* [$inst getName]]} { dict set added [$inst getName] 1 }
}
if {![dict size $added]} { error "$patch names no cell" }

set ends {}
dict for {name flag} $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$name of the patch is not in $db" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
            dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
        }
        if {![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            set pin [[$load getMTerm] getName]
            if {[[[$load getInst] getMaster] isSequential] && $pin in {D SI}} {
                dict set ends "[[$load getInst] getName]/$pin" 1
            }
        }
    }
}
set end_pins {}
foreach name [dict keys $ends] { lappend end_pins [get_pins $name] }
if {[llength $end_pins] != [dict size $ends]} { error "not every end was found in the timer" }

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set check [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $report w]
puts $out [format "%-8s %s" corner $corner]
puts $out [format "%-8s %s" database $db]
puts $out [format "%-8s %s" spef $spef]
puts $out [format "%-8s %d (%d cells added)" ends [dict size $ends] [dict size $added]]
set paths [find_timing_paths -path_delay $check -to $end_pins -group_path_count 1000 -endpoint_path_count 1]
if {![llength $paths]} { error "no timed path reaches the ends of the patch" }
set rows {}
foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
set rows [lsort -real -index 0 $rows]
puts $out [format "worst    %.1f ps %s, %d timed ends" [lindex $rows 0 0] \
    [expr {$check eq "max" ? "setup" : "hold"}] [llength $rows]]
puts $out ""
foreach row [lrange $rows 0 9] {
    puts $out [format "%8.1f  %s -> %s" {*}$row]
}
puts $out ""
close $out
report_checks -path_delay $check -to $end_pins -format full_clock_expanded >> $report
puts "new paths $corner: [lindex $rows 0 0] ps [expr {$check eq "max" ? "setup" : "hold"}] over [llength $rows] ends"
