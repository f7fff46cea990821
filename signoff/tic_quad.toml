include = "signoff/tic_quad.limits.toml"
design = "designs/tic_quad.json"

[files]
synth = "build/tic_quad/1_synth.v"
odb = "build/tic_quad/9_final.odb"
gds = "build/tic_quad/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_quad.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tic_quad.scan.sdc"]

# converter pins, the top's window narrowed by 0.1 ns
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [1.2, 2.436]
against = "pin"
both_edges = true
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["adc_frame"]
modes = ["func"]
input_ns = [1.2, 6.073]
against = "pin"
driver = "sg13g2_buf_4"

# exchange links
[[timing.port]]
name = ["xw_in*", "xe_in*"]
modes = ["func"]
input_ns = [0.0, 3.273]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["xw_out*", "xe_out*"]
modes = ["func"]
output_ns = [0.0, 5.455]
load_ff = 10.0

# coefficient bus, buffer status and core reset
[[timing.port]]
name = ["cfg_sel", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_commit", "eb_release", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.909]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["raw_data*", "out_data*", "out_valid", "cfg_rdata*", "eb_ready", "eb_frame", "eb_slip"]
modes = ["func"]
output_ns = [0.0, 5.091]
load_ff = 10.0

# scan outputs, read only while shifting
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# crossings
[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_capture.u_reset_sync.*"]
modes = ["func"]
reason = "the converter reset is asynchronous at the pin and is released through its own synchronizer in fwd_clk"

[[crossing]]
scheme = "synchroniser"
from = ["adc_rst_n"]
to = ["u_align.u_adc_reset_sync.*"]
modes = ["func"]
reason = "the converter reset is also read as a level in clk_core, where its low phase raises eb_slip"

[[crossing]]
scheme = "other"
from = ["adc_rst_n"]
modes = ["scan"]
reason = "test_mode bypasses the reset synchronizer, and the reset is timed as a tester input on test_clk"

# scan outputs in functional mode, ahead of the entries that would take a chain end
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is observed only while shifting, and in functional mode it carries whichever flop ends a chain, in any clock"

[[crossing]]
scheme = "synchroniser"
from = ["frame_toggle", "error_toggle", "clock_toggle", "fall_toggle", "ready"]
modes = ["func"]
reason = "frame toggle, frame error toggle, rising and falling clock toggles and ready level from fwd_clk, each on a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "other"
from = ["storage"]
to = ["buffer_word"]
modes = ["func"]
reason = "buffer words are held data, read at least three core cycles after their write by a read count that eb_release sets, and the top raises eb_release from the synchronized frame toggles of all four quads, outside this level"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a chain changes clock tree or edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis, and scan_out is tied low in the RTL"

# the testbench builds the whole top, memories included
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# As Yosys reads it, the clock gate's latch gives the gated clock a later
# simulation step than clk_core, so the banks behind it would sample data
# of the next cycle. Kept as written, it is the kit's cell model.
[[mutants.keep]]
module = "tic_clock_gate"
reason = "a clock gate must be simulated as the kit's cell, or the gated banks race the registers that feed them"

# The partition's abstract and timing views, committed for the top's owner,
# equal the ones that the flow builds from the signed-off database.
[[rebuilt]]
committed = "views/tic_quad.lef"
built = "build/tic_quad/tic_quad.lef"

[[rebuilt]]
committed = "views/tic_quad_*.lib"
built = "build/tic_quad/tic_quad_*.lib"
