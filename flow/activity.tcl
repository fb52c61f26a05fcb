# ------------------------------------------------------------------
# activity.tcl  Cell models and file list of the workload run
# ------------------------------------------------------------------
# tclsh flow/activity.tcl NETLIST OUTPUT_DIR

package require json

lassign $argv netlist output
if {$output eq "" || ![file exists $netlist]} {
    puts stderr "activity: no netlist $netlist"
    exit 1
}
if {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne ""} {
    set flow_home $env(FLOW_HOME)
} else {
    set flow_home /opt/orfs/flow
}
set model_dir $flow_home/platforms/asap7/verilog/stdcell
set cell_dir  $output/cells
file mkdir $cell_dir

# ------------------------------------------------------------------
# Cell models by flavor
# ------------------------------------------------------------------
# The kit models RVT cells only. The LVT and SLVT cells of the netlist
# behave alike, so their models are copies with the flavor suffix
# changed, written here at run time and never kept in the checkout.
# The copies also lose their specify blocks and cell marks, because
# the simulator records no activity at the pins of a cell. The timing
# checks there drove the delayed copies of the flop inputs, so those
# wires are tied to their pins instead, and the gates that served only
# the timing conditions are dropped. The run is untimed anyway.
set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] != 5} {
    puts stderr "activity: expected five RVT model files in $model_dir, found [llength $sources]"
    exit 1
}
set models {}
foreach source $sources {
    set handle [open $source]
    set text [regsub -all {\n\s*?specify\M.*?\mendspecify} [read $handle] {}]
    set text [regsub -all {\n\s*?// Additional timing wires.*?(?=\nendmodule)} $text {}]
    set text [regsub -all -line {^\s*`(end)?celldefine\s*$} $text {}]
    close $handle
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*wire\s+delayed_} $line]} {
            set line [regsub -all {delayed_([A-Za-z0-9]+)\M} $line {delayed_\1 = \1}]
        }
        lappend lines $line
    }
    set text [join $lines \n]
    foreach flavor {R L SL} {
        set name [string map [list _RVT_ _[dict get {R RVT L LVT SL SLVT} $flavor]_] [file tail $source]]
        set handle [open $cell_dir/$name w]
        puts -nonewline $handle [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavor]
        close $handle
        lappend models $cell_dir/$name
    }
}

# Taps and other cells without pins get empty modules.
set handle [open $netlist]
set physical {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\)\s*;} $line -> cell]} {
        dict set physical $cell 1
    }
}
close $handle
set handle [open $cell_dir/physical_cells.v w]
foreach cell [lsort [dict keys $physical]] {
    puts $handle "module $cell;\nendmodule"
}
close $handle
lappend models $cell_dir/physical_cells.v

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------
# The netlist stands in for the RTL, and the bench still needs the
# package rhea_atu_pkg from it, the first RTL file of the design JSON
# (DESIGN_JSON, design.json unless set).
if {[info exists env(DESIGN_JSON)] && $env(DESIGN_JSON) ne ""} {
    set design_json $env(DESIGN_JSON)
} else {
    set design_json design.json
}
set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle
set bench_files [dict get $design bench files]
set package [lindex [dict get $design files] 0]
if {[file tail $package] ne "rhea_atu_pkg.sv"} {
    puts stderr "activity: the first RTL file of $design_json is $package, not the package"
    exit 1
}

set handle [open $output/workload.f w]
foreach file [concat $models $package $bench_files $netlist] {
    puts $handle [file normalize $file]
}
close $handle
puts "activity: [llength $models] cell models, [llength $bench_files] bench files, netlist $netlist"
