# ------------------------------------------------------------------
# spares.tcl  Reserve of spare-cell clusters for metal-only fixes
# ------------------------------------------------------------------
# Runs between the scan swap and global placement of a level that sets
# spare_cluster (spare/settings_spare.tcl). One cluster stands on each
# point of a grid over the standard-cell regions: the west and east
# regions and the two bank channels between the macro columns, and the
# north and south strips above and below them. Each cluster is one
# abutted run of cells on the row nearest its grid point, placed and
# fixed (FIRM in the database, FIXED in DEF) before the placer spreads
# the logic around it.
#
# Pins (block specification, reserve section):
#   gate inputs and spare D pins   the cluster's TIEHI or TIELO
#   gate outputs                   open
#   spare flop CLK                 the clock's root net, so that the
#                                  tree builder puts it on a leaf net
#   spare flop SE                  scan_en
#   spare flop SI, QN              left to the chain stitch; QN gets a
#                                  net of its own for it
# Spare gates, tie cells and tie nets are kept from repair and resizing
# (dont_touch). The flops stay free for the stitch, the tree and the
# hold buffers on their scan links.

source flow/settings.tcl
load_stage SS $flow_dir/2_scan_swap.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um  {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

foreach name {spare_cluster spare_tie_high spare_flops spare_strip_flops spare_span_rows spare_strip_columns
              spare_band_pitch spare_vt} {
    if {![info exists ::$name]} { error "spares: setting $name is missing" }
}

# ------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------
proc master {type} {
    set found [$::db findMaster ${type}_ASAP7_75t_$::spare_vt]
    if {$found eq "NULL"} { error "spares: no master ${type}_ASAP7_75t_$::spare_vt" }
    return $found
}
foreach {type count} $spare_cluster { master $type }
set flop_master  [master [lindex $spare_flops 0]]
set tielo_master [master TIELOx1]
set tiehi_master [master TIEHIx1]

# The output and input pins of a master, by signal direction
proc pins_of {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend names [$mterm getName] }
    }
    return $names
}

# ------------------------------------------------------------------
# Standard-cell regions
# ------------------------------------------------------------------
# The macros stand in columns; the core between the columns (the bank
# channels), west and east of them (the regions) holds cells over the
# macros' height, and the strips above and below hold cells over the
# whole width. Bands narrower than 5 um (the bank gap) hold no rows.
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

set macro_boxes {}
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {![llength $macro_boxes]} { error "spares: the design has no macros to lay the grid between" }
foreach box [lsort -real -index 0 $macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {[llength $columns] && $x0 < [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    } else {
        lappend columns [list $x0 $x1]
    }
}
set span_y0 [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
set span_y1 [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]

set bands {}
set from $core_x0
foreach column $columns {
    lassign $column x0 x1
    if {$x0 - $from >= 5.0} { lappend bands [list $from [expr {$x0 - $macro_halo}]] }
    set from [expr {$x1 + $macro_halo}]
}
if {$core_x1 - $from >= 5.0} { lappend bands [list $from $core_x1] }

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------
# Over the macros' height, each band gets round(width / pitch) columns,
# at least one, at the centres of equal parts, and spare_span_rows rows.
# Each strip gets one row of spare_strip_columns points across the core.
# A point is {x y region}; the south strip's points carry the clock
# pairs of spare_strip_flops as well.
set points {}
set span_pitch [expr {($span_y1 - $span_y0) / $spare_span_rows}]
foreach band $bands {
    lassign $band x0 x1
    set count [expr {max(1, round(($x1 - $x0) / $spare_band_pitch))}]
    set step  [expr {($x1 - $x0) / $count}]
    for {set row 0} {$row < $spare_span_rows} {incr row} {
        for {set column 0} {$column < $count} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $step}] \
                                 [expr {$span_y0 + ($row + 0.5) * $span_pitch}] span]
        }
    }
}
set step [expr {($core_x1 - $core_x0) / $spare_strip_columns}]
foreach {region y0 y1} [list south $core_y0 $span_y0 north $span_y1 $core_y1] {
    for {set column 0} {$column < $spare_strip_columns} {incr column} {
        lappend points [list [expr {$core_x0 + ($column + 0.5) * $step}] [expr {($y0 + $y1) / 2.0}] $region]
    }
}

# ------------------------------------------------------------------
# Free row intervals
# ------------------------------------------------------------------
# Each row's free intervals in dbu, after the taps, the end caps and any
# cluster already placed; a row within the macro halo is left out.
proc in_halo {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x1 > $mx0 - $::macro_halo && $x0 < $mx1 + $::macro_halo &&
            $y1 > $my0 - $::macro_halo && $y0 < $my1 + $::macro_halo} { return 1 }
    }
    return 0
}

# Rows are indexed by their place in the core's row grid, so that each
# placed cell is taken from the rows it overlaps only.
set rows {}
set row_step {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend row_step [expr {([$box yMin] - [$core yMin]) / $row_height}] [llength $rows]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list [list [$box xMin] [$box xMax]]]]
}

proc take {index x0 x1} {
    set free {}
    foreach piece [lindex $::rows $index 5] {
        lassign $piece a b
        if {$x1 <= $a || $x0 >= $b} { lappend free $piece; continue }
        if {$x0 > $a} { lappend free [list $a $x0] }
        if {$x1 < $b} { lappend free [list $x1 $b] }
    }
    lset ::rows $index 5 $free
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set first [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set last  [expr {([$box yMax] - [$core yMin] - 1) / $row_height}]
    for {set step $first} {$step <= $last} {incr step} {
        if {![dict exists $row_step $step]} continue
        foreach index [dict get $row_step $step] {
            lassign [lindex $rows $index] row rx0 ry0 rx1 ry1
            if {[$box yMax] <= $ry0 || [$box yMin] >= $ry1} continue
            take $index [$box xMin] [$box xMax]
        }
    }
}

# ------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------
# West to east: TIELO, the gates tied low, the flops, the gates tied
# high, TIEHI, so that each tie cell sits beside its loads.
proc cluster_cells {region} {
    set low  {}
    set high {}
    foreach {type count} $::spare_cluster {
        for {set k 0} {$k < $count} {incr k} {
            set item [list [string tolower $type]_$k [master $type] $type]
            if {$type in $::spare_tie_high} { lappend high $item } else { lappend low $item }
        }
    }
    set flops {}
    set pairs [list clk [lindex $::spare_flops 1]]
    if {$region eq "south"} { lappend pairs {*}$::spare_strip_flops }
    foreach {clock count} $pairs {
        for {set k 0} {$k < $count} {incr k} {
            lappend flops [list ff_${clock}_$k $::flop_master flop $clock]
        }
    }
    concat [list [list tielo $::tielo_master tielo]] $low $flops $high [list [list tiehi $::tiehi_master tiehi]]
}

proc cluster_width {cells} {
    set width 0
    foreach cell $cells { incr width [[lindex $cell 1] getWidth] }
    return $width
}

# The nearest legal start, in dbu, for a cluster of WIDTH around the
# point: rows by distance from the point's y, and in each row the free
# interval position nearest the point's x, on the site grid, inside the
# point's band (span points) or anywhere across the row (strip points).
proc find_place {x y width band_x0 band_x1} {
    set best {}
    for {set index 0} {$index < [llength $::rows]} {incr index} {
        lassign [lindex $::rows $index] row rx0 ry0 rx1 ry1 free
        set dy [expr {abs(($ry0 + $ry1) / 2.0 - $y)}]
        if {$dy > 8.0 * $::dbu} continue
        set site [[$row getSite] getWidth]
        foreach piece $free {
            lassign $piece a b
            set a [expr {max($a, $band_x0)}]
            set b [expr {min($b, $band_x1)}]
            if {$b - $a < $width} continue
            set want [expr {round($x - $width / 2.0)}]
            set start [expr {min(max($want, $a), $b - $width)}]
            set start [expr {$rx0 + int(ceil(double($start - $rx0) / $site)) * $site}]
            if {$start + $width > $b} { set start [expr {$start - $site}] }
            if {$start < $a} continue
            if {[in_halo [um $start] [um $ry0] [um [expr {$start + $width}]] [um $ry1]]} continue
            set cost [expr {abs($start + $width / 2.0 - $x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $start] }
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "spares: scan_en has no net" }
set clock_net {}
foreach clock {clk pclk} {
    set net [[$block findBTerm $clock] getNet]
    if {$net eq "NULL"} { error "spares: port $clock has no net" }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {!$flops} { error "spares: no scan flop is clocked from the net of port $clock" }
    dict set clock_net $clock $net
}

# spares.txt lists the clusters and spare_cells.txt every cell as it
# was inserted: the reserve check compares the final layout with it.
set report [open $report_dir/spares.txt w]
puts $report "# cluster region grid_x grid_y x y row_orient cells"
set record [open $report_dir/spare_cells.txt w]
puts $record "# cell master x_dbu y_dbu orient clock"
set index 0
set placed_cells 0
set area 0.0
foreach point $points {
    lassign $point gx gy region
    set cells [cluster_cells $region]
    set width [cluster_width $cells]
    set band_x0 [$core xMin]
    set band_x1 [$core xMax]
    if {$region eq "span"} {
        foreach band $bands {
            if {$gx >= [lindex $band 0] && $gx <= [lindex $band 1]} {
                set band_x0 [dbu [lindex $band 0]]
                set band_x1 [dbu [lindex $band 1]]
            }
        }
    }
    set found [find_place [dbu $gx] [dbu $gy] $width $band_x0 $band_x1]
    if {$found eq ""} { error [format "spares: no row near (%.1f, %.1f) holds a cluster of %.2f um" $gx $gy [um $width]] }
    lassign $found cost row_index x
    lassign [lindex $rows $row_index] row rx0 ry0
    set orient [$row getOrient]
    set prefix [format "spare_c%02d" $index]

    set low  [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    foreach net [list $low $high] { $net setSigType SIGNAL }

    set x0 $x
    foreach cell $cells {
        lassign $cell suffix master type clock
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $x $ry0
        $inst setPlacementStatus FIRM
        puts $record [format "%s %s %d %d %s %s" [$inst getName] [$master getName] $x $ry0 $orient \
            [expr {$type eq "flop" ? $clock : "-"}]]
        incr x [$master getWidth]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr placed_cells
        switch $type {
            tielo { [$inst findITerm [lindex [pins_of $master OUTPUT] 0]] connect $low; $inst setDoNotTouch 1 }
            tiehi { [$inst findITerm [lindex [pins_of $master OUTPUT] 0]] connect $high; $inst setDoNotTouch 1 }
            flop {
                [$inst findITerm D]   connect $low
                [$inst findITerm SE]  connect $scan_en
                [$inst findITerm CLK] connect [dict get $clock_net $clock]
                set q [odb::dbNet_create $block ${prefix}_${suffix}_qn]
                [$inst findITerm QN] connect $q
            }
            default {
                set tie [expr {$type in $::spare_tie_high ? $high : $low}]
                foreach pin [pins_of $master INPUT] { [$inst findITerm $pin] connect $tie }
                $inst setDoNotTouch 1
            }
        }
    }
    # The tie nets are kept once every pin is on them.
    foreach net [list $low $high] { $net setDoNotTouch 1 }
    take $row_index $x0 $x
    puts $report [format "%s %-5s %7.2f %7.2f %8.3f %8.3f %-2s %d" $prefix $region $gx $gy [um $x0] [um $ry0] \
        $orient [llength $cells]]
    incr index
}
close $report
close $record
global_connect

puts [format "spares: %d clusters, %d cells, %.1f um2" $index $placed_cells $area]
write_db $flow_dir/2_spares.odb
