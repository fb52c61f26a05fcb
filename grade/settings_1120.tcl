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
