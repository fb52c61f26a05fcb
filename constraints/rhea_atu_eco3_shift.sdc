# ------------------------------------------------------------------
# rhea_atu_eco3_shift.sdc  Scan mode constraints, scan enable timed
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks and mode
# ------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Reset ports drive the registers past the synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rhea_atu_common.sdc]

# ------------------------------------------------------------------
# clk ports
# ------------------------------------------------------------------

set clk_inputs [concat $request_inputs $response_inputs $fill_inputs \
    $completion_inputs $scan_clk_inputs [get_ports test_mode] [get_ports rst_n]]
set clk_outputs [concat $request_outputs $response_outputs $fill_outputs \
    $completion_outputs $scan_clk_outputs]

set_input_delay  {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay  {*}$clk_arrival -min 0    $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0    $clk_outputs

# ------------------------------------------------------------------
# pclk ports
# ------------------------------------------------------------------

set pclk_inputs  [concat $apb_inputs $scan_pclk_inputs [get_ports presetn]]
set pclk_outputs [concat $apb_outputs $scan_pclk_outputs]

set_input_delay  {*}$pclk_arrival -max 4000 $pclk_inputs
set_input_delay  {*}$pclk_arrival -min 0    $pclk_inputs
set_output_delay {*}$pclk_arrival -max 4000 $pclk_outputs
set_output_delay {*}$pclk_arrival -min 0    $pclk_outputs

# ------------------------------------------------------------------
# Scan enable (clk)
# ------------------------------------------------------------------

# scan_en switches between shift and capture, so it is timed here
# against clk with the 4 ns budget of every port in this mode.
set scan_enable [get_ports scan_en]
set_input_delay {*}$clk_arrival -max 4000 $scan_enable
set_input_delay {*}$clk_arrival -min 0    $scan_enable

# The pclk chain's registers take scan_en as a crossing, bounded by one
# shift period from the clk edge that launches it. The hold relation
# between the clocks is already cut.
set_max_delay -ignore_clock_latency -from $scan_enable -to [get_clocks pclk] 10000
