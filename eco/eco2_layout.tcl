# ------------------------------------------------------------------
# eco2_layout.tcl  Metal-only ECO 2 on the spare-cell base
# ------------------------------------------------------------------

source flow/settings.tcl
set start     [clock seconds]
set start_db  [setting START_DB build/spare/flow/7_eco.odb]
set patch     [setting PATCH $flow_dir/patch.txt]
set floor     [setting ECO2_SETUP_FLOOR 27.5]
file mkdir $report_dir

# ------------------------------------------------------------------
# Base database and its timing
# ------------------------------------------------------------------
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $start_db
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rules $kit_dir/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
write_spef $flow_dir/base.spef
read_spef $flow_dir/base.spef

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------
# gate NAME TYPE PIN=NET[|NET...] ... Y=NET; the alternatives of a pin
# are buffered copies of one signal, and the nearest is taken.
set gates {}
set moves {}
set handle [open $patch]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split [string trim $line] " "]
    switch -- [lindex $fields 0] {
        gate {
            set pins {}
            foreach word [lrange $fields 3 end] {
                lassign [split $word =] pin nets
                dict set pins $pin [split $nets |]
            }
            lappend gates [list [lindex $fields 1] [lindex $fields 2] $pins]
        }
        move { lappend moves [lrange $fields 1 3] }
        default { error "patch line not understood: $line" }
    }
}
close $handle
if {![llength $gates] || ![llength $moves]} { error "$patch holds no gate or no moved pin" }

proc escaped {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [escaped $name]] }
    if {$inst eq "NULL"} { error "no instance $name in the base" }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "net [$net getName] has no driver"
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc um {value} { expr {double($value) / $::dbu} }

# ------------------------------------------------------------------
# Free spare gates by cluster
# ------------------------------------------------------------------
# A spare gate is free while every input is on its cluster's tie net
# and its output is open.
set free {}
set cluster_point {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_c\d+)_} $name -> cluster]} continue
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $master {} type
    dict lappend cluster_cells $cluster [centre $inst]
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![regexp {^spare_c\d+_(lo|hi)$} [$net getName]]} { set open 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set open 0
        }
    }
    if {$open && ![string match TIE* $type] && ![string match SDF* $type]} { dict lappend free $cluster/$type $inst }
}
dict for {cluster points} $cluster_cells {
    set sx 0; set sy 0
    foreach p $points { incr sx [lindex $p 0]; incr sy [lindex $p 1] }
    dict set cluster_point $cluster [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
puts [format "eco2: %d clusters, %d free spare gates" [dict size $cluster_point] \
    [llength [concat {*}[dict values $free]]]]

# ------------------------------------------------------------------
# Gates in series
# ------------------------------------------------------------------
# Gates joined by a new net form one group, kept in one cluster.
set group_of {}
foreach gate $gates { dict set group_of [lindex $gate 0] [lindex $gate 0] }
proc root {gate} {
    while {[dict get $::group_of $gate] ne $gate} { set gate [dict get $::group_of $gate] }
    return $gate
}
set new_driver {}
foreach gate $gates {
    lassign $gate name type pins
    dict set new_driver [lindex [dict get $pins Y] 0] $name
}
foreach gate $gates {
    lassign $gate name type pins
    dict for {pin nets} $pins {
        if {$pin eq "Y"} continue
        set net [lindex $nets 0]
        if {[dict exists $new_driver $net]} { dict set group_of [root $name] [root [dict get $new_driver $net]] }
    }
}
set groups {}
foreach gate $gates { dict lappend groups [root [lindex $gate 0]] $gate }

# The point of a group is the mean of the existing cells it connects.
proc group_point {members} {
    set points {}
    foreach gate $members {
        lassign $gate name type pins
        dict for {pin nets} $pins {
            if {$pin eq "Y" || [string match eco2_* [lindex $nets 0]]} continue
            set best ""
            foreach candidate $nets {
                set net [find_net $candidate]
                if {$net eq "NULL"} { error "no net $candidate in the base" }
                lappend points [driver_point $net]
                break
            }
        }
        set output [lindex [dict get $pins Y] 0]
        foreach move $::moves {
            if {[lindex $move 2] eq $output} { lappend points [centre [instance [lindex $move 0]]] }
        }
    }
    set sx 0; set sy 0
    foreach p $points { incr sx [lindex $p 0]; incr sy [lindex $p 1] }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# ------------------------------------------------------------------
# Mapping onto the nearest cluster with the gates free
# ------------------------------------------------------------------
set order {}
dict for {group members} $groups { lappend order [list [llength $members] $group] }
set mapping {}
set taken {}
foreach entry [lsort -integer -decreasing -index 0 $order] {
    set group [lindex $entry 1]
    set members [dict get $groups $group]
    set point [group_point $members]
    set ranked {}
    dict for {cluster p} $cluster_point { lappend ranked [list [distance $point $p] $cluster] }
    set placed 0
    foreach candidate [lsort -integer -index 0 $ranked] {
        set cluster [lindex $candidate 1]
        set chosen {}
        set ok 1
        foreach gate $members {
            lassign $gate name type pins
            set pick ""
            foreach inst [expr {[dict exists $free $cluster/$type] ? [dict get $free $cluster/$type] : {}}] {
                if {![dict exists $taken [$inst getName]] && [lsearch $chosen $inst] < 0} { set pick $inst; break }
            }
            if {$pick eq ""} { set ok 0; break }
            lappend chosen $pick
        }
        if {!$ok} continue
        foreach gate $members inst $chosen {
            dict set mapping [lindex $gate 0] $inst
            dict set taken [$inst getName] 1
        }
        puts [format "eco2: gates %s in %s, %.1f um from their cells" [join [lmap g $members {lindex $g 0}] ,] \
            $cluster [um [lindex $candidate 0]]]
        set placed 1
        break
    }
    if {!$placed} { error "no cluster holds free spares for gates [lmap g $members {lindex $g 0}]" }
}

# ------------------------------------------------------------------
# Base slack through the changed inputs
# ------------------------------------------------------------------
# The setup slack at SS of the changed registers through each input of
# the patch, on the base's extracted wires.
set changed_ends {}
foreach inst [$block getInsts] {
    if {[regexp {^u_config\\?/location\\?\[\d+\\?\]} [$inst getName]]} {
        lappend changed_ends [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == D"]
    }
}
if {[llength $changed_ends] != 15} { error "[llength $changed_ends] location registers found, expected 15" }

proc chosen_net {nets point} {
    set best ""
    set best_distance 0
    foreach candidate $nets {
        set net [find_net $candidate]
        if {$net eq "NULL"} { error "no net $candidate in the base" }
        set d [distance [driver_point $net] $point]
        if {$best eq "" || $d < $best_distance} { set best $net; set best_distance $d }
    }
    return $best
}
set inputs {}
foreach gate $gates {
    lassign $gate name type pins
    set point [centre [dict get $mapping $name]]
    dict for {pin nets} $pins {
        if {$pin eq "Y" || [string match eco2_* [lindex $nets 0]]} continue
        set net [chosen_net $nets $point]
        dict set inputs $name/$pin $net
    }
}
proc through_slack {net_name} {
    set nets [get_nets [escaped $net_name]]
    if {[llength $nets] != 1} { set nets [get_nets $net_name] }
    set paths [find_timing_paths -path_delay max -through $nets -to $::changed_ends -scenes SS]
    if {![llength $paths]} { return "" }
    return [expr {[get_property [lindex $paths 0] slack]}]
}
set base_slack {}
dict for {key net} $inputs {
    dict set base_slack $key [through_slack [$net getName]]
}

# ------------------------------------------------------------------
# Reconnection
# ------------------------------------------------------------------
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] { lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins]
global_route -start_incremental

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
    } elseif {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
foreach gate $gates {
    lassign $gate name type pins
    set inst [dict get $mapping $name]
    $inst setDoNotTouch 0
    dict for {pin nets} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "no pin $pin on [$inst getName]" }
        if {$pin eq "Y" || [string match eco2_* [lindex $nets 0]]} {
            reconnect $iterm [new_net [lindex $nets 0]]
        } else {
            reconnect $iterm [dict get $inputs $name/$pin]
        }
    }
    $inst setDoNotTouch 1
}
foreach move $moves {
    lassign $move inst_name pin net_name
    set iterm [[instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    reconnect $iterm [new_net $net_name]
}

# ------------------------------------------------------------------
# Slack screen
# ------------------------------------------------------------------
# The changed nets are timed on their placement estimate, every other
# net on the base's extraction, so the computed slack through each input
# holds the spares in series at their real legs and loads. Each must
# keep the floor. The base's slack through the input is given where the
# base has a path from it to the changed registers.
set pins_after [net_pins]
set changed_nets {}
dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} { lappend changed_nets $name }
}
set handle [open $flow_dir/changed_base_nets.txt w]
foreach name $changed_nets {
    if {[dict exists $pins_before $name]} { puts $handle $name }
}
close $handle
estimate_parasitics -placement
set python [setting PYTHON_EXE python3]
puts [exec $python eco/eco2_spef_filter.py $flow_dir/base.spef $flow_dir/changed_base_nets.txt $flow_dir/screen.spef]
read_spef $flow_dir/screen.spef
set screen {}
set screen_failures 0
dict for {key net} $inputs {
    set computed [through_slack [$net getName]]
    set base     [dict get $base_slack $key]
    if {$computed eq ""} { error "no timed path through the input $key" }
    if {$computed < $floor} { incr screen_failures }
    dict set screen $key [list [$net getName] $base $computed]
}

# ------------------------------------------------------------------
# Incremental route of the changed nets
# ------------------------------------------------------------------
foreach name $changed_nets {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/eco2_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/eco2_route_drc.rpt \
    -verbose 0
set drc_count [detailed_route_num_drvs]

# ------------------------------------------------------------------
# Measured slack and the table of spares
# ------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/7_eco.spef
read_spef $flow_dir/7_eco.spef
set table [open $report_dir/eco2_spares.csv w]
puts $table "instance,master,cluster,role,gate,connections,wire_um,slack_computed_ps,slack_measured_ps"
foreach gate $gates {
    lassign $gate name type pins
    set inst [dict get $mapping $name]
    regexp {^(spare_c\d+)_} [$inst getName] -> cluster
    set connections {}
    set worst_computed ""
    set worst_measured ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {^spare_c\d+_(lo|hi)$} [$net getName]]} {
            lappend connections "$pin=tie"
        } elseif {$net ne "NULL"} {
            lappend connections "$pin=[$net getName]"
        }
        if {[dict exists $screen $name/$pin]} {
            set computed [lindex [dict get $screen $name/$pin] 2]
            set measured [through_slack [$net getName]]
            if {$worst_computed eq "" || $computed < $worst_computed} { set worst_computed $computed }
            if {$measured ne "" && ($worst_measured eq "" || $measured < $worst_measured)} { set worst_measured $measured }
        }
    }
    set wire 0.0
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[regexp {^spare_c\d+_(lo|hi)$} [$net getName]]} continue
        if {[$net getWire] ne "NULL"} { set wire [expr {$wire + [um [[$net getWire] getLength]]}] }
    }
    puts $table [format "%s,%s,%s,patch,%s,%s,%.1f,%.1f,%.1f" [$inst getName] [[$inst getMaster] getName] $cluster \
        $name [join $connections ";"] $wire $worst_computed $worst_measured]
}
close $table

set handle [open $report_dir/eco2_screen.txt w]
puts $handle [format "%-8s %-22s %10s %10s %10s %10s" input net base_ps cost_ps computed measured]
dict for {key entry} $screen {
    lassign $entry net base computed
    set measured [through_slack $net]
    if {$base eq ""} {
        puts $handle [format "%-8s %-22s %10s %10s %10.1f %10.1f" $key $net new - $computed $measured]
    } else {
        puts $handle [format "%-8s %-22s %10.1f %10.1f %10.1f %10.1f" $key $net $base [expr {$base - $computed}] \
            $computed $measured]
    }
}
puts $handle [format "screen: floor %.1f ps, %d inputs below it" $floor $screen_failures]
puts $handle [format "changed nets: %d (%s)" [llength $changed_nets] [join $changed_nets " "]]
puts $handle [format "route: %d DRC markers" $drc_count]
close $handle
puts [exec cat $report_dir/eco2_screen.txt]
if {$screen_failures} { error "$screen_failures inputs of the patch fall below the floor of $floor ps" }
if {$drc_count} { error "$drc_count DRC markers after the ECO's route" }

write_db $flow_dir/7_eco.odb
puts [format "eco2: %d gates on spares, %d moved pins, %d changed nets, %d s" [llength $gates] [llength $moves] \
    [llength $changed_nets] [expr {[clock seconds] - $start}]]
