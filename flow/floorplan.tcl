# ------------------------------------------------------------------
# floorplan.tcl  Die, macros, pins, taps and power grid
# ------------------------------------------------------------------

source flow/settings.tcl
file mkdir $flow_dir $report_dir

load_kit SS
read_verilog $synth_netlist
link_design $design_top
read_constraints $func_sdc
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# ------------------------------------------------------------------
# Macros by master and instance path
# ------------------------------------------------------------------
# Each bank holds one tag macro and four data macros, found by their
# masters and named u_bankN/u_tag/u_sram and u_bankN/u_dataM/u_sram.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_bank([01])/u_(tag|data[0-3])/u_sram$} $name -> bank slot]} {
        error "macro $name ([$master getName]) is outside the bank plan"
    }
    if {$slot eq "tag" && ![string match fakeram_256x128 [$master getName]]} { error "$name is no tag macro" }
    if {$slot ne "tag" && ![string match fakeram_256x64 [$master getName]]} { error "$name is no data macro" }
    dict set macros $bank $slot $inst
}
if {[dict size $macros] != 2} { error "expected two banks of macros, found [dict size $macros]" }

set tag_master  [[dict get $macros 0 tag] getMaster]
set data_master [[dict get $macros 0 data0] getMaster]
set column_width [um [$tag_master getWidth]]
set tag_height   [um [$tag_master getHeight]]
set data_height  [um [$data_master getHeight]]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
set row_height 0.270
set site_width 0.054
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set row_height [um [$found getHeight]]
        set site_width [um [$found getWidth]]
    }
}

set width  [expr {$die_width - 2 * $core_margin}]
set height [expr {$die_height - 2 * $core_margin}]
set rows   [expr {$height / $row_height}]
set sites  [expr {$width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
    error [format "core %.3f x %.3f um is no whole number of rows and sites" $width $height]
}
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
make_tracks

# ------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------
# Stacked macros stand two rows apart, because the VDD stripe on top of
# one and the VSS stripe at the foot of the next would else break M4
# spacing.
set stack_gap [expr {$macro_gap_rows * $row_height}]
set stack_a   [expr {$tag_height + $stack_gap + $data_height}]
set stack_b   [expr {3 * $data_height + 2 * $stack_gap}]
set stack     [expr {max($stack_a, $stack_b)}]

# Column plan at the 183 x 152 um estimate, scaled to the core:
#   west region   0 .. 44.0    requests, job table, issue queues
#   bank columns  4 x 16.72    A mirrored, pins east; B pins west
#   channels      2 x 22.0     one between the columns of each bank
#   bank gap      4.0          routing only
#   east region   158.9 .. 183 responses and request tables
# The west and east regions keep their share of the width, the gap its
# 4 um, and the two channels take what is left. The stack is centred,
# which gives the south strip (y 0 .. 12.5) and the north strip
# (y 139 .. 152) the same height.
set west_share 0.2404
set east_share 0.1317
set bank_gap   4.0

set west    [expr {$west_share * $width}]
set east    [expr {$east_share * $width}]
set channel [expr {($width - $west - $east - $bank_gap - 4 * $column_width) / 2.0}]
if {$channel < 10.0} { error [format "bank channels of %.1f um are too narrow" $channel] }
set strip [expr {($height - $stack) / 2.0}]
if {$strip < 5.0} { error [format "north and south strips of %.1f um are too low" $strip] }

# Places one macro with its lower edge at y or just above, where its M4
# pins meet the tracks, and returns the y of the next macro in the column.
proc stack_macro {inst x y orientation} {
    set name [string map {\\ {}} [$inst getName]]
    set wanted $y
    while 1 {
        place_macro -macro_name $name -location [list $x $wanted] -orientation $orientation
        if {[um [[$inst getBBox] yMin]] >= $y - 1e-6} break
        set wanted [expr {$wanted + 0.048}]
    }
    $inst setPlacementStatus FIRM
    return [expr {[um [[$inst getBBox] yMax]] + $::stack_gap}]
}

set column_a0 $west
set column_b0 [expr {$column_a0 + $column_width + $channel}]
set column_a1 [expr {$column_b0 + $column_width + $bank_gap}]
set column_b1 [expr {$column_a1 + $column_width + $channel}]
set base_y    [expr {$core_margin + [snap_down $strip $row_height]}]

foreach bank {0 1} column_a [list $column_a0 $column_a1] column_b [list $column_b0 $column_b1] {
    set x_a [expr {$core_margin + [snap_down $column_a $site_width]}]
    set x_b [expr {$core_margin + [snap_down $column_b $site_width]}]
    set y $base_y
    foreach slot {tag data0} {
        set y [stack_macro [dict get $macros $bank $slot] $x_a $y MY]
    }
    set y $base_y
    foreach slot {data1 data2 data3} {
        set y [stack_macro [dict get $macros $bank $slot] $x_b $y R0]
    }
}

# ------------------------------------------------------------------
# Taps and utilization
# ------------------------------------------------------------------
# Row pieces narrower than 5 um (the bank gap) are dropped with no
# cells, so that the gap stays free for routing.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $stack_gap -row_min_width 5.0

set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area + $tap_area) / ($width * $height)}]
if {$utilization > $utilization_ceiling} {
    error [format "cells, taps and macros fill %.2f%% of the frozen core, over the ceiling of %.0f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $utilization_ceiling}]]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# West and east pins run on M4 and north and south pins on M5, since M7
# on those edges carries the supply pins.
set die    [$block getDieArea]
set die_w  [um [$die xMax]]
set die_h  [um [$die yMax]]
set half_h [expr {$die_h / 2.0}]

# The halves stand 0.5 um apart, so that no pin shape of port 0 reaches
# below the middle of the edge or one of port 1 above it.
set north_from [expr {$half_h + 0.5}]
set south_to   [expr {$half_h - 0.5}]

# A grade of the block that drops into its place gets every signal pin
# from a table of the released layout (flow/settings.tcl, Grade).
if {[info exists ::grade_pin_table]} {
    set tech  [ord::get_db_tech]
    set table [open $::grade_pin_table]
    set count 0
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line name layer x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pin table names $name, which the netlist does not have" }
        if {[llength [$bterm getBPins]]} { error "pin table gives $name twice" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        incr count
    }
    close $table
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} { error "pin table lacks [$bterm getName]" }
    }
    puts "pins: $count signal pins from $::grade_pin_table"
} else {
    place_pin -pin_name clk   -layer M5 -location {4.0 0.0} -force_to_die_boundary
    place_pin -pin_name rst_n -layer M5 -location {6.0 0.0} -force_to_die_boundary

    set_io_pin_constraint -region "left:$north_from-$die_h"  -pin_names [get_ports req0_*]
    set_io_pin_constraint -region "left:0-$south_to"         -pin_names [get_ports req1_*]
    set_io_pin_constraint -region "right:$north_from-$die_h" -pin_names [get_ports rsp0_*]
    set_io_pin_constraint -region "right:0-$south_to"        -pin_names [get_ports rsp1_*]
    set_io_pin_constraint -region "top:*"                -pin_names [get_ports fill_*]
    set_io_pin_constraint -region "bottom:12-$die_w" \
        -pin_names [get_ports {cpl* pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_* test_mode}]
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps are sized by the local current. The macro columns draw four
# fifths of the power, so M5 over them is 91% metal. The west and east
# regions get 62%, and the channels, whose vertical tracks carry the
# read data, get 52%. M7 is given as a count of strap pairs per region,
# so that a small change of a band's width cannot add a strap past the
# 30% limit. The counts give 29% of the tracks: 40% over the bank span,
# where the worst drop sits at the middle data macro of bank 0, 15% over
# the west region, and one pair over the east region, which draws under
# 1% of the power. Each band centres its own straps, and bands keep
# 0.1 um off the macro edges, so that no strap lies on the tips of the
# macros' M4 supply stripes, where no via fits.
set core     [$block getCoreArea]
set core_x0  [um [$core xMin]]
set core_x1  [um [$core xMax]]
set core_h   [um [$core dy]]
set columns {}
foreach bank {0 1} {
    foreach slot {tag data1} {
        set box [[dict get $macros $bank $slot] getBBox]
        lappend columns [list [um [$box xMin]] [um [$box xMax]]]
    }
}
set columns [lsort -real -index 0 $columns]
set clearance 0.1
set bands [list [list $core_x0 [expr {[lindex $columns 0 0] - $clearance}] side]]
foreach column $columns next [lrange $columns 1 end] {
    lassign $column x0 x1
    lappend bands [list [expr {$x0 + $clearance}] [expr {$x1 - $clearance}] column]
    if {$next ne ""} {
        lappend bands [list [expr {$x1 + $clearance}] [expr {[lindex $next 0] - $clearance}] channel]
    }
}
lappend bands [list [expr {[lindex $columns end 1] + $clearance}] $core_x1 east]
set span [list [list $core_x0 [lindex $columns 0 0] west] \
               [list [lindex $columns 0 0] [lindex $columns end 1] span] \
               [list [lindex $columns end 1] $core_x1 east]]

proc band_straps {layer width pitch x0 x1 args} {
    set count [expr {int(($x1 - $x0) / $pitch)}]
    if {$count < 1} return
    set offset [expr {$x0 - $::core_x0 + (($x1 - $x0) - $count * $pitch) / 2.0 + ($pitch / 2.0 - $width) / 2.0}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -number_of_straps $count -snap_to_grid {*}$args
}

set m5_width {column 0.696 channel 0.600 side 0.600 east 0.600}
set m5_pitch {column 1.536 channel 2.304 side 1.920 east 1.920}
# A grade of the block may set its own (flow/settings.tcl, Grade).
if {[info exists ::grade_m5_width]} { set m5_width $::grade_m5_width }
if {[info exists ::grade_m5_pitch]} { set m5_pitch $::grade_m5_pitch }
foreach band $bands {
    lassign $band x0 x1 kind
    band_straps M5 [dict get $m5_width $kind] [dict get $m5_pitch $kind] $x0 $x1
}

set m7_pairs {west 6 span 41 east 1}
foreach band $span {
    lassign $band x0 x1 kind
    set pitch [expr {floor(1e3 * ($x1 - $x0) / [dict get $m7_pairs $kind]) / 1e3}]
    band_straps M7 0.544 $pitch $x0 $x1 -extend_to_boundary
}

# M6 joins M5 to M7, at about 11.5% of its tracks. The current enters at the
# north and south edges, so a pair sits at each edge; without it one rail
# ran 6 um of M7 alone before reaching M5 and dropped 4 mV more.
set m6_pitch 10.4
set m6_count [expr {int(($core_h - 14.0) / $m6_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 1.6 -offset 0.2 -number_of_straps 1 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch $m6_pitch -offset 7.0 -number_of_straps $m6_count -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 1.6 -offset [expr {$core_h - 1.8}] -number_of_straps 1 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
# Cuts 80 nm apart on V6, since the default array breaks the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram_256x128}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -dont_add_pins

# The dense column straps run through the north and south strips, where
# their rail vias would block most M2 to M4 tracks across the column.
# There only every fourth strap keeps its vias down to the rails; the
# straps themselves stay, because they carry the macros' current.
set strip_keep 4
set tech [ord::get_db_tech]
set m5   [$tech findLayer M5]
set macro_boxes {}
dict for {bank slots} $macros {
    dict for {slot inst} $slots { lappend macro_boxes [$inst getBBox] }
}
proc in_strip {x y} {
    foreach box $::macro_boxes {
        if {$y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
    }
    return 1
}
set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m5} continue
            foreach column $columns {
                if {[$wire xMin] >= [dbu [lindex $column 0]] && [$wire xMax] <= [dbu [lindex $column 1]]} {
                    lappend straps [list [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
    set thinned {}
    set index 0
    foreach strap [lsort -integer -index 0 $straps] {
        if {[incr index] % $strip_keep} { lappend thinned $strap }
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set cuts [lsort -unique [lmap box [$wire getViaBoxes] { [$box getTechLayer] getName }]]
            if {[lsearch -regexp $cuts {^V[234]$}] < 0} continue
            set x [$wire xCenter]
            set y [$wire yCenter]
            if {![in_strip $x $y]} continue
            foreach strap $thinned {
                if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
                    odb::dbSBox_destroy $wire
                    incr removed
                    break
                }
            }
        }
    }
}
puts "strip rail vias removed: $removed"

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------
# Each M7 strap gets a pin at its north and at its south end, so that
# the parent feeds the grid at the edges only.
set m7 [[ord::get_db_tech] findLayer M7]
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
            set x0 [$wire xMin]
            set x1 [$wire xMax]
            foreach y [list [$die yMin] [$die yMax]] {
                set y0 [expr {$y == [$die yMin] ? $y : [$core yMax]}]
                set y1 [expr {$y == [$die yMin] ? [$core yMin] : $y}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m7 $x0 $y0 $x1 $y1
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

# ------------------------------------------------------------------
# Report and database
# ------------------------------------------------------------------
set core_w    [um [$core dx]]
set core_h    [um [$core dy]]
set core_area [expr {$core_w * $core_h}]
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "die_um          %.3f x %.3f" $die_w $die_h]
puts $handle [format "core_um         %.3f x %.3f" $core_w $core_h]
puts $handle [format "core_area_um2   %.1f" $core_area]
puts $handle [format "cell_area_um2   %.1f" $cell_area]
puts $handle [format "macro_area_um2  %.1f" $macro_area]
puts $handle [format "tap_area_um2    %.1f" $tap_area]
puts $handle [format "utilization_pct %.2f" [expr {100.0 * $utilization}]]
foreach bank {0 1} {
    foreach slot {tag data0 data1 data2 data3} {
        set inst [dict get $macros $bank $slot]
        set box  [$inst getBBox]
        puts $handle [format "macro %-22s %-3s x %8.3f .. %8.3f  y %8.3f .. %8.3f" \
            [string map {\\ {}} [$inst getName]] [$inst getOrient] \
            [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
}
close $handle
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
    $die_w $die_h $core_w $core_h [expr {100.0 * $utilization}]]

write_db $flow_dir/1_floorplan.odb
