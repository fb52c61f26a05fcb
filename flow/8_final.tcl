# ------------------------------------------------------------------
# 8_final.tcl  Final DEF, netlist, GDS and picture
# ------------------------------------------------------------------

source flow/settings.tcl
set start [clock seconds]

read_db $flow_dir/7_eco.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# DEF and netlist
# ------------------------------------------------------------------
set final_def $flow_dir/final.def
write_def $final_def
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/final.v

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------
# KLayout streams the DEF with the seven-layer map and puts in the
# cells' own layouts. The SRAM macros have no layout in the kit and
# stay black boxes.
set python [setting PYTHON_EXE python3]
set gds_dir $platform_dir/gds
set merge [list $python flow/8_gds.py --def $final_def --top $design_top \
    --lyt $kit_dir/KLayout/asap7.lyt --out $flow_dir/final.gds \
    --black-box fakeram_256x64 --black-box fakeram_256x128]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    lappend merge --lef [file normalize $lef]
}
foreach vt {L SL R} {
    lappend merge --gds $gds_dir/asap7sc7p5t_28_${vt}_220121a.gds
}
puts [exec {*}$merge 2>@1]

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
set openroad [setting OPENROAD openroad]
puts [exec env DEF=$final_def PNG=$flow_dir/final.png QT_QPA_PLATFORM=offscreen \
    $openroad -no_splash -exit flow/picture.tcl 2>@1]
if {![file exists $flow_dir/final.png]} { error "no picture written" }

puts [format "final: %d instances, %d s" [llength [$block getInsts]] [expr {[clock seconds] - $start}]]
