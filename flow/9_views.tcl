# ------------------------------------------------------------------
# 9_views.tcl  Hand-off views of the routed block
# ------------------------------------------------------------------
# Run in the router's shell with VIEW_CORNER for one corner's Liberty
# and SPEF, VIEW_MODE for one mode's SDC, or neither for the LEF and
# the netlist.

source flow/settings.tcl
set start [clock seconds]

set view_db     [setting DB $flow_dir/7_eco.odb]
set view_dir    [setting VIEW_DIR build/views]
set view_corner [setting VIEW_CORNER ""]
set view_mode   [setting VIEW_MODE ""]
file mkdir $view_dir

if {$view_corner ne "" && $view_mode ne ""} { error "set VIEW_CORNER or VIEW_MODE, not both" }
if {![file exists $view_db]} { error "no database $view_db" }

# ------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------
if {$view_corner eq "" && $view_mode eq ""} {
    read_db $view_db

    # Every layer up to M7 is blocked over the core, so the chip's wires
    # reach the block at its pins only.
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/$design_top.v
    puts [format "views: abstract and netlist, %d s" [expr {[clock seconds] - $start}]]
    exit
}

# ------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------
# Port delays count from the register nearest the mean clock arrival,
# which is found at the slow corner with its extracted parasitics.
if {$view_mode ne ""} {
    set mode_sdcs [dict create func $func_sdc shift [setting SHIFT_SDC constraints/rhea_atu_shift.sdc]]
    set mode_sdc  [dict get $mode_sdcs $view_mode]
    foreach lib [corner_libs SS] { read_liberty $lib }
    read_db $view_db
    source $rc_script
    read_spef $view_dir/${design_top}_SS.spef
    set ::clock_tree_built 1
    read_constraints $mode_sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/${design_top}_$view_mode.sdc
    puts [format "views: %s constraints, %d s" $view_mode [expr {[clock seconds] - $start}]]
    exit
}

# ------------------------------------------------------------------
# Constraints for the timing model
# ------------------------------------------------------------------
# write_timing_model adds the clock port's driving cell into every
# arc, so the model is timed from copies of the func SDC and the
# common SDC without their set_driving_cell lines.
set model_sdc_dir $view_dir/sdc/$view_corner
file mkdir $model_sdc_dir
foreach sdc [list $func_sdc [file join [file dirname $func_sdc] rhea_atu_common.sdc]] {
    set handle [open $sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set handle [open $model_sdc_dir/[file tail $sdc] w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
}

# ------------------------------------------------------------------
# Timing model and parasitics of one corner
# ------------------------------------------------------------------
# The corner is loaded alone, because a model written with several
# corners loaded carries slow-corner figures into the fast one.
foreach lib [corner_libs $view_corner] { read_liberty $lib }
read_db $view_db
set ::clock_tree_built 1
read_constraints $model_sdc_dir/[file tail $func_sdc]
set_propagated_clock [all_clocks]
source $rc_script

# The derived rules hold one RC model, so every corner's SPEF comes
# from the same extraction.
set spef $view_dir/${design_top}_$view_corner.spef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name ${design_top}_$view_corner -cell_name $design_top \
    $view_dir/${design_top}_$view_corner.lib
puts [format "views: %s timing model and parasitics, %d s" $view_corner [expr {[clock seconds] - $start}]]
