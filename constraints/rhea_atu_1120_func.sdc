# ------------------------------------------------------------------
# rhea_atu_1120_func.sdc  Functional mode constraints, 1.12 GHz grade
# ------------------------------------------------------------------
#
# The grade of 892 ps keeps the arrangement and the exceptions of the
# block. Each functional port budget of clk is that of the block times
# 0.9487, rounded up to the picosecond; the test ports keep 330 ps, as
# chain 15 shifts on pclk (block specification, section 12).

# ------------------------------------------------------------------
# Clocks and mode
# ------------------------------------------------------------------

create_clock -name clk  -period 892   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]
# Registers reset from the synchronizers, not the reset ports
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rhea_atu_common.sdc]

# The handshake crossings are held to the functional clk period, as in
# the block, so the grade holds them to its own period. A later bound on
# the same clocks replaces the one of the common file.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 892
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 892

# ------------------------------------------------------------------
# Requests (west, clk)
# ------------------------------------------------------------------

set_input_delay  {*}$clk_arrival -max 361 $request_inputs
set_input_delay  {*}$clk_arrival -min 0   $request_inputs
set_output_delay {*}$clk_arrival -max 361 $request_outputs
set_output_delay {*}$clk_arrival -min 0   $request_outputs

# ------------------------------------------------------------------
# Responses (east, clk)
# ------------------------------------------------------------------

set_input_delay  {*}$clk_arrival -max 404 $response_inputs
set_input_delay  {*}$clk_arrival -min 0   $response_inputs
set_output_delay {*}$clk_arrival -max 404 $response_outputs
set_output_delay {*}$clk_arrival -min 0   $response_outputs

# ------------------------------------------------------------------
# Walk request and fill (north, clk)
# ------------------------------------------------------------------

set_input_delay  {*}$clk_arrival -max 446 $fill_inputs
set_input_delay  {*}$clk_arrival -min 0   $fill_inputs
set_output_delay {*}$clk_arrival -max 446 $fill_outputs
set_output_delay {*}$clk_arrival -min 0   $fill_outputs

# ------------------------------------------------------------------
# Completions (south, clk)
# ------------------------------------------------------------------

set_input_delay  {*}$clk_arrival -max 314 $completion_inputs
set_input_delay  {*}$clk_arrival -min 0   $completion_inputs
set_output_delay {*}$clk_arrival -max 314 $completion_outputs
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
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 892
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
