# ------------------------------------------------------------------
# clock_tree.tcl  Insertion delay and skew at every corner
# ------------------------------------------------------------------
# Run in the router's shell from the checkout root, with the database
# in the environment variable DB and the report path in REPORT.

source flow/settings.tcl

set corners        {SS TT FF}
set insertion_max  350.0
set skew_max       80.0

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts "clock tree check: FAIL, no database given in DB"
    exit 1
}
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/clock_tree.txt"}]
file mkdir [file dirname $report]

define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $func_sdc
source $rc_script
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# A routed database is extracted, a placed one estimated as the clock
# tree stage does.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    set spef [file rootname $report].spef
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------
set failures {}
set sinks {}
foreach clock {clk pclk} {
    dict set sinks $clock [all_registers -clock $clock -clock_pins]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict lappend sinks clk [get_pins $name/clk]
}

# A register or macro on the port's own net means that the clock has
# no tree.
set untreed {}
foreach clock {clk pclk} {
    set direct 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            incr direct
        }
    }
    if {$direct} {
        lappend failures "$clock: $direct sinks on the port net, no tree"
        lappend untreed $clock
    }
}

# ------------------------------------------------------------------
# Latency of every sink
# ------------------------------------------------------------------
# The late arrival of the rising edge is read from the timer's own
# report at each corner; a sink that shows none fails the check.
proc late_rise {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} { return "" }
    return $late
}

set handle [open $report w]
puts $handle [format "%-6s %-6s %7s %10s %10s %10s %7s %-30s %s" \
    corner clock sinks min_ps max_ps skew_ps result latest_sink earliest_sink]
foreach corner $corners {
    dict for {clock pins} $sinks {
        set times {}
        set missing 0
        foreach pin $pins {
            set late [late_rise $pin $clock $corner]
            if {$late eq ""} {
                incr missing
                if {$missing <= 5} { lappend failures "$corner $clock: no arrival at [get_full_name $pin]" }
                continue
            }
            lappend times [list $late [get_full_name $pin]]
        }
        if {$missing} { lappend failures "$corner $clock: $missing sinks without an arrival" }
        if {![llength $times]} {
            lappend failures "$corner $clock: no sink timed"
            continue
        }
        set times [lsort -real -index 0 $times]
        lassign [lindex $times 0] low earliest
        lassign [lindex $times end] high latest
        set skew [expr {$high - $low}]
        set ok [expr {$high <= $insertion_max && $skew <= $skew_max && !$missing && $clock ni $untreed}]
        if {!$ok} { lappend failures [format "%s %s: insertion %.1f ps, skew %.1f ps" $corner $clock $high $skew] }
        puts $handle [format "%-6s %-6s %7d %10.1f %10.1f %10.1f %7s %-30s %s" $corner $clock [llength $times] \
            $low $high $skew [expr {$ok ? "PASS" : "FAIL"}] $latest $earliest]
    }
}

# ------------------------------------------------------------------
# Macro clock pins against their feeders
# ------------------------------------------------------------------
# Each macro's clock arrival is given against the mean and the earliest
# arrival of the registers that drive its inputs, at SS and FF. Where the
# settings ask for it (macro_clock_never_late), a macro clocked after
# the mean of its feeders fails the check.
proc macro_feeders {macro_name} {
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

set never_late [expr {[info exists ::macro_clock_never_late] && $::macro_clock_never_late}]
puts $handle ""
puts $handle [format "%-24s %-6s %9s %9s %9s %9s %9s" macro corner macro_ps mean_ps offset earliest offset]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set feeders [macro_feeders $name]
    if {![llength $feeders]} {
        lappend failures "$name: no register drives its inputs"
        continue
    }
    foreach corner {SS FF} {
        set macro [late_rise [get_pins $name/clk] clk $corner]
        set times {}
        foreach feeder $feeders {
            set late [late_rise [get_pins -of_objects [get_cells $feeder] -filter "is_register_clock == 1"] clk $corner]
            if {$late ne ""} { lappend times $late }
        }
        if {$macro eq "" || [llength $times] != [llength $feeders]} {
            lappend failures "$corner $name: clock arrivals missing at the macro or its feeders"
            continue
        }
        set mean     [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        set earliest [tcl::mathfunc::min {*}$times]
        puts $handle [format "%-24s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f" $name $corner $macro $mean \
            [expr {$macro - $mean}] $earliest [expr {$macro - $earliest}]]
        if {$never_late && $macro > $mean} {
            lappend failures [format "%s %s: clocked %.1f ps after the mean of its feeders" $corner $name [expr {$macro - $mean}]]
        }
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
puts $handle ""
puts $handle [format "limits: insertion %.0f ps, skew %.0f ps, every register and macro clock pin" $insertion_max $skew_max]
foreach failure $failures { puts $handle "failure: $failure" }
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $handle "clock tree check: $verdict"
close $handle

set handle [open $report]
puts [read $handle]
close $handle
if {$verdict ne "PASS"} { exit 1 }
