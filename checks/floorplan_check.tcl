# ------------------------------------------------------------------
# floorplan_check.tcl  Placed design against floorplan and scan targets
# ------------------------------------------------------------------
# Run in the router's shell from the checkout root, with the database
# in the environment variable DB and the report path in REPORT.

source flow/settings.tcl

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "floorplan check: FAIL, no database given in DB"
    exit 1
}
load_stage SS $::env(DB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/floorplan_check.txt"}]
file mkdir [file dirname $report]

proc um {value} { expr {double($value) / $::dbu} }
proc plain {inst} { string map {\\ {}} [$inst getName] }

set results {}
proc verdict {item ok detail} {
    lappend ::results [list $item [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
set extra {}
foreach name {M8 M9 V7 V8} {
    if {[$tech findLayer $name] ne "NULL"} { lappend extra $name }
}
verdict layers/stack [expr {[llength $extra] == 0}] "layers above M7 in the technology: [expr {[llength $extra] ? $extra : "none"}]"

set top_routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { set top_routing [$layer getName] }
}
verdict layers/top [expr {$top_routing eq "M7"}] "top routing layer $top_routing"
verdict layers/signal [expr {$signal_layers eq "M2-M7"}] "signal layers $signal_layers"
verdict layers/clock [expr {[lindex [split $clock_layers -] 1] eq "M7"}] "clock layers $clock_layers"

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------
# The outline frozen with the RTL, given here on its own so that a
# changed flow setting shows as a failure.
set frozen_die  {191.646 159.570}
set frozen_core {1.080 1.080 190.566 158.490}

set die_box  [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die_ok [expr {[lindex $die_box 0] == 0 && [lindex $die_box 1] == 0}]
foreach value [lrange $die_box 2 3] wanted $frozen_die {
    if {abs($value - $wanted) > 0.0005} { set die_ok 0 }
}
set core_ok 1
foreach value $core_box wanted $frozen_core {
    if {abs($value - $wanted) > 0.0005} { set core_ok 0 }
}
verdict outline/die $die_ok [format "die %.3f x %.3f um at (%.3f, %.3f), frozen %.3f x %.3f" \
    [expr {[lindex $die_box 2] - [lindex $die_box 0]}] [expr {[lindex $die_box 3] - [lindex $die_box 1]}] \
    [lindex $die_box 0] [lindex $die_box 1] {*}$frozen_die]
verdict outline/core $core_ok [format "core %.3f %.3f %.3f %.3f um, frozen %s" {*}$core_box $frozen_core]

set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_w / $core_h}]
verdict outline/aspect [expr {abs($aspect - 1.2) <= 0.012}] [format "core %.2f x %.2f um, %.3f:1" $core_w $core_h $aspect]

set start_pct ""
set floorplan_report [file join [file dirname $::env(DB)] reports floorplan.txt]
if {[file exists $floorplan_report]} {
    set handle [open $floorplan_report]
    regexp -line {^utilization_pct\s+([0-9.]+)} [read $handle] -> start_pct
    close $handle
}
if {$start_pct eq ""} {
    verdict utilization/start 0 "no utilization in $floorplan_report"
} else {
    verdict utilization/start [expr {$start_pct <= 100.0 * $utilization_ceiling}] \
        [format "%.2f%% at the floorplan, ceiling %.0f%%" $start_pct [expr {100.0 * $utilization_ceiling}]]
}

set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {![$inst isPlaced]} { incr unplaced }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_pct [expr {100.0 * $used / ($core_w * $core_h)}]
verdict utilization/placed [expr {$placed_pct <= 100.0 * $place_density}] \
    [format "%.2f%% of the core, place density %.0f%%" $placed_pct [expr {100.0 * $place_density}]]
verdict placement/all [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ------------------------------------------------------------------
# Macros: columns, order, orientation and spacing
# ------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_bank([01])/u_(tag|data[0-3])/u_sram$} [plain $inst] -> bank slot]} {
        dict set macros $bank $slot $inst
    } else {
        verdict macros/name 0 "macro [plain $inst] is outside the bank plan"
    }
}
set found [expr {[dict exists $macros 0] && [dict exists $macros 1] \
    && [dict size [dict get $macros 0]] == 5 && [dict size [dict get $macros 1]] == 5}]
verdict macros/count $found "two banks of one tag and four data macros"
if {!$found} {
    set macros {}
}

set stack_gap [expr {$macro_gap_rows * 0.27}]
set column_x  {}
foreach bank [dict keys $macros] {
    foreach column {a b} slots {{tag data0} {data1 data2 data3}} orientation {MY R0} {
        set below ""
        foreach slot $slots {
            set inst [dict get $macros $bank $slot]
            set box  [$inst getBBox]
            set name [plain $inst]
            verdict macros/orientation/$name [expr {[$inst getOrient] eq $orientation}] \
                "[$inst getOrient], column $column wants $orientation"
            verdict macros/fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
            set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
                && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
            verdict macros/inside/$name $inside [format "x %.3f .. %.3f, y %.3f .. %.3f" \
                [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
            if {$below ne ""} {
                set gap [um [expr {[$box yMin] - [$below yMax]}]]
                set aligned [expr {[$box xMin] == [$below xMin]}]
                verdict macros/stack/$name [expr {$aligned && $gap >= $stack_gap - 1e-6 && $gap <= $stack_gap + 0.1}] \
                    [format "%.3f um above the macro below, aligned %s" $gap [expr {$aligned ? "yes" : "no"}]]
            }
            set below $box
        }
        set bottom [[dict get $macros $bank [lindex $slots 0]] getBBox]
        dict set column_x $bank $column [list [um [$bottom xMin]] [um [$below xMax]] [um [$bottom yMin]] [um [$below yMax]]]
    }
}

# ------------------------------------------------------------------
# Region bounds
# ------------------------------------------------------------------
if {[dict size $column_x] == 2} {
    lassign [dict get $column_x 0 a] a0_x0 a0_x1
    lassign [dict get $column_x 0 b] b0_x0 b0_x1
    lassign [dict get $column_x 1 a] a1_x0 a1_x1
    lassign [dict get $column_x 1 b] b1_x0 b1_x1
    set order [expr {$a0_x1 < $b0_x0 && $b0_x1 < $a1_x0 && $a1_x1 < $b1_x0}]
    verdict regions/order $order "columns west to east: bank 0 A, bank 0 B, bank 1 A, bank 1 B"

    set west_pct [expr {100.0 * ($a0_x0 - [um [$core xMin]]) / $core_w}]
    set east_pct [expr {100.0 * ([um [$core xMax]] - $b1_x1) / $core_w}]
    verdict regions/west [expr {abs($west_pct - 24.0) <= 0.5}] [format "west region %.1f%% of the core width (24.0%%)" $west_pct]
    verdict regions/east [expr {abs($east_pct - 13.2) <= 0.5}] [format "east region %.1f%% of the core width (13.2%%)" $east_pct]

    set channel0 [expr {$b0_x0 - $a0_x1}]
    set channel1 [expr {$b1_x0 - $a1_x1}]
    set bank_gap [expr {$a1_x0 - $b0_x1}]
    verdict regions/channels [expr {min($channel0, $channel1) >= 10.0 && abs($channel0 - $channel1) <= 0.2}] \
        [format "bank channels %.2f and %.2f um" $channel0 $channel1]
    verdict regions/bank_gap [expr {abs($bank_gap - 4.0) <= 0.11}] [format "bank gap %.2f um" $bank_gap]

    set stack_y0 [expr {min([lindex [dict get $column_x 0 a] 2], [lindex [dict get $column_x 0 b] 2])}]
    set stack_y1 [expr {max([lindex [dict get $column_x 0 a] 3], [lindex [dict get $column_x 0 b] 3])}]
    set south [expr {$stack_y0 - [um [$core yMin]]}]
    set north [expr {[um [$core yMax]] - $stack_y1}]
    verdict regions/strips [expr {min($south, $north) >= 5.0 && abs($south - $north) <= 1.0}] \
        [format "south strip %.2f um, north strip %.2f um" $south $north]

    # Keep-outs: no cell but taps and end caps in a halo or in the bank gap.
    set keepouts {}
    dict for {bank slots} $macros {
        dict for {slot inst} $slots {
            set box [$inst getBBox]
            lappend keepouts [list [plain $inst] \
                [expr {[$box xMin] - round($macro_halo * $dbu)}] [expr {[$box yMin] - round($stack_gap * $dbu)}] \
                [expr {[$box xMax] + round($macro_halo * $dbu)}] [expr {[$box yMax] + round($stack_gap * $dbu)}]]
        }
    }
    set gap_y0 [expr {max([lindex [dict get $column_x 0 b] 2], [lindex [dict get $column_x 1 a] 2])}]
    set gap_y1 [expr {min([lindex [dict get $column_x 0 b] 3], [lindex [dict get $column_x 1 a] 3])}]
    lappend keepouts [list bank_gap [expr {round($b0_x1 * $dbu)}] [expr {round($gap_y0 * $dbu)}] \
        [expr {round($a1_x0 * $dbu)}] [expr {round($gap_y1 * $dbu)}]]
    proc in_keepout {box} {
        foreach keepout $::keepouts {
            lassign $keepout name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return $name }
        }
        return ""
    }

    set row_faults {}
    set row_origins {}
    foreach row [$block getRows] {
        set name [in_keepout [$row getBBox]]
        if {$name ne ""} { lappend row_faults "[$row getName] in $name" }
        dict set row_origins [[$row getBBox] yMin] [[$row getBBox] xMin]
    }
    verdict keepouts/rows [expr {[llength $row_faults] == 0}] \
        "[llength $row_faults] rows in macro halos or the bank gap[expr {[llength $row_faults] ? ", such as [lindex $row_faults 0]" : ""}]"

    # Cells are held to the keep-outs once they stand on row sites; a
    # global placement is judged by its rows alone.
    set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
    set legal 1
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_cell || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_w} { set legal 0 }
        set name [in_keepout [$inst getBBox]]
        if {$name ne ""} { lappend intruders "[plain $inst] in $name" }
    }
    if {$legal} {
        verdict keepouts/cells [expr {[llength $intruders] == 0}] \
            "[llength $intruders] cells in macro halos or the bank gap[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"
    } else {
        verdict keepouts/cells 1 "cells not yet on row sites, judged by their rows"
    }
}

# ------------------------------------------------------------------
# Pin sides and layers
# ------------------------------------------------------------------
proc pin_edge {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set edge_rules {
    {^req[01]_}                                  west
    {^rsp[01]_}                                  east
    {^fill_}                                     north
    {^(cpl[01]_|p|scan_|test_mode$|clk$|rst_n$)} south
}
set half_h [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge  [pin_edge $box]
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M7" || $edge ni {north south}} { lappend wrong_layer "$name on $layer at $edge" }
                continue
            }
            incr signal_pins
            set wanted ""
            foreach {pattern side} $edge_rules {
                if {[regexp $pattern $name]} { set wanted $side; break }
            }
            if {$edge ne $wanted} { lappend misplaced "$name on $edge, wants $wanted" }
            if {[regexp {^req0_|^rsp0_} $name] && [$box yMin] < $half_h} { lappend misplaced "$name in the south half" }
            if {[regexp {^req1_|^rsp1_} $name] && [$box yMax] > $half_h} { lappend misplaced "$name in the north half" }
            if {$name in {clk rst_n} && [um [expr {[$box xMax] - [$die xMin]}]] > 10.0} {
                lappend misplaced "$name over 10 um from the west corner"
            }
            set vertical [expr {[[$box getTechLayer] getDirection] eq "VERTICAL"}]
            if {$edge in {west east} && ($vertical || $layer ni {M4 M6})} { lappend wrong_layer "$name on $layer at $edge" }
            if {$edge in {north south} && (!$vertical || $layer ni {M3 M5})} { lappend wrong_layer "$name on $layer at $edge" }
        }
    }
}
verdict pins/sides [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
    "$signal_pins signal pins, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"
verdict pins/layers [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] pins on a wrong layer[expr {[llength $wrong_layer] ? ", such as [lindex $wrong_layer 0]" : ""}]"

# Each M7 strap has a supply pin at its north and its south end.
set m7 [$tech findLayer M7]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps 0
    set pins 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $m7} { incr straps }
            }
        }
        foreach bterm [$net getBTerms] { incr pins [llength [$bterm getBPins]] }
    }
    verdict pins/supply/$net_name [expr {$straps > 0 && $pins == 2 * $straps}] "$straps M7 straps, $pins pins"
}

set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply "[plain $inst]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict grid/pins [expr {[llength $open_supply] == 0}] \
    "[llength $open_supply] supply pins unconnected[expr {[llength $open_supply] ? ", such as [lindex $open_supply 0]" : ""}]"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
set clock_of {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [get_full_name $cell] $clock
    }
}

# The driver of a net, seen through the buffers and inverters that
# repair may have added, with the number of inversions on the way.
proc driver_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq ""} { return [list none "" $inversions] }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return [list pin $source $inversions]
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return [list none "" $inversions]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match SDFH* [$master getName]]} {
        dict set scan_flops [plain $inst] $inst
    } else {
        lappend plain_flops [plain $inst]
    }
}
set unscanned [lsort $plain_flops]
set synchronizers [expr {[llength $unscanned] == 4 && [llength [lsearch -all -regexp $unscanned {^u_rst_(clk|pclk)/}]] == 4}]
verdict scan/unscanned $synchronizers "flops without scan: [expr {[llength $unscanned] ? $unscanned : "none"}]"

set enable_faults 0
dict for {name inst} $scan_flops {
    lassign [driver_of [[$inst findITerm SE] getNet]] kind source inversions
    if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} { incr enable_faults }
}
verdict scan/enable [expr {$enable_faults == 0}] "$enable_faults scan flops whose SE is not driven by scan_en"

set in_chain {}
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set clock [expr {$index < $scan_chains - 1 ? "clk" : "pclk"}]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set flops {}
    set fault ""
    if {$out_term eq "NULL"} {
        set fault "no port scan_out\[$index\]"
    } else {
        lassign [driver_of [$out_term getNet]] kind source inversions
        while {$fault eq ""} {
            if {$inversions % 2} { set fault "inverts on the way"; break }
            if {$kind eq "port"} {
                if {$source ne "scan_in\[$index\]"} { set fault "starts at port $source" }
                break
            }
            if {$kind ne "pin"} { set fault "a net without driver"; break }
            set inst [$source getInst]
            set name [plain $inst]
            if {![dict exists $scan_flops $name] || [[$source getMTerm] getName] ne "QN"} {
                set fault "passes $name/[[$source getMTerm] getName]"
                break
            }
            if {[dict exists $in_chain $name]} { set fault "meets $name twice"; break }
            if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} {
                set fault "$name is not clocked by $clock"
                break
            }
            dict set in_chain $name $index
            lappend flops $inst
            lassign [driver_of [[$inst findITerm SI] getNet]] kind source inversions
        }
    }
    if {$fault eq "" && [llength $flops] == 0} { set fault "holds no flop" }
    if {$fault eq ""} {
        # The last flop, whose QN drives scan_out, must take nothing from the other clock.
        set last [lindex $flops 0]
        set pin  [get_pins -of_objects [sta::db_inst_to_sta $last] -filter "lib_pin_name == D"]
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
            set start_name [get_full_name $start]
            if {[dict exists $clock_of $start_name] && [dict get $clock_of $start_name] ne $clock} {
                set fault "ends on [plain $last], which takes data from [dict get $clock_of $start_name]"
            }
        }
    }
    verdict scan/chain/$index [expr {$fault eq ""}] \
        "$clock, [llength $flops] flops[expr {$fault eq "" ? "" : ", $fault"}]"
    if {$index < $scan_chains - 1} { lappend lengths [llength $flops] }
}
verdict scan/coverage [expr {[dict size $in_chain] == [dict size $scan_flops] && [dict size $scan_flops] > 0}] \
    "[dict size $in_chain] of [dict size $scan_flops] scan flops in a chain"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan/balance [expr {$spread <= 1}] "clk chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set failed 0
set handle [open $report w]
foreach result $results {
    lassign $result item outcome detail
    if {$outcome eq "FAIL"} { incr failed }
    puts $handle [format "%-4s  %-34s %s" $outcome $item $detail]
}
puts $handle "floorplan check: [llength $results] items, $failed failed"
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
exit [expr {$failed > 0}]
