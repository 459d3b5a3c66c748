include = ["signoff/xwb_slice.limits.toml", "signoff/xwb_slice.common.toml", "signoff/grade_1400.toml"]
design = "designs/xwb_slice_1400.json"

[vars]
layout = "build/1400/pnr/xwb_slice"

[files]
synth = "build/1400/synth/xwb_slice/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xwb_slice_func.sdc"]
vars = { XWB_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/xwb_slice_shift.sdc"]
vars = { XWB_GRADE = "1400" }

[[mode]]
name = "capture"
sdc = ["constraints/xwb_slice_capture.sdc"]
vars = { XWB_GRADE = "1400" }

# channel port: the top's budgets with its port buffer and wire, and 60 ps more for the top
[[timing.port]]
name = ["ch_ready", "ch_valid", "ch_data*", "ch_first", "ch_last", "ch_abort", "ch_lba*"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
