include = "signoff/mlsd.limits.toml"
design = "design.json"

[files]
synth = "build/mlsd/1_synth.v"
def = "build/mlsd/8_final.def"
gds = "build/mlsd/8_final.gds"

# Seven-layer technology derived by the stack script, then the cells
[platform]
lef = [
  "build/stack/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/mlsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_shift.sdc"]

# Own overwrite models: the kit's OR each write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
