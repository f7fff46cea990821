include = "signoff/tic_top.limits.toml"
design = "design.json"
# The top is six times the partition's area, so every tool gets three times
# its usual time-out.
patience = 3

[files]
synth = "build/tic_top/1_synth.v"
odb = "build/tic_top/9_final.odb"
gds = "build/tic_top/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tic_top.scan.sdc"]

# scan outputs, read only while shifting
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "tic_quad"
lef = "build/tic_quad/tic_quad.lef"
gds = "build/tic_quad/9_final.gds"
lib = { slow = "build/tic_quad/tic_quad_slow_1p08V_125C.lib", typical = "build/tic_quad/tic_quad_typ_1p20V_25C.lib", fast = "build/tic_quad/tic_quad_fast_1p32V_m40C.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "the core and register resets are asynchronous at the pins, and each is released through a synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_adc_n"]
modes = ["func"]
reason = "the converter reset goes straight to the quads, whose own synchronizers in fwd_clk and clk_core are checked at the partition's level"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n", "rst_adc_n"]
modes = ["scan"]
reason = "test_mode bypasses the reset synchronizers, and the resets are timed as tester inputs on test_clk"

# scan outputs in functional mode, ahead of the entries that would take a chain end
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is observed only while shifting, and in functional mode it carries whichever flop ends a chain, in any clock"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_port.done_level", "u_register_port.core_live"]
modes = ["func"]
reason = "four-phase request and done levels and the core side's state (low from the core reset until 16 clk_core cycles after its release), each on a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_addr", "u_register_port.held_wdata"]
modes = ["func"]
gated_by = ["u_register_port.u_request_sync.stage1"]
reason = "the access fields are loaded before the request level rises and held until done is seen, and clk_core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
modes = ["func"]
gated_by = ["u_register_port.u_done_sync.stage1"]
reason = "the read data is loaded before the done level rises and held until the next access, and clk_reg takes it only after the synchronized done"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a chain changes clock tree or edge"

[[allow]]
what = "latch"
names = ["*write_held*"]
reason = "each memory's write word passes a latch that is open while the clock is low, so that A_DIN holds for half a cycle after the macro's clock edge, which its 1.0 ns hold at the slow corner needs (design plan, clocking)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis, and scan_out is tied low in the RTL"

# hand-off views of the top, built by make views from a sign-off run
[[rebuilt]]
committed = "views/tic_top.lef"
built = "build/views/tic_top.lef"

[[rebuilt]]
committed = "views/tic_top_*.lib"
built = "build/views/tic_top_*.lib"
