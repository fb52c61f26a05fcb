# ------------------------------------------------------------------
# 5_cts.tcl  Clock trees, macro clocks and post-tree repair
# ------------------------------------------------------------------

source flow/settings.tcl
set start [clock seconds]

# Setup is repaired at SS and hold at FF and SS, so both corners are
# loaded in one session. The scenes SS and FF time the functional mode.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $flow_dir/4_detail_place.odb
read_constraints $func_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The kit's clock wire estimate (51 ohm/um) is far above the M5 to M7
# wires that the tree is routed on, so the tree is built and timed
# with M5's values.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------
# The tree builder would give the ten macros a tree of their own,
# clocked well before the registers around them. Their clock pins are
# taken off for the build and joined to the register tree afterwards.
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set macro_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------
# One run builds the trees of clk and pclk, each from its port on the
# south edge.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
set tree_done [clock seconds]

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------
# The enable is held by case analysis in both modes, so no repair here
# touches the tree that placement built for it. An enable that still
# fans out from the port itself stops the stage.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_cells 0
set enable_sinks 0
set enable_fanout 0
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    set loads 0
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr enable_cells
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend enable_nets [$out getNet] }
            }
        } else {
            incr enable_sinks
        }
    }
    set enable_fanout [expr {max($enable_fanout, $loads)}]
    if {$index == 0} { set port_fanout $loads }
}
puts "scan enable: $enable_sinks pins behind $enable_cells buffers and inverters, largest fanout $enable_fanout"
if {$enable_cells == 0 || $port_fanout > 64} { error "scan_en drives $port_fanout pins from the port, no buffer tree" }

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------
# The clk trunk, from the port through the first two levels of the
# tree, runs at double width and spacing, so that its long wires from
# the southwest entry lose little to resistance and coupling.
create_ndr -name clock_trunk -width {M1:M3 *1 M4:M7 *2} -spacing {M1:M3 *1 M4:M7 *2}
set trunk [list [[$block findBTerm clk] getNet]]
set level $trunk
for {set depth 1} {$depth <= 2} {incr depth} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
    }
    set trunk [concat $trunk $next]
    set level $next
}
foreach net $trunk { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "clock trunk: [llength $trunk] nets at double width and spacing"

# ------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------
# Each macro gets its own buffer at its clock pin, fed from the parent
# of the nearest leaf buffer and of the same size as that leaf. With
# its light load it switches a little before the leaf, so the macro is
# clocked with the registers around it or slightly earlier. A late
# macro clock would add to the 50 ps hold of every macro input.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# True if the net is the root or a buffered copy of it, with no clock
# gate on the way.
proc on_tree {net root} {
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::tree_cache($name)]} { set answer $::tree_cache($name); break }
        lappend seen $name
        if {$name eq $root} { set answer 1; break }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { set answer 0; break }
        set net [input_net $driver]
    }
    if {![info exists answer]} { set answer 0 }
    foreach name $seen { set ::tree_cache($name) $answer }
    return $answer
}

set leaf_buffers {}
foreach register [all_registers -clock clk -cells] {
    set inst [sta::sta_to_db_inst $register]
    set net  [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![on_tree $net clk]} continue
    set driver [driver_of $net]
    if {$driver ne "NULL"} { dict set leaf_buffers [$driver getName] $driver }
}

set macro_buffers {}
dict for {macro_name root} $macro_nets {
    if {$root ne "clk"} { error "$macro_name was clocked by $root, not by the clk tree" }
    set pin [[$block findInst $macro_name] findITerm clk]
    lassign [center [$pin getBBox]] x y

    set nearest ""
    set best 1e30
    dict for {name leaf} $leaf_buffers {
        lassign [center [$leaf getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} { set best $distance; set nearest $leaf }
    }

    $pin connect [input_net $nearest]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] \
        -load_pins [list [string map {\\ {}} $macro_name]/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock
    dict set macro_buffers $macro_name [driver_of [$pin getNet]]
}
detailed_placement

# ------------------------------------------------------------------
# Constraints behind the tree, both modes
# ------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so
# the SDC is read again now that the arrivals are known. The shift mode
# joins as two more scenes, because its reset path has a removal check
# that the functional mode leaves out.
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
estimate_parasitics -placement

# ------------------------------------------------------------------
# Macro clocks against their feeders
# ------------------------------------------------------------------
# The reference is the mean late arrival, at SS, of the registers that
# drive the macro inputs.
proc feeders {macro_name} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
            if {[get_property $start is_sequential] && ![get_property $start is_macro]} {
                dict set found [get_full_name $start] 1
            }
        }
    }
    dict keys $found
}

proc late_arrival {pin {scene SS}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return $late
}

proc macro_offset {macro_name names {scene SS}} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [late_arrival [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] $scene]}]
    }
    set reference [expr {$sum / [llength $names]}]
    set macro [late_arrival [get_pins $macro_name/clk] $scene]
    list $macro $reference [expr {$macro - $reference}]
}

# The offset judged is the latest over the scenes of the settings.
proc worst_offset {macro_name names} {
    set worst ""
    foreach scene $::macro_clock_scenes {
        set offset [lindex [macro_offset $macro_name $names $scene] 2]
        if {$worst eq "" || $offset > $worst} { set worst $offset }
    }
    return $worst
}

# Each macro buffer tries three levels of the tree and five sizes, and
# keeps the pair that lands nearest 10 ps before the feeders, within
# the 30 ps early allowance.
set levels      3
set sizes       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set aim         $macro_clock_aim
set early_limit -30.0

proc choice_cost {offset} {
    if {$offset > 0.0} { return [expr {1000.0 + $offset}] }
    if {$offset < $::early_limit} { return [expr {100.0 + $::early_limit - $offset}] }
    expr {abs($offset - $::aim)}
}

set macro_feeders {}
dict for {macro_name buffer} $macro_buffers {
    set plain [string map {\\ {}} $macro_name]
    set names [feeders $plain]
    if {![llength $names]} { error "no register feeds $plain" }
    dict set macro_feeders $macro_name $names

    set feeds [list [input_net $buffer]]
    while {[llength $feeds] < $levels} {
        set upper [driver_of [lindex $feeds end]]
        if {$upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} break
        lappend feeds [input_net $upper]
    }

    set best {}
    foreach feed $feeds {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        foreach size $sizes {
            $buffer swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            set offset [worst_offset $plain $names]
            if {![llength $best] || [choice_cost $offset] < [choice_cost [lindex $best 0]]} {
                set best [list $offset $feed $size]
            }
        }
    }
    lassign $best offset feed size
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [$db findMaster $size]
    set_dont_touch [get_cells [$buffer getName]]
}
estimate_parasitics -placement

proc report_macro_clocks {file} {
    set handle [open $file w]
    puts $handle [format "%-24s %8s %8s %8s  %-20s %s" macro macro_ps feed_ps offset buffer feeders]
    dict for {macro_name buffer} $::macro_buffers {
        set plain [string map {\\ {}} $macro_name]
        set names [dict get $::macro_feeders $macro_name]
        lassign [macro_offset $plain $names] macro reference offset
        puts $handle [format "%-24s %8.1f %8.1f %8.1f  %-20s %d" $plain $macro $reference $offset \
            [[$buffer getMaster] getName] [llength $names]]
        if {$offset > 0.0 || $offset < $::early_limit} {
            puts "warning: $plain clocked [format %.1f $offset] ps from its feeders"
        }
    }
    close $handle
}
report_macro_clocks $report_dir/cts_macro_clocks_built.txt

# ------------------------------------------------------------------
# Useful skew at late port paths
# ------------------------------------------------------------------
# Most setup misses behind the tree run from the rsp and fill_rsp input
# ports, whose budgets count from the mean clock arrival, into registers
# clocked before that mean. A register that misses setup but launches
# with ample slack gets a buffer in front of its clock pin, one per
# leaf net, which delays its capture edge by about 15 ps at SS. A
# register counts as missing under useful_skew_slack (flow/settings.tcl).
set skew_buffer BUFx4_ASAP7_75t_L
set skew_groups {}
set skew_count  0

# A level may cap the delayed arrival (useful_skew_cap, ps above the
# mean late arrival of the clk registers), so that no register, a port
# register above all, is taken too far from that mean: sign-off holds
# the registers at ports within 5 % of the period of their mean.
if {$useful_skew_cap ne ""} {
    set arrivals {}
    foreach clock_pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getMaster] isBlock]} continue
        lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
    set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "useful skew: mean late clock arrival %.1f ps over %d registers" $mean_arrival [llength $arrivals]]
}

foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $useful_skew_slack} continue
    set cell [get_cells -of_objects $pin]
    # The macros count as registers here, and is_macro does not mark
    # them, so the master tells. A late macro clock would eat the hold
    # of its inputs.
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue

    set launch_slack 1e9
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set out_slack [get_property $out slack_max]
        if {$out_slack ne "" && $out_slack < $launch_slack} { set launch_slack $out_slack }
    }
    if {$launch_slack < 60.0 - $slack} continue

    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {$useful_skew_cap ne "" &&
        [get_property $clock_pin arrival_max_rise] + $useful_skew_delay > $mean_arrival + $useful_skew_cap} continue
    dict lappend skew_groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    incr skew_count
}
dict for {net pins} $skew_groups {
    insert_buffer -buffer_cell $skew_buffer -load_pins $pins -buffer_name useful_skew -net_name useful_skew
}
detailed_placement
puts "useful skew: $skew_count registers on [dict size $skew_groups] leaf nets"

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
estimate_parasitics -placement
stage_hook repair_effort
puts [format "before repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin_cts
detailed_placement
check_placement -report_file_name $report_dir/cts_check.txt

# ------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------
estimate_parasitics -placement
set timing $report_dir/cts_timing.txt
set handle [open $timing w]
foreach scene {SS FF SS_shift FF_shift} {
    set line [format "%-8s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $handle $line
    puts "clock tree $line"
}
close $handle
report_clock_skew -scenes SS -digits 1                            >> $timing
report_clock_skew -scenes FF -digits 1                            >> $timing
report_checks -path_delay max -scenes {SS SS_shift} -group_path_count 5        >> $timing
report_checks -path_delay min -scenes {FF SS FF_shift SS_shift} -group_path_count 5 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_cts -out_file $report_dir/cts_tree.txt
report_macro_clocks $report_dir/cts_macro_clocks.txt

puts [format "clock tree: %d instances, %d s (tree %d s)" [llength [$block getInsts]] \
    [expr {[clock seconds] - $start}] [expr {$tree_done - $start}]]

write_db $flow_dir/5_cts.odb
