# ------------------------------------------------------------------
# rhea_atu_1120_shift.sdc  Scan shift mode constraints, 1.12 GHz grade
# ------------------------------------------------------------------
#
# Shift is the block's: both clocks at 10 ns and every port at 4 ns.
# Only the handshake bound follows the grade's functional clk period.

source [file join [file dirname [info script]] rhea_atu_shift.sdc]

# The handshake crossings are held to the functional clk period in both
# modes. A later bound on the same clocks replaces the one of the common
# file.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 892
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 892
