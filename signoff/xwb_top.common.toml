# xwb_top's sign-off configuration shared by every speed grade: the clocks, ports, macros,
# crossings and inserted logic that do not follow the grade. Each grade's configuration
# includes it beside the locked limits, and gives its own design, folders and modes.

[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "scan_ph*"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.port]]
name = ["s_axis_tvalid", "s_axis_tdata*", "s_axis_tlast", "s_axis_tdest*", "s_axis_tuser*", "s_axis_tready"]
modes = ["shift", "capture"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ch*_valid", "ch*_data*", "ch*_first", "ch*_last", "ch*_abort", "ch*_lba*", "ch*_ready"]
modes = ["shift", "capture"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["shift", "capture"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_ph_reset"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "xwb_slice"
lef = "$slice/xwb_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/xwb_slice.lib", typical = "$slice/xwb_slice_typical.lib", fast = "$slice/xwb_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout; functional mode holds scan_mode and scan_en low"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the registers take single word transfers with no protection control, so burst, protection and the sequential bit of htrans are not read"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into the core and bus domains by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["shift", "capture"]
reason = "the reset synchronizers stay in the path in scan modes, with no bypass"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready_pipe", "u_key_cdc.request", "u_key_cdc.acknowledge", "u_counter_cdc.request", "u_counter_cdc.acknowledge"]
modes = ["func"]
reason = "core-ready level into the bus domain, and the request and acknowledge levels of the key-command and counter-snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.command", "u_ahb_regs.g_stage*word"]
modes = ["func"]
reason = "the key command and staging words hold still while the request or its acknowledge is up, and the core loads them through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_counter_cdc.snapshot_count", "u_counter_cdc.snapshot_changed"]
modes = ["func"]
reason = "the snapshot holds still while the acknowledge is up, and the bus side loads it when the synchronized acknowledge arrives"
