include = ["signoff/xwb_slice.limits.toml", "signoff/xwb_slice.common.toml"]
design = "designs/xwb_slice.json"

[vars]
layout = "build/pnr/xwb_slice"

[files]
synth = "build/synth/xwb_slice/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xwb_slice_func.sdc"]
vars = { XWB_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/xwb_slice_shift.sdc"]
vars = { XWB_GRADE = "1200" }

[[mode]]
name = "capture"
sdc = ["constraints/xwb_slice_capture.sdc"]
vars = { XWB_GRADE = "1200" }

# channel port: the top's budgets with its port buffer and wire, and 120 ps more for the top
[[timing.port]]
name = ["ch_ready", "ch_valid", "ch_data*", "ch_first", "ch_last", "ch_abort", "ch_lba*"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
