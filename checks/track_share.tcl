# ------------------------------------------------------------------
# track_share.tcl  Grid share of M6 and M7 tracks in the core
# ------------------------------------------------------------------
# Run in the router's shell from the checkout root, with the database
# in the environment variable DB and the report path in REPORT.

source flow/settings.tcl

set limits {M6 12.0 M7 30.0}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "track share: FAIL, no database given in DB"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/track_share.txt"}]
file mkdir [file dirname $report]

# Each track of a layer in the core is covered where a supply shape,
# widened on every side by the layer's minimum spacing, lies across it.
proc layer_share {layer_name} {
    global block tech core
    set layer    [$tech findLayer $layer_name]
    set spacing  [$layer getSpacing]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set across_lo [$core xMin]; set across_hi [$core xMax]
        set along_lo  [$core yMin]; set along_hi  [$core yMax]
    } else {
        set across_lo [$core yMin]; set across_hi [$core yMax]
        set along_lo  [$core xMin]; set along_hi  [$core xMax]
    }

    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "$layer_name has no tracks" }
    set tracks {}
    foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        if {$position >= $across_lo && $position <= $across_hi} { lappend tracks $position }
    }
    if {[llength $tracks] < 2} { error "$layer_name has no tracks in the core" }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]

    set shapes 0
    array set covered {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set boxes {}
                if {[$wire isVia]} {
                    foreach box [$wire getViaBoxes] {
                        if {[$box getTechLayer] eq $layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                    }
                } elseif {[$wire getTechLayer] eq $layer} {
                    lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    incr shapes
                    if {$vertical} {
                        set a0 [expr {$x0 - $spacing}]; set a1 [expr {$x1 + $spacing}]
                        set b0 [expr {max($y0 - $spacing, $along_lo)}]; set b1 [expr {min($y1 + $spacing, $along_hi)}]
                    } else {
                        set a0 [expr {$y0 - $spacing}]; set a1 [expr {$y1 + $spacing}]
                        set b0 [expr {max($x0 - $spacing, $along_lo)}]; set b1 [expr {min($x1 + $spacing, $along_hi)}]
                    }
                    if {$b1 <= $b0} continue
                    set low  [expr {max(0, int(ceil(double($a0 - $first) / $pitch)))}]
                    set high [expr {min([llength $tracks] - 1, int(floor(double($a1 - $first) / $pitch)))}]
                    for {set index $low} {$index <= $high} {incr index} {
                        lappend covered($index) [list $b0 $b1]
                    }
                }
            }
        }
    }
    if {$shapes == 0} { error "$layer_name holds no supply shapes" }

    set length 0
    foreach index [array names covered] {
        set end -1
        foreach span [lsort -integer -index 0 $covered($index)] {
            lassign $span lo hi
            if {$lo > $end} {
                incr length [expr {$hi - $lo}]
                set end $hi
            } elseif {$hi > $end} {
                incr length [expr {$hi - $end}]
                set end $hi
            }
        }
    }
    set total [expr {double([llength $tracks]) * ($along_hi - $along_lo)}]
    return [list [expr {100.0 * $length / $total}] [llength $tracks] $shapes]
}

# ------------------------------------------------------------------
# Shares against the limits
# ------------------------------------------------------------------
set failed 0
set handle [open $report w]
puts $handle [format "%-6s %8s %8s %8s %8s  %s" layer share_pct limit_pct tracks shapes result]
dict for {layer limit} $limits {
    if {[catch {layer_share $layer} result]} {
        puts $handle [format "%-6s %8s %8.1f %8s %8s  FAIL (%s)" $layer - $limit - - $result]
        set failed 1
        continue
    }
    lassign $result share tracks shapes
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts $handle [format "%-6s %8.2f %8.1f %8d %8d  %s" $layer $share $limit $tracks $shapes $verdict]
}
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
puts "track share: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
