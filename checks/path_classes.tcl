# ------------------------------------------------------------------
# path_classes.tcl  Worst slack of each path class at one corner
# ------------------------------------------------------------------
# Run in the router's shell from the checkout root with CORNER (SS or
# FF), the routed database in DB, that corner's SPEF in SPEF and the
# report folder in REPORT. With SPEF set to "placement", DB is a placed
# database, read with the placement's parasitic estimate and ideal
# clocks.

source flow/settings.tcl
set start [clock seconds]

set corner     [setting CORNER SS]
set class_db   [setting DB $flow_dir/7_eco.odb]
set class_spef [setting SPEF [setting VIEW_DIR build/views]/${design_top}_$corner.spef]
set class_dir  [setting REPORT $report_dir]
set report     $class_dir/path_classes_$corner.txt

# Setup is judged at SS and hold at FF
set analyses {SS max FF min}

# A failed run leaves no report of an earlier one behind
file delete -force $report

set on_placement [expr {$class_spef eq "placement"}]
set files [list database $class_db]
if {!$on_placement} { lappend files SPEF $class_spef }
foreach {label file} $files {
    if {![file exists $file]} {
        puts "path classes: FAIL, no $label $file"
        exit 1
    }
}
if {![dict exists $analyses $corner]} {
    puts "path classes: FAIL, corner $corner is not one of [dict keys $analyses]"
    exit 1
}
set analysis [dict get $analyses $corner]
set check    [dict get {max setup min hold} $analysis]

# ------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------
# Each class is one or more searches, and each search gives object
# patterns to -from, -through and -to. Every pattern must name an
# object and every search must find a path. Hold is a false path for
# the classes marked hold_false, so there a search must find a setup
# path and no hold path.
# Ports and macro pins
set request_ports {
    req0_valid req0_addr[*] req0_job[*] req0_tag[*]
    req1_valid req1_addr[*] req1_job[*] req1_tag[*]
}
set response_ports {
    rsp0_valid rsp0_tag[*] rsp0_status[*] rsp0_node[*] rsp0_route[*] rsp0_paddr[*] rsp0_epoch[*]
    rsp1_valid rsp1_tag[*] rsp1_status[*] rsp1_node[*] rsp1_route[*] rsp1_paddr[*] rsp1_epoch[*]
}
set fill_in_ports {
    fill_req_ready fill_rsp_valid fill_rsp_id[*] fill_rsp_job[*] fill_rsp_vnode[*] fill_rsp_fault
    fill_rsp_node[*] fill_rsp_route[*] fill_rsp_base[*] fill_rsp_size[*]
}
set fill_out_ports {fill_req_valid fill_req_id[*] fill_req_job[*] fill_req_vnode[*] fill_rsp_ready}
set macro_controls {u_bank*/u_*/u_sram/addr_in* u_bank*/u_*/u_sram/ce_in u_bank*/u_*/u_sram/we_in}
set macro_inputs   [concat $macro_controls u_bank*/u_*/u_sram/wd_in*]

# Name, description, hold rule and searches
set classes [list \
    request_in "Request inputs (west) to the stage 0 registers" {} [list \
        [list -from [list ports $request_ports] \
              -to {pins {g_port*.u_front_end/stage0_*/D g_port*.u_front_end/u_gate_stage0/u_icg/ENA}}]] \
    request_ready "Request ready outputs (west)" {} [list \
        {-to {ports {req0_ready req1_ready}}}] \
    stage4_macro "Stage 4 arbitration to the macro address and control pins" {} [list \
        [list -to [list pins $macro_controls]]] \
    stage5_read "Macro read data to the stage 5 capture registers" {} [list \
        {-from {cells {u_bank*/u_*/u_sram}} -through {pins {u_bank*/u_*/u_sram/rd_out*}} \
         -to {pins {u_bank*/u_read/stage5_tag_word*/D u_bank*/u_read/stage5_data_word*/D}}}] \
    stage6_tag "Stage 6 tag correction, compare and data syndromes" {} [list \
        {-from {cells {u_bank*/u_read/stage5_*}} -to {pins {u_bank*/u_read/stage6_*/D}}}] \
    stage7_way "Stage 7 way select and data correction" {} [list \
        {-from {cells {u_bank*/u_read/stage6_*}} -to {pins {u_bank*/u_read/result*/D}}}] \
    stage8_response "Stage 8 window add and bounds check into the response register" {} [list \
        {-from {cells {u_bank*/u_read/result*}} -to {pins {g_port*.u_request_table/response*/D}}}] \
    stage8_entry "Stage 8 window add into the request-table entries" {} [list \
        {-from {cells {u_bank*/u_read/result*}} -to {pins {g_port*.u_request_table/g_entry*.stored*/D}}}] \
    response_out "Response register to the response outputs (east)" {} [list \
        [list -from {cells {g_port*.u_request_table/response*}} -to [list ports $response_ports]]] \
    response_ready "Response ready inputs (east)" {} [list \
        {-from {ports {rsp0_ready rsp1_ready}}}] \
    north "Walk request and fill ports (north)" {} [list \
        [list -from [list ports $fill_in_ports]] \
        [list -to [list ports $fill_out_ports]]] \
    completion "Completion ports (south)" {} [list \
        {-from {ports {cpl0_valid cpl0_epoch[*] cpl1_valid cpl1_epoch[*]}}} \
        {-to {ports {cpl0_ready cpl1_ready}}}] \
    apb "APB port (south, pclk)" {} [list \
        {-from {ports {paddr[*] psel penable pwrite pwdata[*]}}} \
        {-to {ports {prdata[*] pready pslverr}}}] \
    handshake "clk and pclk handshake bounds" hold_false [list \
        {-from {clocks clk} -to {clocks pclk}} \
        {-from {clocks pclk} -to {clocks clk}}] \
    reset_assert "Reset assertion bounds from rst_n and presetn" hold_false [list \
        {-from {ports rst_n}} \
        {-from {ports presetn}}] \
    scan_links "Scan chain links, timed in the func mode too" {} [list \
        {-to {pins {*/SI}}}] \
    whole "Whole design, every path group" {} [list {}] \
]

# ------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------
# The SPEF is read before the constraints, because the port delays
# count from the register nearest the mean clock arrival.
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $class_db
source $rc_script
if {$on_placement} {
    read_constraints $func_sdc
    estimate_parasitics -placement
} else {
    read_spef $class_spef
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
}

set failures {}

# ------------------------------------------------------------------
# Parasitic annotation
# ------------------------------------------------------------------
# A driver without parasitics is accepted only where its net has no
# load, such as an unused adder carry or macro read bit. Input ports
# count as drivers.
if {$on_placement} {
    set text ""
} else {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
}
set counts [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text]
if {$on_placement} {
    # The estimate covers every net, so there is no annotation to read.
} elseif {[llength $counts] != 6} {
    lappend failures "cannot read the parasitic annotation report"
} else {
    set partial [lindex $counts 4]
    if {$partial} { lappend failures "$partial drivers with part of their parasitics" }
    set unannotated_loaded 0
    set listed 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} {
            lappend failures "unannotated driver $name not found in the design"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            incr unannotated_loaded
            if {$unannotated_loaded <= 5} { lappend failures "no parasitics on the loaded net of $name" }
        }
    }
    if {$unannotated_loaded > 5} {
        lappend failures "[expr {$unannotated_loaded - 5}] more loaded nets without parasitics"
    }
    if {$listed != [lindex $counts 1] + $partial} {
        lappend failures "the annotation report lists $listed drivers, not [expr {[lindex $counts 1] + $partial}]"
    }
    set unannotated [lindex $counts 1]
}

# ------------------------------------------------------------------
# Searches
# ------------------------------------------------------------------
# Timer objects of one search
proc search_options {class search} {
    set options {}
    foreach {option target} $search {
        lassign $target kind patterns
        foreach pattern $patterns {
            if {![llength [get_$kind -quiet $pattern]]} {
                lappend ::failures "$class: $option $kind $pattern names nothing"
            }
        }
        lappend options $option [get_$kind -quiet $patterns]
    }
    return $options
}

# Endpoint count and worst path end
proc worst_paths {side options} {
    set ends [find_timing_paths -path_delay $side {*}$options -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    list [llength $ends] [lindex $ends 0]
}

# Rows of the table
set rows {}
set worst_end ""
foreach {class description hold_rule searches} $classes {
    set count 0
    set best ""
    foreach search $searches {
        set options [search_options $class $search]
        if {$analysis eq "min" && $hold_rule eq "hold_false"} {
            lassign [worst_paths max $options] setup_count
            lassign [worst_paths min $options] hold_count
            if {!$setup_count} { lappend failures "$class: no setup path for $search" }
            if {$hold_count} { lappend failures "$class: $hold_count hold paths where hold is a false path" }
            continue
        }
        lassign [worst_paths $analysis $options] found path_end
        if {!$found} {
            lappend failures "$class: no $check path for [expr {$search eq {} ? {the design} : $search}]"
            continue
        }
        incr count $found
        if {$best eq "" || [get_property $path_end slack] < [get_property $best slack]} { set best $path_end }
    }
    if {$best ne ""} {
        lappend rows [list $class [format %.1f [get_property $best slack]] $count \
            [get_full_name [get_property $best endpoint]] [get_full_name [get_property $best startpoint]]]
        if {$class eq "whole"} { set worst_end $best }
    } elseif {$hold_rule eq "hold_false" && $analysis eq "min"} {
        lappend rows [list $class "false" $count - -]
    } else {
        lappend rows [list $class "none" 0 - -]
    }
}

# ------------------------------------------------------------------
# Worst path of the corner
# ------------------------------------------------------------------
# The excerpt keeps the start, end, latency, pessimism, check and
# slack lines of the timer's report, and fills up to twelve lines with
# the largest delays of the data path.
set excerpt {}
set macro_lines {}
if {$worst_end eq ""} {
    lappend failures "no worst path for the whole design"
} else {
    set from [get_property $worst_end startpoint]
    set to   [get_property $worst_end endpoint]
    with_output_to_variable text [list report_checks -path_delay $analysis -from $from -to $to -digits 1]
    set kept {}
    set stages {}
    set slack ""
    set index 0
    foreach line [split $text "\n"] {
        incr index
        if {[regexp {^(Startpoint|Endpoint): |clock network delay|reconvergence|output external delay|max_delay|min_delay} $line]
            || [regexp {(library|clock gating) (setup|hold|recovery|removal) time} $line]} {
            lappend kept [list $index $line]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
            lappend kept [list $index $line]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+\S+} $line -> delay]} {
            lappend stages [list $index $line $delay]
        }
    }
    # Largest delays in path order
    set room    [expr {max(0, 12 - [llength $kept])}]
    set largest [lrange [lsort -real -decreasing -index 2 $stages] 0 [expr {$room - 1}]]
    foreach entry [lsort -integer -index 0 [concat $kept $largest]] { lappend excerpt [lindex $entry 1] }
    if {$slack eq "" || [llength $stages] == 0} {
        lappend failures "cannot read the report of the worst path"
    } elseif {abs($slack - [get_property $worst_end slack]) > 0.1} {
        lappend failures "the worst path's report gives $slack ps, the search [get_property $worst_end slack] ps"
    }

    # The macros' Liberty is typical only, so a hold figure at a macro
    # pin is an estimate.
    if {$analysis eq "min"} {
        if {[$to is_top_level_port]} {
            set macro "no, output port"
        } else {
            set master [[sta::sta_to_db_inst [$to instance]] getMaster]
            set macro  [expr {[$master isBlock] ? "yes, an estimate" : "no, [$master getName]"}]
        }
        lassign [worst_paths min [list -to [get_pins $macro_inputs]]] found macro_end
        lappend macro_lines "worst FF hold endpoint is a macro input pin: $macro ([get_full_name $to])"
        if {!$found} {
            lappend failures "no hold path to a macro input pin"
        } else {
            lappend macro_lines [format "worst FF hold at a macro input pin: %.1f ps at %s, an estimate" \
                [get_property $macro_end slack] [get_full_name [get_property $macro_end endpoint]]]
        }
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
file mkdir $class_dir
set handle [open $report w]
if {$on_placement} {
    puts $handle "Worst $check slack of each path class at $corner in the func mode, from the placed database"
    puts $handle "below, its parasitic estimate and ideal clocks. Slack is in ps. Endpoints counts the endpoints of the class."
} else {
    puts $handle "Worst $check slack of each path class at $corner in the func mode, from the routed database"
    puts $handle "and the extracted parasitics below. Slack is in ps. Endpoints counts the endpoints of the class."
}
puts $handle ""
puts $handle "database  $class_db"
puts $handle "spef      $class_spef"
if {[info exists unannotated]} {
    puts $handle "drivers without parasitics  $unannotated, $unannotated_loaded of them with a load"
}
puts $handle ""
puts $handle "Classes"
foreach {class description hold_rule searches} $classes {
    puts $handle [format "  %-16s %s" $class $description]
}
puts $handle ""
puts $handle [format "%-16s %8s %9s  %-62s %s" class slack_ps endpoints endpoint startpoint]
foreach row $rows {
    puts $handle [format "%-16s %8s %9s  %-62s %s" {*}$row]
}
puts $handle ""
puts $handle "Worst $check path at $corner"
foreach line $excerpt { puts $handle "  $line" }
foreach line $macro_lines { puts $handle $line }
puts $handle ""
foreach failure $failures { puts $handle "failure: $failure" }
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $handle [format "path classes %s: %s, %d classes, %d s" $corner $verdict [expr {[llength $classes] / 4}] \
    [expr {[clock seconds] - $start}]]
close $handle

set handle [open $report]
puts [read $handle]
close $handle
if {$verdict ne "PASS"} { exit 1 }
