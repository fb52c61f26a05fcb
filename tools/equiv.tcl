# ------------------------------------------------------------------
# equiv.tcl  eqcheck of a layout netlist against the RTL
# ------------------------------------------------------------------
# Run from the checkout root:
#   tclsh tools/equiv.tcl DESIGN_JSON NETLIST STAGES_DIR OUT_DIR

package require json

lassign $argv design_json netlist stages_dir out_dir
source flow/settings.tcl

set eqcheck  [setting EQCHECK eqcheck]
set gatesyn  [setting GATESYN gatesyn]
set wall_s   [setting EQUIV_WALL_S 1800]
set threads  [setting THREADS 8]

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved output folder with the inputs in
# in/ below it.
set root   [pwd]
set run    [file normalize $out_dir]
set input  $run/in
file delete -force $input $run/equiv.txt
file mkdir $input

proc run {log args} {
    puts "+ [join $args]"
    set status [catch {exec {*}$args >& $log} message options]
    if {$status == 0} { return 0 }
    set code [lindex [dict get $options -errorcode] end]
    return [expr {[string is integer -strict $code] ? $code : 255}]
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# Unpacked copies in the input folder
set libraries {}
foreach lib [corner_libs SS] {
    set name [file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} { set name [file tail $lib] }
    set copy $input/lib/$name
    file mkdir $input/lib
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $copy
    } else {
        file copy -force $lib $copy
    }
    lappend libraries in/lib/$name
}

# ------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------
# The RTL ties scan_out low and the stitched netlist drives it from the
# chains, so the port is taken off both designs.
set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

set reference [list $gatesyn ref --top $top -o $input/ref.v --findings $run/ref.findings]
foreach lib $libraries { lappend reference --lib $run/$lib }
lappend reference --remove-port scan_out
foreach folder [dict get $design inc] { lappend reference -I $root/$folder }
if {[dict exists $design defines]} {
    foreach define [dict get $design defines] { lappend reference -D $define }
}
foreach file [dict get $design files] { lappend reference $root/$file }
if {[run $run/ref.log {*}$reference] != 0} {
    puts "equivalence: FAIL, no reference (see $run/ref.log)"
    exit 1
}

# ------------------------------------------------------------------
# Netlist copy without scan_out
# ------------------------------------------------------------------
set handle [open $netlist]
set text [read $handle]
close $handle
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set removed [regsub {,\s*scan_out\s*\)$} $header ")" header]
incr removed [regsub {\mscan_out\s*,\s*} $header "" header]
incr removed [regsub -line {^\s*output\s+\[15:0\]\s+scan_out;} [string range $text $header_end+1 end] \
    " wire \[15:0\] scan_out;" body]
if {$removed != 2} {
    puts "equivalence: FAIL, scan_out not found as a port of $netlist"
    exit 1
}
set handle [open $input/net.v w]
puts -nonewline $handle "$header$body"
close $handle

file copy $stages_dir $input/stages

# ------------------------------------------------------------------
# Job
# ------------------------------------------------------------------
# Two asynchronous clocks need control_rule off, which leaves glitches
# and crossings unchecked; the crossings are judged by sign-off.
set handle [open $run/job.yaml w]
puts $handle "input_paths:"
puts $handle "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $handle "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $handle "verilog_design1_top: '$top'"
puts $handle "verilog_design2_top: '$top'"
puts $handle "liberty_files: \[[join [lmap lib $libraries { string cat ' $lib ' }] {, }]\]"
puts $handle "mode: replace"
puts $handle "golden_x: free"
puts $handle "coarse_cells: true"
puts $handle "clock: \['clk', 'pclk'\]"
puts $handle "control_rule: off"
puts $handle "constants: {scan_en: 0, test_mode: 0}"
puts $handle "hints: \['in/stages'\]"
puts $handle "threads: $threads"
puts $handle "budget_wall_s: $wall_s"
puts $handle "report_json: 'equiv.json'"
puts $handle "log_file: 'eqcheck.log'"
close $handle

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------
# Only exit 0 is a proof: 1 is a difference, and 2 (no answer) can
# hide a real fault.
cd $run
set start  [clock seconds]
set status [run $run/eqcheck.out $eqcheck --config job.yaml]
set seconds [expr {[clock seconds] - $start}]
set handle [open $run/eqcheck.out]
puts -nonewline [read $handle]
close $handle
if {$status != 0} {
    puts "equivalence: FAIL, eqcheck exit $status after $seconds s"
    exit 1
}
set handle [open $run/equiv.txt w]
puts $handle "equivalence: PASS, [file tail $netlist] equals the RTL ($seconds s)"
close $handle
puts "equivalence: PASS, [file tail $netlist] equals the RTL ($seconds s)"
