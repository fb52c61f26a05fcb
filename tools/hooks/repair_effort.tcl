# ------------------------------------------------------------------
# repair_effort.tcl  Area spent for slack by the router's repairs
# ------------------------------------------------------------------

# laypnr's repairs stop once a step gains less slack than its area is
# worth (RSZ-9933); -area_per_period gives the area, in percent, that
# one percent of the period may take. A level that sets
# repair_area_per_period has it passed on; the block and the grade
# keep the router's default.
if {[info exists ::repair_area_per_period]} {
    set_opt_config -area_per_period $::repair_area_per_period
    puts "repair effort: area per period $::repair_area_per_period"
}
