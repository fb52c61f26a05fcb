# ------------------------------------------------------------------
# rhea_atu_common.sdc  Margins, port groups and crossings, both modes
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------

# Times in ps and loads in fF, the units of the cell Liberty. The tools
# take them from the first Liberty read, and the macros' is in ns and pF.
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the OCV
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros

# ------------------------------------------------------------------
# Drives and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------

set request_inputs [get_ports {
    req0_valid req0_addr[*] req0_job[*] req0_tag[*]
    req1_valid req1_addr[*] req1_job[*] req1_tag[*]
}]
set request_outputs [get_ports {req0_ready req1_ready}]

set response_inputs [get_ports {rsp0_ready rsp1_ready}]
set response_outputs [get_ports {
    rsp0_valid rsp0_tag[*] rsp0_status[*] rsp0_node[*] rsp0_route[*] rsp0_paddr[*] rsp0_epoch[*]
    rsp1_valid rsp1_tag[*] rsp1_status[*] rsp1_node[*] rsp1_route[*] rsp1_paddr[*] rsp1_epoch[*]
}]

set fill_inputs [get_ports {
    fill_req_ready
    fill_rsp_valid fill_rsp_id[*] fill_rsp_job[*] fill_rsp_vnode[*] fill_rsp_fault
    fill_rsp_node[*] fill_rsp_route[*] fill_rsp_base[*] fill_rsp_size[*]
}]
set fill_outputs [get_ports {
    fill_req_valid fill_req_id[*] fill_req_job[*] fill_req_vnode[*]
    fill_rsp_ready
}]

set completion_inputs  [get_ports {cpl0_valid cpl0_epoch[*] cpl1_valid cpl1_epoch[*]}]
set completion_outputs [get_ports {cpl0_ready cpl1_ready}]

set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]

# Chains 0 to 14 shift on clk and chain 15 on pclk
set scan_in_names  {}
set scan_out_names {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_in_names  "scan_in\[$chain\]"
    lappend scan_out_names "scan_out\[$chain\]"
}
set scan_clk_inputs   [get_ports $scan_in_names]
set scan_clk_outputs  [get_ports $scan_out_names]
set scan_pclk_inputs  [get_ports {scan_in[15]}]
set scan_pclk_outputs [get_ports {scan_out[15]}]

# scan_en and test_mode are held by case analysis in every mode, so they
# take clk alone. A pclk delay added to them would be ousted when the SDC
# is read again after the clock tree.
set test_controls [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# ------------------------------------------------------------------
# clk and pclk crossings
# ------------------------------------------------------------------

# Every path between clk and pclk is a handshake crossing. It is held to
# the functional clk period, the faster clock, in both modes, so that the
# held data settles before its request passes the two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 941
# pclk to clk handshake, same bound
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 941
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
