# ------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and scan stitch
# ------------------------------------------------------------------

source flow/settings.tcl
load_stage SS $place_from

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach box $place_soft_blockages {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
# Chains 0 to 14 take the clk flops and chain 15 the pclk flops. The
# clk flops are ordered along a serpentine of 5 um bands, south to
# north, and cut into 15 chains of equal length, so that each chain
# covers a compact patch of the die.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] $inst }
}

set domain   {}
set clock_of {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [get_full_name $cell] $clock
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $scan_flops [$inst getName]]} { dict lappend domain $clock $inst }
    }
}
set total [expr {[llength [dict get $domain clk]] + [llength [dict get $domain pclk]]}]
if {$total != [dict size $scan_flops]} {
    error "scan flops in clk and pclk: $total, scan flops in the design: [dict size $scan_flops]"
}

proc serpentine {insts} {
    set band [expr {round(5.0 * $::dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A chain must not end on the first stage of a synchronizer. The last
# flop is therefore one whose D pin takes nothing from the other clock.
proc first_stage {inst clock} {
    set cell [sta::db_inst_to_sta $inst]
    set pin  [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
        set name [get_full_name $start]
        if {[dict exists $::clock_of $name] && [dict get $::clock_of $name] ne $clock} { return 1 }
    }
    return 0
}

# Removes the net if nothing reads it, with its driver when that is a
# buffer or tie cell, and so on back along the drivers' inputs.
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set upstream NULL
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {![string match BUF* $master] && ![string match TIE* $master]} return
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set ordered [serpentine [dict get $domain clk]]
set clk_chains [expr {$scan_chains - 1}]
set length [expr {double([llength $ordered]) / $clk_chains}]
set chains {}
for {set index 0} {$index < $clk_chains} {incr index} {
    set first [expr {round($index * $length)}]
    set last  [expr {round(($index + 1) * $length) - 1}]
    lappend chains [list clk [lrange $ordered $first $last]]
}
lappend chains [list pclk [serpentine [dict get $domain pclk]]]

set handle [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock flops
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        if {![first_stage [lindex $flops $last] $clock]} break
    }
    if {$last < 0} { error "every flop of chain $index takes data from the other clock" }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set in_term  [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set from [$in_term getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_in_$index"]
        $in_term connect $from
    }
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $from
        set from [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low: the port leaves its tie net for the
    # last flop of the chain, and the buffer and tie cell behind it go
    # once they drive nothing.
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $from
    remove_unread $tie_net

    puts $handle [format "chain %2d  %-4s  %5d flops  first %s  last %s" $index $clock [llength $flops] \
        [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
    incr index
}
close $handle

# ------------------------------------------------------------------
# Constraints and supplies
# ------------------------------------------------------------------
# Every endpoint and register clock must be timed, and each supply's
# shapes must form one grid, before the layout goes on. Cells off their
# rows touch no rail yet, so the grid is judged as at the floorplan.
global_connect
utl::redirectStringBegin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
set gaps [utl::redirectStringEnd]
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "the constraints leave gaps"
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -error_file $report_dir/grid_$net_name.txt
}

# ------------------------------------------------------------------
# Report and database
# ------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_place_timing.txt
report_tns >> $report_dir/global_place_timing.txt
write_db      $flow_dir/3_global_place.odb
write_def     $flow_dir/3_global_place.def
write_verilog $flow_dir/3_global_place.v
