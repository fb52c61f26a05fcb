# ------------------------------------------------------------------
# rhea_atu.toml  Sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/rhea_atu.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------- files
[files]
synth = "build/synth/rhea_atu.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------- kit
# The seven-layer technology LEF is derived from the installed kit at
# build time; the cell LEFs are the kit's own.
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef",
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
sdc  = ["constraints/rhea_atu_shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
