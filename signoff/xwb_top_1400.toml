include = ["signoff/xwb_top.limits.toml", "signoff/xwb_top.common.toml", "signoff/grade_1400.toml"]
design = "designs/xwb_top_1400.json"
patience = 2

[vars]
layout = "build/1400/pnr/xwb_top"
slice = "build/1400/pnr/xwb_slice"

[files]
synth = "build/1400/synth/xwb_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xwb_top_func.sdc"]
vars = { XWB_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/xwb_top_shift.sdc"]
vars = { XWB_GRADE = "1400" }

[[mode]]
name = "capture"
sdc = ["constraints/xwb_top_capture.sdc"]
vars = { XWB_GRADE = "1400" }
