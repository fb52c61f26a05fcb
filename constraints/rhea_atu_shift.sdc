# ------------------------------------------------------------------
# rhea_atu_shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks and mode
# ------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift on
set_case_analysis 1 [get_ports scan_en]
# Reset ports drive the registers past the synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rhea_atu_common.sdc]

# ------------------------------------------------------------------
# clk ports
# ------------------------------------------------------------------

set clk_inputs [concat $request_inputs $response_inputs $fill_inputs \
    $completion_inputs $scan_clk_inputs $test_controls [get_ports rst_n]]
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
