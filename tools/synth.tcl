# ------------------------------------------------------------------
# synth.tcl  gatesyn script for the rhea_atu netlist
# ------------------------------------------------------------------
# Run from the checkout root:
#   gatesyn tools/synth.tcl DESIGN_JSON SDC OUT_DIR

lassign $argv design_json sdc_file out_dir
source flow/settings.tcl
file mkdir $out_dir

# ------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------
# gatesyn's Tcl has no json package, so design.json is read by a small
# recursive parser into dicts and lists.
proc json_value {text indexVar} {
    upvar $indexVar i
    regexp -start $i -indices {\S} $text at
    set i [lindex $at 0]
    set c [string index $text $i]
    switch -- $c {
        "\{" {
            set result [dict create]
            incr i
            while 1 {
                regexp -start $i -indices {\S} $text at
                set i [lindex $at 0]
                if {[string index $text $i] eq "\}"} { incr i; return $result }
                if {[string index $text $i] eq ","} { incr i; continue }
                set key [json_value $text i]
                regexp -start $i -indices {:} $text at
                set i [expr {[lindex $at 0] + 1}]
                dict set result $key [json_value $text i]
            }
        }
        "\[" {
            set result {}
            incr i
            while 1 {
                regexp -start $i -indices {\S} $text at
                set i [lindex $at 0]
                if {[string index $text $i] eq "\]"} { incr i; return $result }
                if {[string index $text $i] eq ","} { incr i; continue }
                lappend result [json_value $text i]
            }
        }
        "\"" {
            regexp -start $i -indices {"((?:[^"\\]|\\.)*)"} $text all body
            set i [expr {[lindex $all 1] + 1}]
            return [subst -nocommands -novariables [string range $text {*}$body]]
        }
        default {
            regexp -start $i -indices {[-+0-9.eEa-z]+} $text token
            set i [expr {[lindex $token 1] + 1}]
            set word [string range $text {*}$token]
            return [expr {$word eq "null" ? "" : $word}]
        }
    }
}

set handle [open $design_json]
set text [read $handle]
close $handle
set position 0
set design [json_value $text position]
set top [dict get $design top]
if {$top ne $design_top} { error "design.json names top $top, the flow expects $design_top" }

# ------------------------------------------------------------------
# Libraries and settings
# ------------------------------------------------------------------
set_thread_count $threads
foreach lib [corner_libs SS] { read_liberty $lib }
set_dont_use $synth_dont_use_cells
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
flow_source $rc_script

# Registers keep their names, polarity and equal twins so that the
# register-level checks against the RTL can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Flat names keep the RTL's instance paths (u_bank0/u_tag/u_sram).
set_flatten_separator /

# Each SLVT cell counts as 12% larger than its LVT twin, which keeps
# SLVT to the late paths.
set_layout_estimate -figures {leak_price 0.12}

# ------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------
set options [list -top $top]
if {[dict exists $design inc]} {
    foreach folder [dict get $design inc] { lappend options -include $folder }
}
if {[dict exists $design defines]} {
    foreach define [dict get $design defines] { lappend options -define $define }
}
read_rtl {*}$options {*}[dict get $design files]
link_design $top

# The port budgets source a file installed with the sign-off tool.
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results             > $out_dir/results.txt
report_estimate            > $out_dir/estimate.txt
report_cell_usage -flat    > $out_dir/cells.txt
report_checks -path_count 4 > $out_dir/paths.txt
