include = ["signoff/xwb_top.limits.toml", "signoff/xwb_top.common.toml"]
design = "design.json"
patience = 2

[vars]
layout = "build/pnr/xwb_top"
slice = "build/pnr/xwb_slice"

[files]
synth = "build/synth/xwb_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xwb_top_func.sdc"]
vars = { XWB_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/xwb_top_shift.sdc"]
vars = { XWB_GRADE = "1200" }

[[mode]]
name = "capture"
sdc = ["constraints/xwb_top_capture.sdc"]
vars = { XWB_GRADE = "1200" }
