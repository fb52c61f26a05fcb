# ------------------------------------------------------------------
# picture.tcl  Layout picture of a placed design
# ------------------------------------------------------------------
# OpenROAD draws the picture from the DEF, since the router draws none.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)
# The supply straps cover most of M5 to M7, so they are left out to show
# the cells and macros.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
