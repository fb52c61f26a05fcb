# ------------------------------------------------------------------
# outline_mutant.tcl  Copy of a database with a widened die
# ------------------------------------------------------------------
# Run in the router's shell with the database in DB and the copy's
# path in OUT. The die grows by one row height to the east, as a
# re-sized floorplan would move it.

source flow/settings.tcl

load_kit SS
read_db $::env(DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set grow  [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
