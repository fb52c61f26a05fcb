# ------------------------------------------------------------------
# rhea_atu_eco3.toml  Sign-off configuration of the functional ECO 3
# ------------------------------------------------------------------

include = "signoff/rhea_atu_eco3.limits.toml"
design  = "eco/rhea_atu_eco3.json"

# ---------------------------------------------------------------- files
# The design is the RTL of release 1.4 with the ECO 3 patch, applied to
# a copy by make. files.synth is that RTL synthesized with the base's
# script and settings, so that equiv proves the routed ECO netlist
# against the changed design. The layout is release 1.4's routed
# layout with the ECO's cells added and their nets routed.
[files]
synth = "build/eco3/synth/rhea_atu.v"
def   = "build/eco3/flow/final.def"
gds   = "build/eco3/flow/final.gds"

# ---------------------------------------------------------------- frozen
# Against release 1.4's final DEF, the ports, pins, pin order, outline
# and clock tree are kept.
[frozen]
start  = "build/eco2/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 3 drops into the place of release 1.4 on the chip"

# ---------------------------------------------------------------- ECO goals
# From the estimate of "Rhea-ATU functional ECO 3", section 5, set
# before the layout run: four cells added, none removed, resized or
# moved, and no more rerouted nets than estimated.
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 16

# ---------------------------------------------------------------- kit
# The seven-layer technology LEF is derived from the installed kit at
# build time; the cell LEFs are the kit's own.
[platform]
lef = ["build/spare/kit/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rhea_atu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rhea_atu_eco3_shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["fill_req_id[4]"]
reason = "the walk identifier is five bits wide for up to 24 miss-queue entries, and 16 are built"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the APB address is not decoded"

# ---------------------------------------------------------------- crossings
# The reset bypass passes the raw resets to the registers in test mode,
# so the reset entries hold for the functional mode only.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_clk.release_chain"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-flop chain and a retiming flop"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_rst_pclk.release_chain"]
modes  = ["func"]
reason = "presetn is asserted asynchronously and released through a two-flop chain and a retiming flop"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the resets bypass the synchronizers and are driven by the tester with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.cfg_request", "u_config.cfg_acknowledge", "u_config.main_ready"]
reason = "request and acknowledge of the four-phase configuration handshake, and the main domain's ready level"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cfg_write", "u_apb.cfg_address", "u_apb.cfg_write_data"]
reason = "held by the APB side from before the request rises until the acknowledge is seen, and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.cfg_read_data", "u_config.cfg_error"]
reason = "held by the main side from before the acknowledge rises until the request falls, and taken after the synchronized acknowledge"
