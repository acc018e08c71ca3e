include = "signoff/soapberry.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/base/soapberry_synth.v"
def = "build/base/soapberry_final.def"
gds = "build/base/soapberry_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Functional ports outside their own mode, and scan ports in functional mode, keep
# the budgets of the mode that uses them (scan ports a quarter of the period).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.9]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 25

[[timing.port]]
name = "done"
modes = ["shift"]
output_ns = [0.0, 3.85]
load_ff = 25

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.read_gray", "u_stream_in.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step, two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.g_entry[*].word"]
to = ["u_stream_in.word"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["fe_rst_n"]
to = ["u_stream_in.u_fe_reset_sync.sync_first", "u_stream_in.u_fe_reset_sync.sync_last"]
reason = "front-end reset, asynchronous assertion, synchronized release in fe_clk"

[[crossing]]
scheme = "reset"
from = ["fe_rst_n"]
to = ["u_stream_in.u_fe_reset_seen.sync_first"]
reason = "front-end reset carried into clk as data, so the parser clears synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_first", "u_core_reset.sync_last", "u_stream_in.u_clk_reset_sync.sync_first", "u_stream_in.u_clk_reset_sync.sync_last"]
reason = "main reset, asynchronous assertion, synchronized release in clk"

[[crossing]]
scheme = "reset"
from = ["u_stream_in.u_fe_reset_seen.sync_last"]
reason = "synchronized front-end reset that clears the clk side of the input FIFO"

[[crossing]]
scheme = "other"
from = ["u_stream_in.u_fe_reset_sync.sync_last", "u_stream_in.u_clk_reset_sync.sync_last"]
reason = "the FIFO pointers and their synchronizers are cleared only while both resets are asserted, when neither side reads or writes; tested by the reset runs of the bench"
