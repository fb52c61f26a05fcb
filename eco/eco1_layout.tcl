# ------------------------------------------------------------------
# eco1_layout.tcl  ECO 1 patch on the routed 1.0 database
# ------------------------------------------------------------------

source flow/settings.tcl
set start     [clock seconds]
set start_db  [setting START_DB build/flow/7_eco.odb]
set patch     [setting PATCH $flow_dir/patch.txt]
file mkdir $report_dir

# ------------------------------------------------------------------
# Design in both modes at SS and FF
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

# Timing before the patch is read on the extracted 1.0 layout
read_spef [setting START_SPEF build/flow/6_route.spef]

source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Patch file
# ------------------------------------------------------------------
set flops   {}
set cells   {}
set conns   {}
set rewires {}
set ungated {}
set handle [open $patch]
while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        flop    { lappend flops   [lrange $fields 1 end] }
        cell    { lappend cells   [lrange $fields 1 end] }
        conn    { lappend conns   [lrange $fields 1 end] }
        rewire  { lappend rewires [lrange $fields 1 end] }
        ungated { lappend ungated [lindex $fields 1] }
        default { error "patch line not understood: $line" }
    }
}
close $handle
if {![llength $flops] || ![llength $cells]} { error "$patch holds no flop or no cell" }

# The database keeps hierarchy dividers and brackets of flat names escaped.
proc escaped {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc instance {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "no instance $name in the start database" }
    return $inst
}

proc pin_net {name} {
    set slash [string last / $name]
    set inst  [instance [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "pin $name has no net" }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A 1.0 output and the outputs of buffers and inverter pairs behind it
# carry the same value, so a new load takes the copy nearest to it
# rather than loading the root of a repaired tree.
proc buffered_copies {net} {
    set reached [list [list $net 0]]
    for {set i 0} {$i < [llength $reached]} {incr i} {
        lassign [lindex $reached $i] from inverted
        foreach iterm [$from getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $cell]} {
                set flip 0
            } elseif {[string match INV* $cell]} {
                set flip 1
            } else {
                continue
            }
            set out [[[$iterm getInst] findITerm Y] getNet]
            if {$out ne "NULL"} { lappend reached [list $out [expr {$inverted ^ $flip}]] }
        }
    }
    set found {}
    foreach entry $reached {
        if {![lindex $entry 1]} { lappend found [lindex $entry 0] }
    }
    return $found
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    error "net [$net getName] has no driver"
}

# ------------------------------------------------------------------
# References to the 1.0 netlist, read before any change
# ------------------------------------------------------------------
set old_pin {}
set old_out {}
foreach item [concat $conns $rewires] {
    set ref [lindex $item 2]
    switch -glob -- $ref {
        pin:* { dict set old_pin $ref [pin_net [string range $ref 4 end]] }
        out:* { if {![dict exists $old_out $ref]} { dict set old_out $ref [buffered_copies [pin_net [string range $ref 4 end]]] } }
        new:* {}
        default { error "reference not understood: $ref" }
    }
}

# ------------------------------------------------------------------
# Fillers out, 1.0 cells locked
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
# New cells and nets
# ------------------------------------------------------------------
set new_insts {}
foreach item [concat $flops $cells] {
    lassign $item name master_name group
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    if {[$block findInst [escaped $name]] ne "NULL"} { error "instance $name exists already" }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    dict set new_insts $name $group
}

proc new_net {ref} {
    set name [string range $ref 4 end]
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# Positions: a new cell sits at the mean of the 1.0 points it joins and
# of the new cells beside it, found by a few rounds of averaging.
set fixed_points {}
set neighbours {}
foreach item $conns {
    lassign $item name pin ref
    switch -glob -- $ref {
        out:* { dict lappend fixed_points $name [driver_point [lindex [dict get $old_out $ref] 0]] }
        pin:* { dict lappend fixed_points $name [centre [instance [string range $ref 4 [expr {[string last / $ref] - 1}]]]] }
        new:* { dict lappend net_members $ref $name }
    }
}
foreach item $rewires {
    lassign $item name pin ref
    dict lappend net_members $ref $name
}
dict for {ref members} $net_members {
    foreach a $members {
        foreach b $members {
            if {$a ne $b && [dict exists $new_insts $a]} { dict lappend neighbours $a $b }
        }
    }
}
set point {}
dict for {name group} $new_insts {
    if {[dict exists $fixed_points $name]} {
        set sx 0; set sy 0; set n 0
        foreach p [dict get $fixed_points $name] { incr sx [lindex $p 0]; incr sy [lindex $p 1]; incr n }
        dict set point $name [list [expr {$sx / $n}] [expr {$sy / $n}]]
    } else {
        dict set point $name [centre [instance [lindex $rewires 0 0]]]
    }
}
for {set round 0} {$round < 30} {incr round} {
    set next {}
    dict for {name group} $new_insts {
        set sx 0; set sy 0; set n 0
        if {[dict exists $fixed_points $name]} {
            foreach p [dict get $fixed_points $name] { incr sx [lindex $p 0]; incr sy [lindex $p 1]; incr n }
        }
        if {[dict exists $neighbours $name]} {
            foreach other [dict get $neighbours $name] {
                if {[dict exists $point $other]} {
                    set p [dict get $point $other]
                } else {
                    set p [centre [instance $other]]
                }
                incr sx [lindex $p 0]; incr sy [lindex $p 1]; incr n
            }
        }
        if {$n} { dict set next $name [list [expr {$sx / $n}] [expr {$sy / $n}]] } else { dict set next $name [dict get $point $name] }
    }
    set point $next
}

# A cell that now drives a 1.0 flop's pin sits at that flop, since the
# 1.0 logic into it is late.
set merge_cell {}
foreach item $rewires {
    lassign $item target pin ref
    foreach conn $conns {
        if {[lindex $conn 1] eq "Y" && [lindex $conn 2] eq $ref} { dict set merge_cell $target [lindex $conn 0] }
    }
    if {![dict exists $merge_cell $target]} { error "no new cell drives $ref" }
    dict set point [dict get $merge_cell $target] [centre [instance $target]]
}

proc nearest {nets xy} {
    set best ""
    set best_distance 0
    foreach net $nets {
        set p [driver_point $net]
        set distance [expr {abs([lindex $p 0] - [lindex $xy 0]) + abs([lindex $p 1] - [lindex $xy 1])}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    return $best
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------
foreach item $conns {
    lassign $item name pin ref
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $name" }
    switch -glob -- $ref {
        new:* { set net [new_net $ref] }
        pin:* { set net [dict get $old_pin $ref] }
        out:* { set net [nearest [dict get $old_out $ref] [dict get $point $name]] }
    }
    $iterm connect $net
}
foreach item $rewires {
    lassign $item name pin ref
    set iterm [[instance $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [new_net $ref]
}

# ------------------------------------------------------------------
# Clock and scan of the new flops
# ------------------------------------------------------------------
# Each flop takes the clock net of the nearest 1.0 register on the
# ungated clock, and goes into a clk chain just ahead of the nearest 1.0
# scan flop of a chain that still has room, so that the chains stay
# within one flop of each other.
proc chain_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "" }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set chain_of {}
set lengths {}
for {set index 0} {$index < $scan_chains - 1} {incr index} {
    set term [$block findBTerm "scan_out\[$index\]"]
    if {$term eq "NULL"} { error "no port scan_out\[$index\]" }
    set inst [chain_source [$term getNet]]
    set count 0
    while {$inst ne ""} {
        if {![string match SDFH* [[$inst getMaster] getName]]} { error "chain $index passes [$inst getName]" }
        dict set chain_of [$inst getName] $index
        incr count
        set inst [chain_source [[$inst findITerm SI] getNet]]
    }
    lappend lengths $count
}
set room {}
set grown $lengths
for {set i 0} {$i < [llength $flops]} {incr i} {
    set shortest 0
    for {set index 1} {$index < [llength $grown]} {incr index} {
        if {[lindex $grown $index] < [lindex $grown $shortest]} { set shortest $index }
    }
    lset grown $shortest [expr {[lindex $grown $shortest] + 1}]
    dict incr room $shortest
}

# The new SI load falls on the QN net of the flop ahead of the chosen
# one, so that flop must be near and have setup slack to spare on the
# extracted 1.0 layout.
set scan_slack [setting ECO_SCAN_SLACK 100.0]
set ungated_points {}
set link_points {}
foreach name $ungated {
    set inst [instance $name]
    lappend ungated_points [list $inst [centre $inst]]
    if {![dict exists $chain_of [$inst getName]]} continue
    set previous [chain_source [[$inst findITerm SI] getNet]]
    if {$previous eq ""} continue
    set qn [get_pins -of_objects [sta::db_inst_to_sta $previous] -filter "lib_pin_name == QN"]
    set slack [get_property $qn slack_max]
    if {$slack eq "" || $slack == "INF" || $slack < $scan_slack} continue
    lappend link_points [list $inst [centre $previous]]
}
proc nearest_register {xy {chains {}}} {
    set best ""
    set best_distance 0
    set candidates [expr {[llength $chains] ? $::link_points : $::ungated_points}]
    foreach entry $candidates {
        lassign $entry inst p
        if {[llength $chains]} {
            if {[dict get $chains [dict get $::chain_of [$inst getName]]] <= 0} continue
        }
        set distance [expr {abs([lindex $p 0] - [lindex $xy 0]) + abs([lindex $p 1] - [lindex $xy 1])}]
        if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { error "no register found for a new flop at $xy" }
    return $best
}

foreach item $flops {
    set name [lindex $item 0]
    [[instance $name] findITerm CLK] connect [[[nearest_register [dict get $point $name]] findITerm CLK] getNet]
}

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------
dict for {name group} $new_insts {
    set inst [instance $name]
    lassign [dict get $point $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# ------------------------------------------------------------------
# Scan insertion by placed position
# ------------------------------------------------------------------
# Pairs of new flop and 1.0 link are taken shortest first, so that no
# flop is left to a far chain by the order of the names.
set pairs {}
foreach item $flops {
    set name [lindex $item 0]
    lassign [centre [instance $name]] x y
    foreach entry $link_points {
        lassign $entry inst p
        lappend pairs [list [expr {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y)}] $name $inst]
    }
}
set chain_report {}
set linked {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance name anchor
    if {[dict exists $linked $name] || [dict exists $taken [$anchor getName]]} continue
    set index [dict get $chain_of [$anchor getName]]
    if {[dict get $room $index] <= 0} continue
    dict incr room $index -1
    dict set linked $name 1
    dict set taken [$anchor getName] 1
    set inst [instance $name]
    set anchor_si [$anchor findITerm SI]
    [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
    [$inst findITerm SI] connect [$anchor_si getNet]
    set chain_in [[$inst findITerm QN] getNet]
    if {$chain_in eq "NULL"} { error "new flop $name drives nothing" }
    $anchor_si disconnect
    $anchor_si connect $chain_in
    lappend chain_report [list $index $name [$anchor getName] [expr {double($distance) / $dbu}]]
}
if {[dict size $linked] != [llength $flops]} { error "[expr {[llength $flops] - [dict size $linked]}] new flops found no chain" }

# A chain near the configuration unit has room for only a few of its
# flops, so some links are long. Both wires of such a link are driven by
# a buffer at their source, so that the QN of the 1.0 flop ahead keeps
# its load and the weak QN of the new flop drives no long wire.
set scan_buffers 0
set link_limit [setting ECO_SCAN_LINK_UM 30.0]
proc buffer_at {load_pin inst} {
    lassign [centre $inst] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $load_pin] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name eco1_scan -net_name eco1_scan_net
}
foreach entry $chain_report {
    lassign $entry index name anchor distance
    if {$distance <= $link_limit} continue
    set inst [instance $name]
    buffer_at [get_pins "[escaped $name]/SI"] [chain_source [[$inst findITerm SI] getNet]]
    buffer_at [get_pins "$anchor/SI"] $inst
    incr scan_buffers 2
}
if {$scan_buffers} { detailed_placement }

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
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
write_db $flow_dir/eco1_placed.odb

# ------------------------------------------------------------------
# Hold of the new paths
# ------------------------------------------------------------------
# Only the ends that the patch made or changed are padded, with a buffer
# in front of the pin, so that no 1.0 path is touched. The target leaves
# room for the difference between global-route estimates and extraction.
set hold_target [setting ECO_HOLD_TARGET 10.0]
set ends {}
foreach item $flops { lappend ends [lindex $item 0]/D [lindex $item 0]/SI }
foreach item $rewires { lappend ends [lindex $item 0]/[lindex $item 1] }
foreach entry $chain_report { lappend ends "[string map {\\ {}} [lindex $entry 2]]/SI" }
proc sta_pin {name} {
    set slash [string last / $name]
    set pin [get_pins "[escaped [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]"]
    if {[llength $pin] != 1} { error "pin $name not found in the timer" }
    return $pin
}
set end_pins {}
set pad_pins {}
foreach name $ends {
    set pin [sta_pin $name]
    lappend end_pins $pin
    dict set pad_pins $name $pin
}
# A rewired 1.0 flop is padded on the new input of its merge cell, so
# that its 1.0 path keeps its delay.
foreach item $rewires {
    lassign $item target pin ref
    dict set pad_pins $target/$pin [sta_pin [dict get $merge_cell $target]/B]
}

proc end_hold {pin} {
    set worst ""
    foreach scene {FF FF_shift SS SS_shift} {
        set path [find_timing_paths -path_delay min -to $pin -scenes $scene]
        if {[llength $path] == 0} continue
        set slack [get_property [lindex $path 0] slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

estimate_parasitics -global_routing
set padded 0
for {set round 1} {$round <= 4} {incr round} {
    set short {}
    dict for {name pin} $pad_pins {
        set slack [end_hold [sta_pin $name]]
        if {$slack ne "" && $slack < $hold_target} { lappend short [dict get $pad_pins $name] }
    }
    puts "eco1 hold round $round: [llength $short] ends under $hold_target ps"
    if {![llength $short]} break
    global_route -start_incremental
    set before [net_pins]
    foreach pin $short {
        puts "eco1 hold: padding [get_full_name $pin]"
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
            -buffer_name eco1_hold -net_name eco1_hold_net
        incr padded
    }
    detailed_placement
    set after [net_pins]
    dict for {name names} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $names} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            if {[lsearch -exact $rerouted $name] < 0} { lappend rerouted $name }
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

proc report_ends {label file} {
    set handle [open $file w]
    foreach scene {SS FF SS_shift FF_shift} {
        puts $handle [format "%-8s setup WNS %7.1f ps  hold WNS %7.1f ps  (whole design)" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    close $handle
    report_checks -path_delay max -scenes SS -group_path_count 3 >> $file
    report_checks -path_delay min -scenes FF -group_path_count 3 >> $file
    report_checks -path_delay max -scenes SS -to $::end_pins -group_path_count 3 >> $file
    report_checks -path_delay min -scenes FF -to $::end_pins -group_path_count 3 >> $file
    report_checks -path_delay min -scenes FF_shift -to $::end_pins -group_path_count 3 >> $file
    puts "$label: [exec head -4 $file]"
}
report_ends "eco1 global route" $report_dir/eco1_global_route_timing.txt
write_db $flow_dir/eco1_global_route.odb

# ------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------
set route_start [clock seconds]
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts [format "eco1 detailed route: %d s" [expr {[clock seconds] - $route_start}]]

set filler_cells {}
foreach vt {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -report_file_name $report_dir/eco1_placement_check.txt

set antenna_count [check_antennas -report_file $report_dir/eco1_antenna.txt]
drt::check_drc -output_file $report_dir/eco1_drc_final.rpt
set handle [open $report_dir/eco1_drc_final.rpt]
set drc_text [read $handle]
close $handle
set drc_count [regexp -all -line {^\s*violation type:} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} { error "eco1_drc_final.rpt holds lines that are no violations" }
write_db $flow_dir/7_eco.odb

# ------------------------------------------------------------------
# Extracted timing of the patched layout
# ------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow_dir/7_eco.spef
read_spef $flow_dir/7_eco.spef
report_ends "eco1 routed" $report_dir/eco1_timing.txt

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name] || ![dict exists $standing $name]} continue
    if {[dict get $standing $name] ne [concat [$inst getLocation] [[$inst getMaster] getName]]} { incr moved }
}
set handle [open $report_dir/eco1_patch.txt w]
puts $handle [format "cells_added          %d" [expr {[dict size $new_insts] + $padded + $scan_buffers}]]
puts $handle [format "flops_added          %d" [llength $flops]]
puts $handle [format "hold_buffers         %d" $padded]
puts $handle [format "scan_link_buffers    %d" $scan_buffers]
puts $handle [format "pins_moved_1_0       %d" [llength $rewires]]
puts $handle [format "cells_moved_1_0      %d" $moved]
puts $handle [format "nets_routed          %d" [llength $rerouted]]
puts $handle [format "antenna_violations   %d" $antenna_count]
puts $handle [format "drc_markers          %d" $drc_count]
set added_to {}
foreach entry $chain_report { dict incr added_to [lindex $entry 0] }
set longest 0.0
foreach entry $chain_report { set longest [expr {max($longest, [lindex $entry 3])}] }
puts $handle [format "scan_link_longest_um %.1f" $longest]
foreach index [lsort -integer [dict keys $added_to]] {
    puts $handle [format "scan chain %-2d %d flops, %d added" $index \
        [expr {[lindex $lengths $index] + [dict get $added_to $index]}] [dict get $added_to $index]]
}
close $handle
puts [exec cat $report_dir/eco1_patch.txt]
puts [format "eco1: %d instances, %d s" [llength [$block getInsts]] [expr {[clock seconds] - $start}]]
