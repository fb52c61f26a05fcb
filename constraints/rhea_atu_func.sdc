# ------------------------------------------------------------------
# rhea_atu_func.sdc  Functional mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks and mode
# ------------------------------------------------------------------

create_clock -name clk  -period 941   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]
# Registers reset from the synchronizers, not the reset ports
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rhea_atu_common.sdc]

# ------------------------------------------------------------------
# Requests (west, clk)
# ------------------------------------------------------------------

set_input_delay  {*}$clk_arrival -max 380 $request_inputs
set_input_delay  {*}$clk_arrival -min 0   $request_inputs
set_output_delay {*}$clk_arrival -max 380 $request_outputs
set_output_delay {*}$clk_arrival -min 0   $request_outputs

# ------------------------------------------------------------------
# Responses (east, clk)
# ------------------------------------------------------------------

set_input_delay  {*}$clk_arrival -max 425 $response_inputs
set_input_delay  {*}$clk_arrival -min 0   $response_inputs
set_output_delay {*}$clk_arrival -max 425 $response_outputs
set_output_delay {*}$clk_arrival -min 0   $response_outputs

# ------------------------------------------------------------------
# Walk request and fill (north, clk)
# ------------------------------------------------------------------

set_input_delay  {*}$clk_arrival -max 470 $fill_inputs
set_input_delay  {*}$clk_arrival -min 0   $fill_inputs
set_output_delay {*}$clk_arrival -max 470 $fill_outputs
set_output_delay {*}$clk_arrival -min 0   $fill_outputs

# ------------------------------------------------------------------
# Completions (south, clk)
# ------------------------------------------------------------------

set_input_delay  {*}$clk_arrival -max 330 $completion_inputs
set_input_delay  {*}$clk_arrival -min 0   $completion_inputs
set_output_delay {*}$clk_arrival -max 330 $completion_outputs
set_output_delay {*}$clk_arrival -min 0   $completion_outputs

# ------------------------------------------------------------------
# APB configuration (south, pclk)
# ------------------------------------------------------------------

set_input_delay  {*}$pclk_arrival -max 4000 $apb_inputs
set_input_delay  {*}$pclk_arrival -min 0    $apb_inputs
set_output_delay {*}$pclk_arrival -max 4000 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0    $apb_outputs

# ------------------------------------------------------------------
# Test (south, clk and pclk)
# ------------------------------------------------------------------

set_input_delay  {*}$clk_arrival  -max 330 $scan_clk_inputs
set_input_delay  {*}$clk_arrival  -min 0   $scan_clk_inputs
set_output_delay {*}$clk_arrival  -max 330 $scan_clk_outputs
set_output_delay {*}$clk_arrival  -min 0   $scan_clk_outputs
set_input_delay  {*}$pclk_arrival -max 330 $scan_pclk_inputs
set_input_delay  {*}$pclk_arrival -min 0   $scan_pclk_inputs
set_output_delay {*}$pclk_arrival -max 330 $scan_pclk_outputs
set_output_delay {*}$pclk_arrival -min 0   $scan_pclk_outputs

set_input_delay  {*}$clk_arrival  -max 330 $test_controls
set_input_delay  {*}$clk_arrival  -min 0   $test_controls

# ------------------------------------------------------------------
# Reset (clk)
# ------------------------------------------------------------------

# rst_n is asserted at any time and released through the u_rst_clk
# synchronizer, so it has no budget. The zero delay only clocks the port,
# and it stays on the ideal edge so that the bound below ignores the tree.
set_input_delay -clock clk 0 [get_ports rst_n]
# The assertion must reach both synchronizer stages within one clk period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 941
# Release is synchronized, so removal is not checked from the port
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------
# Reset (pclk)
# ------------------------------------------------------------------

# presetn is asserted at any time, as rst_n is, and released through the
# u_rst_pclk synchronizer.
set_input_delay -clock pclk 0 [get_ports presetn]
# The assertion must reach both synchronizer stages within one pclk period
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
# Release is synchronized, so removal is not checked from the port
set_false_path -hold -from [get_ports presetn]
