# ------------------------------------------------------------------
# route_congestion.tcl  Congestion figures of the saved global routes
# ------------------------------------------------------------------
# An empty incremental session has laypnr print the table of the routes
# in the database, and write their report, without routing anything
# again. Its lines become the dict ::congestion; a line that is missing
# or not understood stops the caller.

global_route -start_incremental
utl::redirectStringBegin
global_route -end_incremental -verbose -congestion_report_file $::congestion_report
set text [utl::redirectStringEnd]
puts -nonewline $text

# A database without global routes prints an empty table, which must
# not pass as a route without overflow.
if {![regexp -line {GRT-0014\] Routed nets: (\d+)} $text -> routed] || $routed == 0} {
    error "the database holds no global routes"
}

set layers {}
foreach {line name resource demand usage max_h max_v overflow} [regexp -all -line -inline \
        {^(M\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text] {
    dict set layers $name [dict create resource $resource demand $demand usage $usage \
        max_h $max_h max_v $max_v overflow $overflow]
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> total]} {
    error "no congestion table in the global route's output"
}
if {![dict size $layers]} { error "the congestion table holds no layer" }

if {[regexp -line {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$} $text \
        -> edges tracks rest]} {
    if {[string match "all have free tracks*" $rest]} {
        set short 0
    } elseif {![regexp {(\d+)[^0-9]*short} $rest -> short]} {
        error "overflow line not understood: $rest"
    }
} elseif {$total == 0} {
    lassign {0 0 0} edges tracks short
} else {
    error "no overflow line in the global route's output"
}
if {$tracks != $total} { error "overflow of $tracks tracks against a table total of $total" }

if {![regexp -line {GRT-9011\] Tightest area \(([0-9.]+), ([0-9.]+)\) \(([0-9.]+), ([0-9.]+)\) um: (\d+)% .*; ([0-9.]+)% of the die is above 100%} \
        $text -> x0 y0 x1 y1 fill above]} {
    error "no tightest area in the global route's output"
}

if {$tracks > 0 && ![file exists $::congestion_report]} { error "no gcell report for $tracks tracks of overflow" }

set ::congestion [dict create layers $layers edges $edges tracks $tracks short $short \
    area [list $x0 $y0 $x1 $y1] area_fill $fill above_full $above]
