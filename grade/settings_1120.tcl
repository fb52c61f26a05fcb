# ------------------------------------------------------------------
# settings_1120.tcl  Settings of the 1.12 GHz grade
# ------------------------------------------------------------------
# Sourced by flow/settings.tcl after the block's settings when the
# grade is built. The first placement at 892 ps ran with the block's
# settings unchanged; each value set here names the path report that
# called for it (block specification, section 12).

# ------------------------------------------------------------------
# Power estimates at placement
# ------------------------------------------------------------------
# The static IR estimate at placement adds the specification's macro
# power and a charge for the clock tree to come. Both scale with the
# clock: the macro figures are those of the grade's limits, and the
# tree's 0.40 uW a sink at 941 ps becomes 0.40 x 941 / 892 = 0.42,
# rounded up to 0.43.
set grade_macro_added_mw   {fakeram_256x64 2.64 fakeram_256x128 4.22}
set grade_tree_uw_per_sink 0.43

# The static IR estimate at placement read 2.55 % against the plan's
# gate of 2.5 %. Lower cell density over the banks gave 2.55 %, and the
# grid changes that met the gate (M5 in the bank channels at 62 % or
# wider) raised the global-route overflow at placement from 435 to
# 2,300 edges or more, so the grade keeps the grid of 1.1 and goes on
# to the routed figure against the 3 % limit.
set grade_ir_place_open "2.55 % against the 2.5 % gate; density and M5 changes in the channels tried, see run 13"

# ------------------------------------------------------------------
# Placement and global route
# ------------------------------------------------------------------
# The first route of the grade overflowed on 2,323 gcell edges, 78 % of
# them vertical in the east region, where M5 carried the 62 % grid of
# the sides although that region draws under 1 % of the power. Its M5
# straps stand twice as far apart, the placer swells cells towards 80 %
# of the routing capacity and spreads to 58 %, and every net is routed
# again after the repair (run 14).
set grade_m5_pitch       {column 1.536 channel 2.304 side 1.920 east 3.072}
set place_options        {-routability_target_rc_metric 0.80}
set place_density        0.58
set route_full_reroute   1

# The setup repair at placement folded the buffer of req0_valid into an
# AND gate, which left the port meeting logic directly (run 15), so the
# grade keeps its port buffers through that repair. Kept through every
# later repair as well, they cost 16 ps of setup at the fill ports.
set keep_port_buffers    1

# ------------------------------------------------------------------
# Repair margins (ps)
# ------------------------------------------------------------------
# Hold at FF is planned at 10 ps or more on the block's own paths, as
# flat chip timing can take 4 to 6 ps of it.
set hold_margin_cts   14
set hold_margin_route 14
set hold_floor_eco    12.0
set hold_margin_eco   14

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# The grade drops into the place of release 1.1, so every signal pin
# keeps its layer, shape and position there.
set grade_pin_table grade/rhea_atu_1120_pins.txt

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# Useful skew never makes a macro clock pin late against the registers
# that drive it, so the clock tree check fails a macro clocked after the
# mean of its feeders.
set macro_clock_never_late 1
# The macro clock buffers are chosen at SS and FF, since a buffer chosen
# at SS alone left a macro 3.6 ps after its feeders at FF once routed.
set macro_clock_aim    -12.0
set macro_clock_scenes {SS FF}
