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
# the budgets of the mode that uses them (scan ports on clk 1.9 ns, a quarter of the
# 7.69 ns period at which they were set).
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

# FAULTS
# Fetch's reads while the core is halted never reach a port, so the bench cannot see
# them. The fetch check binds an assertion into the RTL and must catch this fault.
[[fault]]
patch = "tests/faults/fetch_while_halted.patch"
command = "make fetch-idle"
says = "read while the core is halted"

# The halt cause test must catch each of these.
[[fault]]
name = "halt_cause_inverted"
patch = "tests/faults/halt_cause_inverted.patch"
fails = "bench"

[[fault]]
name = "halt_cause_meet"
patch = "tests/faults/halt_cause_meet.patch"
fails = "bench"

[[fault]]
name = "halt_cause_drain"
patch = "tests/faults/halt_cause_drain.patch"
fails = "bench"

# The hold of release 1.5 costs an issue cycle for an input write that port A has held off,
# which the collide store case and both unchanged-write tests must catch.
[[fault]]
name = "port_b_hold_collide"
patch = "tests/faults/port_b_hold.patch"
fails = "bench:run/test=collide"

[[fault]]
name = "port_b_hold_fir"
patch = "tests/faults/port_b_hold.patch"
fails = "bench:run/test=hazards,then=rewrite_fir"

[[fault]]
name = "port_b_hold_loop"
patch = "tests/faults/port_b_hold.patch"
fails = "bench:run/test=modulo,then=rewrite_loop"

# An input write that goes before the result engine's reads, and one that waits for the
# whole burst to be sent. The burst test must catch both.
[[fault]]
name = "burst_write_first"
patch = "tests/faults/burst_write_first.patch"
fails = "bench:run/test=streams,seed=3,then=burst_wait"

[[fault]]
name = "burst_write_late"
patch = "tests/faults/burst_write_late.patch"
fails = "bench:run/test=streams,seed=3,then=burst_wait"

# The outer loop's pass count stepped down from the inner loop's count. Only ERR_BRANCH
# shows it; the two nested-loop branch sections of the errors case must catch it.
[[fault]]
name = "outer_count_from_inner"
patch = "tests/faults/outer_count_from_inner.patch"
fails = "bench:run/test=halt_cause,seed=7,then=errors"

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
from = ["fe_rst_n"]
to = ["u_stream_in.u_fe_clear_reset.sync_stages", "u_stream_in.u_fe_reset_level.sync_first"]
reason = "front-end reset carried as data through clocked stages, into fe_clk for the write pointer clear and into clk for the read pointer clear"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stages", "u_port_reset.sync_first", "u_port_reset.sync_last"]
reason = "main reset: the core reset passes two stages as data and asserts and releases at clk edges, the port reset asserts at once and is released through two stages"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_stages[1]"]
to = ["u_stream_in.u_core_reset_seen.sync_first"]
reason = "core reset carried into fe_clk as data through two stages, for the write pointer clear"

[[crossing]]
scheme = "reset"
from = ["u_stream_in.u_fe_reset_seen.sync_last"]
reason = "synchronized front-end reset that clears the clk side of the input FIFO"

[[crossing]]
scheme = "other"
from = ["u_port_reset.sync_last"]
to = ["u_stream_in.sample_ready"]
reason = "sample_ready (fe_clk) is cleared at once while rst_n or fe_rst_n is asserted; the clear is the union of the two, so it is never shorter than either reset, and it is released in clk while write_enable, its only way up, is still low behind two clk and two fe_clk stages, so the release meets a 0 at D"

# IR FEED POINTS (written by scripts/ir_sources.py from the routed DEF)
[power]
sources.VDD = [["TopMetal1", 61.480, 25.000], ["TopMetal1", 137.080, 25.000], ["TopMetal1", 212.680, 25.000], ["TopMetal1", 288.280, 25.000], ["TopMetal1", 363.880, 25.000], ["TopMetal1", 439.480, 25.000], ["TopMetal1", 515.080, 25.000], ["TopMetal1", 590.680, 25.000], ["TopMetal1", 666.280, 25.000], ["TopMetal1", 741.880, 25.000], ["TopMetal1", 817.480, 25.000], ["TopMetal1", 893.080, 25.000], ["TopMetal1", 968.680, 25.000], ["TopMetal1", 1044.280, 25.000], ["TopMetal1", 1119.880, 25.000], ["TopMetal1", 1195.480, 25.000], ["TopMetal1", 1271.080, 25.000], ["TopMetal1", 1346.680, 25.000], ["TopMetal1", 1422.280, 25.000], ["TopMetal1", 1497.880, 25.000], ["TopMetal1", 1573.480, 25.000], ["TopMetal1", 1649.080, 25.000], ["TopMetal1", 1724.680, 25.000], ["TopMetal1", 1800.280, 25.000], ["TopMetal1", 1875.880, 25.000], ["TopMetal1", 1951.480, 25.000], ["TopMetal1", 2027.080, 25.000], ["TopMetal1", 2102.680, 25.000], ["TopMetal1", 2178.280, 25.000], ["TopMetal1", 2253.880, 25.000], ["TopMetal1", 2329.480, 25.000], ["TopMetal1", 2405.080, 25.000], ["TopMetal1", 2480.680, 25.000], ["TopMetal1", 61.480, 125.000], ["TopMetal1", 137.080, 125.000], ["TopMetal1", 212.680, 125.000], ["TopMetal1", 288.280, 125.000], ["TopMetal1", 363.880, 125.000], ["TopMetal1", 439.480, 125.000], ["TopMetal1", 515.080, 125.000], ["TopMetal1", 590.680, 125.000], ["TopMetal1", 666.280, 125.000], ["TopMetal1", 741.880, 125.000], ["TopMetal1", 817.480, 125.000], ["TopMetal1", 893.080, 125.000], ["TopMetal1", 968.680, 125.000], ["TopMetal1", 1044.280, 125.000], ["TopMetal1", 1119.880, 125.000], ["TopMetal1", 1195.480, 125.000], ["TopMetal1", 1271.080, 125.000], ["TopMetal1", 1346.680, 125.000], ["TopMetal1", 1422.280, 125.000], ["TopMetal1", 1497.880, 125.000], ["TopMetal1", 1573.480, 125.000], ["TopMetal1", 1649.080, 125.000], ["TopMetal1", 1724.680, 125.000], ["TopMetal1", 1800.280, 125.000], ["TopMetal1", 1875.880, 125.000], ["TopMetal1", 1951.480, 125.000], ["TopMetal1", 2027.080, 125.000], ["TopMetal1", 2102.680, 125.000], ["TopMetal1", 2178.280, 125.000], ["TopMetal1", 2253.880, 125.000], ["TopMetal1", 2329.480, 125.000], ["TopMetal1", 2405.080, 125.000], ["TopMetal1", 2480.680, 125.000], ["TopMetal1", 61.480, 225.000], ["TopMetal1", 137.080, 225.000], ["TopMetal1", 212.680, 225.000], ["TopMetal1", 288.280, 225.000], ["TopMetal1", 363.880, 225.000], ["TopMetal1", 439.480, 225.000], ["TopMetal1", 515.080, 225.000], ["TopMetal1", 590.680, 225.000], ["TopMetal1", 666.280, 225.000], ["TopMetal1", 741.880, 225.000], ["TopMetal1", 817.480, 225.000], ["TopMetal1", 893.080, 225.000], ["TopMetal1", 968.680, 225.000], ["TopMetal1", 1044.280, 225.000], ["TopMetal1", 1119.880, 225.000], ["TopMetal1", 1195.480, 225.000], ["TopMetal1", 1271.080, 225.000], ["TopMetal1", 1346.680, 225.000], ["TopMetal1", 1422.280, 225.000], ["TopMetal1", 1497.880, 225.000], ["TopMetal1", 1573.480, 225.000], ["TopMetal1", 1649.080, 225.000], ["TopMetal1", 1724.680, 225.000], ["TopMetal1", 1800.280, 225.000], ["TopMetal1", 1875.880, 225.000], ["TopMetal1", 1951.480, 225.000], ["TopMetal1", 2027.080, 225.000], ["TopMetal1", 2102.680, 225.000], ["TopMetal1", 2178.280, 225.000], ["TopMetal1", 2253.880, 225.000], ["TopMetal1", 2329.480, 225.000], ["TopMetal1", 2405.080, 225.000], ["TopMetal1", 2480.680, 225.000], ["TopMetal1", 61.480, 325.000], ["TopMetal1", 137.080, 325.000], ["TopMetal1", 212.680, 325.000], ["TopMetal1", 288.280, 325.000], ["TopMetal1", 363.880, 325.000], ["TopMetal1", 439.480, 325.000], ["TopMetal1", 515.080, 325.000], ["TopMetal1", 590.680, 325.000], ["TopMetal1", 666.280, 325.000], ["TopMetal1", 741.880, 325.000], ["TopMetal1", 817.480, 325.000], ["TopMetal1", 893.080, 325.000], ["TopMetal1", 968.680, 325.000], ["TopMetal1", 1044.280, 325.000], ["TopMetal1", 1119.880, 325.000], ["TopMetal1", 1195.480, 325.000], ["TopMetal1", 1271.080, 325.000], ["TopMetal1", 1346.680, 325.000], ["TopMetal1", 1422.280, 325.000], ["TopMetal1", 1497.880, 325.000], ["TopMetal1", 1573.480, 325.000], ["TopMetal1", 1649.080, 325.000], ["TopMetal1", 1724.680, 325.000], ["TopMetal1", 1800.280, 325.000], ["TopMetal1", 1875.880, 325.000], ["TopMetal1", 1951.480, 325.000], ["TopMetal1", 2027.080, 325.000], ["TopMetal1", 2102.680, 325.000], ["TopMetal1", 2178.280, 325.000], ["TopMetal1", 2253.880, 325.000], ["TopMetal1", 2329.480, 325.000], ["TopMetal1", 2405.080, 325.000], ["TopMetal1", 2480.680, 325.000], ["TopMetal1", 61.480, 425.000], ["TopMetal1", 137.080, 425.000], ["TopMetal1", 212.680, 425.000], ["TopMetal1", 288.280, 425.000], ["TopMetal1", 363.880, 425.000], ["TopMetal1", 439.480, 425.000], ["TopMetal1", 515.080, 425.000], ["TopMetal1", 590.680, 425.000], ["TopMetal1", 666.280, 425.000], ["TopMetal1", 741.880, 425.000], ["TopMetal1", 817.480, 425.000], ["TopMetal1", 893.080, 425.000], ["TopMetal1", 968.680, 425.000], ["TopMetal1", 1044.280, 425.000], ["TopMetal1", 1119.880, 425.000], ["TopMetal1", 1195.480, 425.000], ["TopMetal1", 1271.080, 425.000], ["TopMetal1", 1346.680, 425.000], ["TopMetal1", 1422.280, 425.000], ["TopMetal1", 1497.880, 425.000], ["TopMetal1", 1573.480, 425.000], ["TopMetal1", 1649.080, 425.000], ["TopMetal1", 1724.680, 425.000], ["TopMetal1", 1800.280, 425.000], ["TopMetal1", 1875.880, 425.000], ["TopMetal1", 1951.480, 425.000], ["TopMetal1", 2027.080, 425.000], ["TopMetal1", 2102.680, 425.000], ["TopMetal1", 2178.280, 425.000], ["TopMetal1", 2253.880, 425.000], ["TopMetal1", 2329.480, 425.000], ["TopMetal1", 2405.080, 425.000], ["TopMetal1", 2480.680, 425.000], ["TopMetal1", 61.480, 525.000], ["TopMetal1", 137.080, 525.000], ["TopMetal1", 212.680, 525.000], ["TopMetal1", 288.280, 525.000], ["TopMetal1", 363.880, 525.000], ["TopMetal1", 439.480, 525.000], ["TopMetal1", 515.080, 525.000], ["TopMetal1", 590.680, 525.000], ["TopMetal1", 666.280, 525.000], ["TopMetal1", 741.880, 525.000], ["TopMetal1", 817.480, 525.000], ["TopMetal1", 893.080, 525.000], ["TopMetal1", 968.680, 525.000], ["TopMetal1", 1044.280, 525.000], ["TopMetal1", 1119.880, 525.000], ["TopMetal1", 1195.480, 525.000], ["TopMetal1", 1271.080, 525.000], ["TopMetal1", 1346.680, 525.000], ["TopMetal1", 1422.280, 525.000], ["TopMetal1", 1497.880, 525.000], ["TopMetal1", 1573.480, 525.000], ["TopMetal1", 1649.080, 525.000], ["TopMetal1", 1724.680, 525.000], ["TopMetal1", 1800.280, 525.000], ["TopMetal1", 1875.880, 525.000], ["TopMetal1", 1951.480, 525.000], ["TopMetal1", 2027.080, 525.000], ["TopMetal1", 2102.680, 525.000], ["TopMetal1", 2178.280, 525.000], ["TopMetal1", 2253.880, 525.000], ["TopMetal1", 2329.480, 525.000], ["TopMetal1", 2405.080, 525.000], ["TopMetal1", 2480.680, 525.000], ["TopMetal1", 61.480, 625.000], ["TopMetal1", 137.080, 625.000], ["TopMetal1", 212.680, 625.000], ["TopMetal1", 288.280, 625.000], ["TopMetal1", 363.880, 625.000], ["TopMetal1", 439.480, 625.000], ["TopMetal1", 515.080, 625.000], ["TopMetal1", 590.680, 625.000], ["TopMetal1", 666.280, 625.000], ["TopMetal1", 741.880, 625.000], ["TopMetal1", 817.480, 625.000], ["TopMetal1", 893.080, 625.000], ["TopMetal1", 968.680, 625.000], ["TopMetal1", 1044.280, 625.000], ["TopMetal1", 1119.880, 625.000], ["TopMetal1", 1195.480, 625.000], ["TopMetal1", 1271.080, 625.000], ["TopMetal1", 1346.680, 625.000], ["TopMetal1", 1422.280, 625.000], ["TopMetal1", 1497.880, 625.000], ["TopMetal1", 1573.480, 625.000], ["TopMetal1", 1649.080, 625.000], ["TopMetal1", 1724.680, 625.000], ["TopMetal1", 1800.280, 625.000], ["TopMetal1", 1875.880, 625.000], ["TopMetal1", 1951.480, 625.000], ["TopMetal1", 2027.080, 625.000], ["TopMetal1", 2102.680, 625.000], ["TopMetal1", 2178.280, 625.000], ["TopMetal1", 2253.880, 625.000], ["TopMetal1", 2329.480, 625.000], ["TopMetal1", 2405.080, 625.000], ["TopMetal1", 2480.680, 625.000], ["TopMetal1", 61.480, 725.000], ["TopMetal1", 137.080, 725.000], ["TopMetal1", 212.680, 725.000], ["TopMetal1", 288.280, 725.000], ["TopMetal1", 363.880, 725.000], ["TopMetal1", 439.480, 725.000], ["TopMetal1", 515.080, 725.000], ["TopMetal1", 590.680, 725.000], ["TopMetal1", 666.280, 725.000], ["TopMetal1", 741.880, 725.000], ["TopMetal1", 817.480, 725.000], ["TopMetal1", 893.080, 725.000], ["TopMetal1", 968.680, 725.000], ["TopMetal1", 1044.280, 725.000], ["TopMetal1", 1119.880, 725.000], ["TopMetal1", 1195.480, 725.000], ["TopMetal1", 1271.080, 725.000], ["TopMetal1", 1346.680, 725.000], ["TopMetal1", 1422.280, 725.000], ["TopMetal1", 1497.880, 725.000], ["TopMetal1", 1573.480, 725.000], ["TopMetal1", 1649.080, 725.000], ["TopMetal1", 1724.680, 725.000], ["TopMetal1", 1800.280, 725.000], ["TopMetal1", 1875.880, 725.000], ["TopMetal1", 1951.480, 725.000], ["TopMetal1", 2027.080, 725.000], ["TopMetal1", 2102.680, 725.000], ["TopMetal1", 2178.280, 725.000], ["TopMetal1", 2253.880, 725.000], ["TopMetal1", 2329.480, 725.000], ["TopMetal1", 2405.080, 725.000], ["TopMetal1", 2480.680, 725.000], ["TopMetal1", 61.480, 825.000], ["TopMetal1", 137.080, 825.000], ["TopMetal1", 212.680, 825.000], ["TopMetal1", 288.280, 825.000], ["TopMetal1", 363.880, 825.000], ["TopMetal1", 439.480, 825.000], ["TopMetal1", 515.080, 825.000], ["TopMetal1", 590.680, 825.000], ["TopMetal1", 666.280, 825.000], ["TopMetal1", 741.880, 825.000], ["TopMetal1", 817.480, 825.000], ["TopMetal1", 893.080, 825.000], ["TopMetal1", 968.680, 825.000], ["TopMetal1", 1044.280, 825.000], ["TopMetal1", 1119.880, 825.000], ["TopMetal1", 1195.480, 825.000], ["TopMetal1", 1271.080, 825.000], ["TopMetal1", 1346.680, 825.000], ["TopMetal1", 1422.280, 825.000], ["TopMetal1", 1497.880, 825.000], ["TopMetal1", 1573.480, 825.000], ["TopMetal1", 1649.080, 825.000], ["TopMetal1", 1724.680, 825.000], ["TopMetal1", 1800.280, 825.000], ["TopMetal1", 1875.880, 825.000], ["TopMetal1", 1951.480, 825.000], ["TopMetal1", 2027.080, 825.000], ["TopMetal1", 2102.680, 825.000], ["TopMetal1", 2178.280, 825.000], ["TopMetal1", 2253.880, 825.000], ["TopMetal1", 2329.480, 825.000], ["TopMetal1", 2405.080, 825.000], ["TopMetal1", 2480.680, 825.000], ["TopMetal1", 61.480, 925.000], ["TopMetal1", 137.080, 925.000], ["TopMetal1", 212.680, 925.000], ["TopMetal1", 288.280, 925.000], ["TopMetal1", 363.880, 925.000], ["TopMetal1", 439.480, 925.000], ["TopMetal1", 515.080, 925.000], ["TopMetal1", 590.680, 925.000], ["TopMetal1", 666.280, 925.000], ["TopMetal1", 741.880, 925.000], ["TopMetal1", 817.480, 925.000], ["TopMetal1", 893.080, 925.000], ["TopMetal1", 968.680, 925.000], ["TopMetal1", 1044.280, 925.000], ["TopMetal1", 1119.880, 925.000], ["TopMetal1", 1195.480, 925.000], ["TopMetal1", 1271.080, 925.000], ["TopMetal1", 1346.680, 925.000], ["TopMetal1", 1422.280, 925.000], ["TopMetal1", 1497.880, 925.000], ["TopMetal1", 1573.480, 925.000], ["TopMetal1", 1649.080, 925.000], ["TopMetal1", 1724.680, 925.000], ["TopMetal1", 1800.280, 925.000], ["TopMetal1", 1875.880, 925.000], ["TopMetal1", 1951.480, 925.000], ["TopMetal1", 2027.080, 925.000], ["TopMetal1", 2102.680, 925.000], ["TopMetal1", 2178.280, 925.000], ["TopMetal1", 2253.880, 925.000], ["TopMetal1", 2329.480, 925.000], ["TopMetal1", 2405.080, 925.000], ["TopMetal1", 2480.680, 925.000], ["TopMetal1", 61.480, 1025.000], ["TopMetal1", 137.080, 1025.000], ["TopMetal1", 212.680, 1025.000], ["TopMetal1", 288.280, 1025.000], ["TopMetal1", 363.880, 1025.000], ["TopMetal1", 439.480, 1025.000], ["TopMetal1", 515.080, 1025.000], ["TopMetal1", 590.680, 1025.000], ["TopMetal1", 666.280, 1025.000], ["TopMetal1", 741.880, 1025.000], ["TopMetal1", 817.480, 1025.000], ["TopMetal1", 893.080, 1025.000], ["TopMetal1", 968.680, 1025.000], ["TopMetal1", 1044.280, 1025.000], ["TopMetal1", 1119.880, 1025.000], ["TopMetal1", 1195.480, 1025.000], ["TopMetal1", 1271.080, 1025.000], ["TopMetal1", 1346.680, 1025.000], ["TopMetal1", 1422.280, 1025.000], ["TopMetal1", 1497.880, 1025.000], ["TopMetal1", 1573.480, 1025.000], ["TopMetal1", 1649.080, 1025.000], ["TopMetal1", 1724.680, 1025.000], ["TopMetal1", 1800.280, 1025.000], ["TopMetal1", 1875.880, 1025.000], ["TopMetal1", 1951.480, 1025.000], ["TopMetal1", 2027.080, 1025.000], ["TopMetal1", 2102.680, 1025.000], ["TopMetal1", 2178.280, 1025.000], ["TopMetal1", 2253.880, 1025.000], ["TopMetal1", 2329.480, 1025.000], ["TopMetal1", 2405.080, 1025.000], ["TopMetal1", 2480.680, 1025.000], ["TopMetal1", 61.480, 1125.000], ["TopMetal1", 137.080, 1125.000], ["TopMetal1", 212.680, 1125.000], ["TopMetal1", 288.280, 1125.000], ["TopMetal1", 363.880, 1125.000], ["TopMetal1", 439.480, 1125.000], ["TopMetal1", 515.080, 1125.000], ["TopMetal1", 590.680, 1125.000], ["TopMetal1", 666.280, 1125.000], ["TopMetal1", 741.880, 1125.000], ["TopMetal1", 817.480, 1125.000], ["TopMetal1", 893.080, 1125.000], ["TopMetal1", 968.680, 1125.000], ["TopMetal1", 1044.280, 1125.000], ["TopMetal1", 1119.880, 1125.000], ["TopMetal1", 1195.480, 1125.000], ["TopMetal1", 1271.080, 1125.000], ["TopMetal1", 1346.680, 1125.000], ["TopMetal1", 1422.280, 1125.000], ["TopMetal1", 1497.880, 1125.000], ["TopMetal1", 1573.480, 1125.000], ["TopMetal1", 1649.080, 1125.000], ["TopMetal1", 1724.680, 1125.000], ["TopMetal1", 1800.280, 1125.000], ["TopMetal1", 1875.880, 1125.000], ["TopMetal1", 1951.480, 1125.000], ["TopMetal1", 2027.080, 1125.000], ["TopMetal1", 2102.680, 1125.000], ["TopMetal1", 2178.280, 1125.000], ["TopMetal1", 2253.880, 1125.000], ["TopMetal1", 2329.480, 1125.000], ["TopMetal1", 2405.080, 1125.000], ["TopMetal1", 2480.680, 1125.000], ["TopMetal1", 61.480, 1225.000], ["TopMetal1", 137.080, 1225.000], ["TopMetal1", 212.680, 1225.000], ["TopMetal1", 288.280, 1225.000], ["TopMetal1", 363.880, 1225.000], ["TopMetal1", 439.480, 1225.000], ["TopMetal1", 515.080, 1225.000], ["TopMetal1", 590.680, 1225.000], ["TopMetal1", 666.280, 1225.000], ["TopMetal1", 741.880, 1225.000], ["TopMetal1", 817.480, 1225.000], ["TopMetal1", 893.080, 1225.000], ["TopMetal1", 968.680, 1225.000], ["TopMetal1", 1044.280, 1225.000], ["TopMetal1", 1119.880, 1225.000], ["TopMetal1", 1195.480, 1225.000], ["TopMetal1", 1271.080, 1225.000], ["TopMetal1", 1346.680, 1225.000], ["TopMetal1", 1422.280, 1225.000], ["TopMetal1", 1497.880, 1225.000], ["TopMetal1", 1573.480, 1225.000], ["TopMetal1", 1649.080, 1225.000], ["TopMetal1", 1724.680, 1225.000], ["TopMetal1", 1800.280, 1225.000], ["TopMetal1", 1875.880, 1225.000], ["TopMetal1", 1951.480, 1225.000], ["TopMetal1", 2027.080, 1225.000], ["TopMetal1", 2102.680, 1225.000], ["TopMetal1", 2178.280, 1225.000], ["TopMetal1", 2253.880, 1225.000], ["TopMetal1", 2329.480, 1225.000], ["TopMetal1", 2405.080, 1225.000], ["TopMetal1", 2480.680, 1225.000], ["TopMetal1", 61.480, 1325.000], ["TopMetal1", 137.080, 1325.000], ["TopMetal1", 212.680, 1325.000], ["TopMetal1", 288.280, 1325.000], ["TopMetal1", 363.880, 1325.000], ["TopMetal1", 439.480, 1325.000], ["TopMetal1", 515.080, 1325.000], ["TopMetal1", 590.680, 1325.000], ["TopMetal1", 666.280, 1325.000], ["TopMetal1", 741.880, 1325.000], ["TopMetal1", 817.480, 1325.000], ["TopMetal1", 893.080, 1325.000], ["TopMetal1", 968.680, 1325.000], ["TopMetal1", 1044.280, 1325.000], ["TopMetal1", 1119.880, 1325.000], ["TopMetal1", 1195.480, 1325.000], ["TopMetal1", 1271.080, 1325.000], ["TopMetal1", 1346.680, 1325.000], ["TopMetal1", 1422.280, 1325.000], ["TopMetal1", 1497.880, 1325.000], ["TopMetal1", 1573.480, 1325.000], ["TopMetal1", 1649.080, 1325.000], ["TopMetal1", 1724.680, 1325.000], ["TopMetal1", 1800.280, 1325.000], ["TopMetal1", 1875.880, 1325.000], ["TopMetal1", 1951.480, 1325.000], ["TopMetal1", 2027.080, 1325.000], ["TopMetal1", 2102.680, 1325.000], ["TopMetal1", 2178.280, 1325.000], ["TopMetal1", 2253.880, 1325.000], ["TopMetal1", 2329.480, 1325.000], ["TopMetal1", 2405.080, 1325.000], ["TopMetal1", 2480.680, 1325.000], ["TopMetal1", 61.480, 1425.000], ["TopMetal1", 137.080, 1425.000], ["TopMetal1", 212.680, 1425.000], ["TopMetal1", 288.280, 1425.000], ["TopMetal1", 363.880, 1425.000], ["TopMetal1", 439.480, 1425.000], ["TopMetal1", 515.080, 1425.000], ["TopMetal1", 590.680, 1425.000], ["TopMetal1", 666.280, 1425.000], ["TopMetal1", 741.880, 1425.000], ["TopMetal1", 817.480, 1425.000], ["TopMetal1", 893.080, 1425.000], ["TopMetal1", 968.680, 1425.000], ["TopMetal1", 1044.280, 1425.000], ["TopMetal1", 1119.880, 1425.000], ["TopMetal1", 1195.480, 1425.000], ["TopMetal1", 1271.080, 1425.000], ["TopMetal1", 1346.680, 1425.000], ["TopMetal1", 1422.280, 1425.000], ["TopMetal1", 1497.880, 1425.000], ["TopMetal1", 1573.480, 1425.000], ["TopMetal1", 1649.080, 1425.000], ["TopMetal1", 1724.680, 1425.000], ["TopMetal1", 1800.280, 1425.000], ["TopMetal1", 1875.880, 1425.000], ["TopMetal1", 1951.480, 1425.000], ["TopMetal1", 2027.080, 1425.000], ["TopMetal1", 2102.680, 1425.000], ["TopMetal1", 2178.280, 1425.000], ["TopMetal1", 2253.880, 1425.000], ["TopMetal1", 2329.480, 1425.000], ["TopMetal1", 2405.080, 1425.000], ["TopMetal1", 2480.680, 1425.000], ["TopMetal1", 61.480, 1525.000], ["TopMetal1", 137.080, 1525.000], ["TopMetal1", 212.680, 1525.000], ["TopMetal1", 288.280, 1525.000], ["TopMetal1", 363.880, 1525.000], ["TopMetal1", 439.480, 1525.000], ["TopMetal1", 515.080, 1525.000], ["TopMetal1", 590.680, 1525.000], ["TopMetal1", 666.280, 1525.000], ["TopMetal1", 741.880, 1525.000], ["TopMetal1", 817.480, 1525.000], ["TopMetal1", 893.080, 1525.000], ["TopMetal1", 968.680, 1525.000], ["TopMetal1", 1044.280, 1525.000], ["TopMetal1", 1119.880, 1525.000], ["TopMetal1", 1195.480, 1525.000], ["TopMetal1", 1271.080, 1525.000], ["TopMetal1", 1346.680, 1525.000], ["TopMetal1", 1422.280, 1525.000], ["TopMetal1", 1497.880, 1525.000], ["TopMetal1", 1573.480, 1525.000], ["TopMetal1", 1649.080, 1525.000], ["TopMetal1", 1724.680, 1525.000], ["TopMetal1", 1800.280, 1525.000], ["TopMetal1", 1875.880, 1525.000], ["TopMetal1", 1951.480, 1525.000], ["TopMetal1", 2027.080, 1525.000], ["TopMetal1", 2102.680, 1525.000], ["TopMetal1", 61.480, 1625.000], ["TopMetal1", 137.080, 1625.000], ["TopMetal1", 212.680, 1625.000], ["TopMetal1", 288.280, 1625.000], ["TopMetal1", 363.880, 1625.000], ["TopMetal1", 439.480, 1625.000], ["TopMetal1", 515.080, 1625.000], ["TopMetal1", 590.680, 1625.000], ["TopMetal1", 666.280, 1625.000], ["TopMetal1", 741.880, 1625.000], ["TopMetal1", 817.480, 1625.000], ["TopMetal1", 893.080, 1625.000], ["TopMetal1", 968.680, 1625.000], ["TopMetal1", 1044.280, 1625.000], ["TopMetal1", 1119.880, 1625.000], ["TopMetal1", 1195.480, 1625.000], ["TopMetal1", 1271.080, 1625.000], ["TopMetal1", 1346.680, 1625.000], ["TopMetal1", 1422.280, 1625.000], ["TopMetal1", 1497.880, 1625.000], ["TopMetal1", 1573.480, 1625.000], ["TopMetal1", 1649.080, 1625.000], ["TopMetal1", 1724.680, 1625.000], ["TopMetal1", 1800.280, 1625.000], ["TopMetal1", 1875.880, 1625.000], ["TopMetal1", 1951.480, 1625.000], ["TopMetal1", 2027.080, 1625.000], ["TopMetal1", 2102.680, 1625.000], ["TopMetal1", 61.480, 1725.000], ["TopMetal1", 137.080, 1725.000], ["TopMetal1", 212.680, 1725.000], ["TopMetal1", 288.280, 1725.000], ["TopMetal1", 363.880, 1725.000], ["TopMetal1", 439.480, 1725.000], ["TopMetal1", 515.080, 1725.000], ["TopMetal1", 590.680, 1725.000], ["TopMetal1", 666.280, 1725.000], ["TopMetal1", 741.880, 1725.000], ["TopMetal1", 817.480, 1725.000], ["TopMetal1", 893.080, 1725.000], ["TopMetal1", 968.680, 1725.000], ["TopMetal1", 1044.280, 1725.000], ["TopMetal1", 1119.880, 1725.000], ["TopMetal1", 1195.480, 1725.000], ["TopMetal1", 1271.080, 1725.000], ["TopMetal1", 1346.680, 1725.000], ["TopMetal1", 1422.280, 1725.000], ["TopMetal1", 1497.880, 1725.000], ["TopMetal1", 1573.480, 1725.000], ["TopMetal1", 1649.080, 1725.000], ["TopMetal1", 1724.680, 1725.000], ["TopMetal1", 1800.280, 1725.000], ["TopMetal1", 1875.880, 1725.000], ["TopMetal1", 1951.480, 1725.000], ["TopMetal1", 2027.080, 1725.000], ["TopMetal1", 2102.680, 1725.000], ["TopMetal1", 61.480, 1825.000], ["TopMetal1", 137.080, 1825.000], ["TopMetal1", 212.680, 1825.000], ["TopMetal1", 288.280, 1825.000], ["TopMetal1", 363.880, 1825.000], ["TopMetal1", 439.480, 1825.000], ["TopMetal1", 515.080, 1825.000], ["TopMetal1", 590.680, 1825.000], ["TopMetal1", 666.280, 1825.000], ["TopMetal1", 741.880, 1825.000], ["TopMetal1", 817.480, 1825.000], ["TopMetal1", 893.080, 1825.000], ["TopMetal1", 968.680, 1825.000], ["TopMetal1", 1044.280, 1825.000], ["TopMetal1", 1119.880, 1825.000], ["TopMetal1", 1195.480, 1825.000], ["TopMetal1", 1271.080, 1825.000], ["TopMetal1", 1346.680, 1825.000], ["TopMetal1", 1422.280, 1825.000], ["TopMetal1", 1497.880, 1825.000], ["TopMetal1", 1573.480, 1825.000], ["TopMetal1", 1649.080, 1825.000], ["TopMetal1", 1724.680, 1825.000], ["TopMetal1", 1800.280, 1825.000], ["TopMetal1", 1875.880, 1825.000], ["TopMetal1", 1951.480, 1825.000], ["TopMetal1", 2027.080, 1825.000], ["TopMetal1", 2102.680, 1825.000]]
sources.VSS = [["TopMetal1", 23.680, 75.000], ["TopMetal1", 99.280, 75.000], ["TopMetal1", 174.880, 75.000], ["TopMetal1", 250.480, 75.000], ["TopMetal1", 326.080, 75.000], ["TopMetal1", 401.680, 75.000], ["TopMetal1", 477.280, 75.000], ["TopMetal1", 552.880, 75.000], ["TopMetal1", 628.480, 75.000], ["TopMetal1", 704.080, 75.000], ["TopMetal1", 779.680, 75.000], ["TopMetal1", 855.280, 75.000], ["TopMetal1", 930.880, 75.000], ["TopMetal1", 1006.480, 75.000], ["TopMetal1", 1082.080, 75.000], ["TopMetal1", 1157.680, 75.000], ["TopMetal1", 1233.280, 75.000], ["TopMetal1", 1308.880, 75.000], ["TopMetal1", 1384.480, 75.000], ["TopMetal1", 1460.080, 75.000], ["TopMetal1", 1535.680, 75.000], ["TopMetal1", 1611.280, 75.000], ["TopMetal1", 1686.880, 75.000], ["TopMetal1", 1762.480, 75.000], ["TopMetal1", 1838.080, 75.000], ["TopMetal1", 1913.680, 75.000], ["TopMetal1", 1989.280, 75.000], ["TopMetal1", 2064.880, 75.000], ["TopMetal1", 2140.480, 75.000], ["TopMetal1", 2216.080, 75.000], ["TopMetal1", 2291.680, 75.000], ["TopMetal1", 2367.280, 75.000], ["TopMetal1", 2442.880, 75.000], ["TopMetal1", 2518.480, 75.000], ["TopMetal1", 23.680, 175.000], ["TopMetal1", 99.280, 175.000], ["TopMetal1", 174.880, 175.000], ["TopMetal1", 250.480, 175.000], ["TopMetal1", 326.080, 175.000], ["TopMetal1", 401.680, 175.000], ["TopMetal1", 477.280, 175.000], ["TopMetal1", 552.880, 175.000], ["TopMetal1", 628.480, 175.000], ["TopMetal1", 704.080, 175.000], ["TopMetal1", 779.680, 175.000], ["TopMetal1", 855.280, 175.000], ["TopMetal1", 930.880, 175.000], ["TopMetal1", 1006.480, 175.000], ["TopMetal1", 1082.080, 175.000], ["TopMetal1", 1157.680, 175.000], ["TopMetal1", 1233.280, 175.000], ["TopMetal1", 1308.880, 175.000], ["TopMetal1", 1384.480, 175.000], ["TopMetal1", 1460.080, 175.000], ["TopMetal1", 1535.680, 175.000], ["TopMetal1", 1611.280, 175.000], ["TopMetal1", 1686.880, 175.000], ["TopMetal1", 1762.480, 175.000], ["TopMetal1", 1838.080, 175.000], ["TopMetal1", 1913.680, 175.000], ["TopMetal1", 1989.280, 175.000], ["TopMetal1", 2064.880, 175.000], ["TopMetal1", 2140.480, 175.000], ["TopMetal1", 2216.080, 175.000], ["TopMetal1", 2291.680, 175.000], ["TopMetal1", 2367.280, 175.000], ["TopMetal1", 2442.880, 175.000], ["TopMetal1", 2518.480, 175.000], ["TopMetal1", 23.680, 275.000], ["TopMetal1", 99.280, 275.000], ["TopMetal1", 174.880, 275.000], ["TopMetal1", 250.480, 275.000], ["TopMetal1", 326.080, 275.000], ["TopMetal1", 401.680, 275.000], ["TopMetal1", 477.280, 275.000], ["TopMetal1", 552.880, 275.000], ["TopMetal1", 628.480, 275.000], ["TopMetal1", 704.080, 275.000], ["TopMetal1", 779.680, 275.000], ["TopMetal1", 855.280, 275.000], ["TopMetal1", 930.880, 275.000], ["TopMetal1", 1006.480, 275.000], ["TopMetal1", 1082.080, 275.000], ["TopMetal1", 1157.680, 275.000], ["TopMetal1", 1233.280, 275.000], ["TopMetal1", 1308.880, 275.000], ["TopMetal1", 1384.480, 275.000], ["TopMetal1", 1460.080, 275.000], ["TopMetal1", 1535.680, 275.000], ["TopMetal1", 1611.280, 275.000], ["TopMetal1", 1686.880, 275.000], ["TopMetal1", 1762.480, 275.000], ["TopMetal1", 1838.080, 275.000], ["TopMetal1", 1913.680, 275.000], ["TopMetal1", 1989.280, 275.000], ["TopMetal1", 2064.880, 275.000], ["TopMetal1", 2140.480, 275.000], ["TopMetal1", 2216.080, 275.000], ["TopMetal1", 2291.680, 275.000], ["TopMetal1", 2367.280, 275.000], ["TopMetal1", 2442.880, 275.000], ["TopMetal1", 2518.480, 275.000], ["TopMetal1", 23.680, 375.000], ["TopMetal1", 99.280, 375.000], ["TopMetal1", 174.880, 375.000], ["TopMetal1", 250.480, 375.000], ["TopMetal1", 326.080, 375.000], ["TopMetal1", 401.680, 375.000], ["TopMetal1", 477.280, 375.000], ["TopMetal1", 552.880, 375.000], ["TopMetal1", 628.480, 375.000], ["TopMetal1", 704.080, 375.000], ["TopMetal1", 779.680, 375.000], ["TopMetal1", 855.280, 375.000], ["TopMetal1", 930.880, 375.000], ["TopMetal1", 1006.480, 375.000], ["TopMetal1", 1082.080, 375.000], ["TopMetal1", 1157.680, 375.000], ["TopMetal1", 1233.280, 375.000], ["TopMetal1", 1308.880, 375.000], ["TopMetal1", 1384.480, 375.000], ["TopMetal1", 1460.080, 375.000], ["TopMetal1", 1535.680, 375.000], ["TopMetal1", 1611.280, 375.000], ["TopMetal1", 1686.880, 375.000], ["TopMetal1", 1762.480, 375.000], ["TopMetal1", 1838.080, 375.000], ["TopMetal1", 1913.680, 375.000], ["TopMetal1", 1989.280, 375.000], ["TopMetal1", 2064.880, 375.000], ["TopMetal1", 2140.480, 375.000], ["TopMetal1", 2216.080, 375.000], ["TopMetal1", 2291.680, 375.000], ["TopMetal1", 2367.280, 375.000], ["TopMetal1", 2442.880, 375.000], ["TopMetal1", 2518.480, 375.000], ["TopMetal1", 23.680, 475.000], ["TopMetal1", 99.280, 475.000], ["TopMetal1", 174.880, 475.000], ["TopMetal1", 250.480, 475.000], ["TopMetal1", 326.080, 475.000], ["TopMetal1", 401.680, 475.000], ["TopMetal1", 477.280, 475.000], ["TopMetal1", 552.880, 475.000], ["TopMetal1", 628.480, 475.000], ["TopMetal1", 704.080, 475.000], ["TopMetal1", 779.680, 475.000], ["TopMetal1", 855.280, 475.000], ["TopMetal1", 930.880, 475.000], ["TopMetal1", 1006.480, 475.000], ["TopMetal1", 1082.080, 475.000], ["TopMetal1", 1157.680, 475.000], ["TopMetal1", 1233.280, 475.000], ["TopMetal1", 1308.880, 475.000], ["TopMetal1", 1384.480, 475.000], ["TopMetal1", 1460.080, 475.000], ["TopMetal1", 1535.680, 475.000], ["TopMetal1", 1611.280, 475.000], ["TopMetal1", 1686.880, 475.000], ["TopMetal1", 1762.480, 475.000], ["TopMetal1", 1838.080, 475.000], ["TopMetal1", 1913.680, 475.000], ["TopMetal1", 1989.280, 475.000], ["TopMetal1", 2064.880, 475.000], ["TopMetal1", 2140.480, 475.000], ["TopMetal1", 2216.080, 475.000], ["TopMetal1", 2291.680, 475.000], ["TopMetal1", 2367.280, 475.000], ["TopMetal1", 2442.880, 475.000], ["TopMetal1", 2518.480, 475.000], ["TopMetal1", 23.680, 575.000], ["TopMetal1", 99.280, 575.000], ["TopMetal1", 174.880, 575.000], ["TopMetal1", 250.480, 575.000], ["TopMetal1", 326.080, 575.000], ["TopMetal1", 401.680, 575.000], ["TopMetal1", 477.280, 575.000], ["TopMetal1", 552.880, 575.000], ["TopMetal1", 628.480, 575.000], ["TopMetal1", 704.080, 575.000], ["TopMetal1", 779.680, 575.000], ["TopMetal1", 855.280, 575.000], ["TopMetal1", 930.880, 575.000], ["TopMetal1", 1006.480, 575.000], ["TopMetal1", 1082.080, 575.000], ["TopMetal1", 1157.680, 575.000], ["TopMetal1", 1233.280, 575.000], ["TopMetal1", 1308.880, 575.000], ["TopMetal1", 1384.480, 575.000], ["TopMetal1", 1460.080, 575.000], ["TopMetal1", 1535.680, 575.000], ["TopMetal1", 1611.280, 575.000], ["TopMetal1", 1686.880, 575.000], ["TopMetal1", 1762.480, 575.000], ["TopMetal1", 1838.080, 575.000], ["TopMetal1", 1913.680, 575.000], ["TopMetal1", 1989.280, 575.000], ["TopMetal1", 2064.880, 575.000], ["TopMetal1", 2140.480, 575.000], ["TopMetal1", 2216.080, 575.000], ["TopMetal1", 2291.680, 575.000], ["TopMetal1", 2367.280, 575.000], ["TopMetal1", 2442.880, 575.000], ["TopMetal1", 2518.480, 575.000], ["TopMetal1", 23.680, 675.000], ["TopMetal1", 99.280, 675.000], ["TopMetal1", 174.880, 675.000], ["TopMetal1", 250.480, 675.000], ["TopMetal1", 326.080, 675.000], ["TopMetal1", 401.680, 675.000], ["TopMetal1", 477.280, 675.000], ["TopMetal1", 552.880, 675.000], ["TopMetal1", 628.480, 675.000], ["TopMetal1", 704.080, 675.000], ["TopMetal1", 779.680, 675.000], ["TopMetal1", 855.280, 675.000], ["TopMetal1", 930.880, 675.000], ["TopMetal1", 1006.480, 675.000], ["TopMetal1", 1082.080, 675.000], ["TopMetal1", 1157.680, 675.000], ["TopMetal1", 1233.280, 675.000], ["TopMetal1", 1308.880, 675.000], ["TopMetal1", 1384.480, 675.000], ["TopMetal1", 1460.080, 675.000], ["TopMetal1", 1535.680, 675.000], ["TopMetal1", 1611.280, 675.000], ["TopMetal1", 1686.880, 675.000], ["TopMetal1", 1762.480, 675.000], ["TopMetal1", 1838.080, 675.000], ["TopMetal1", 1913.680, 675.000], ["TopMetal1", 1989.280, 675.000], ["TopMetal1", 2064.880, 675.000], ["TopMetal1", 2140.480, 675.000], ["TopMetal1", 2216.080, 675.000], ["TopMetal1", 2291.680, 675.000], ["TopMetal1", 2367.280, 675.000], ["TopMetal1", 2442.880, 675.000], ["TopMetal1", 2518.480, 675.000], ["TopMetal1", 23.680, 775.000], ["TopMetal1", 99.280, 775.000], ["TopMetal1", 174.880, 775.000], ["TopMetal1", 250.480, 775.000], ["TopMetal1", 326.080, 775.000], ["TopMetal1", 401.680, 775.000], ["TopMetal1", 477.280, 775.000], ["TopMetal1", 552.880, 775.000], ["TopMetal1", 628.480, 775.000], ["TopMetal1", 704.080, 775.000], ["TopMetal1", 779.680, 775.000], ["TopMetal1", 855.280, 775.000], ["TopMetal1", 930.880, 775.000], ["TopMetal1", 1006.480, 775.000], ["TopMetal1", 1082.080, 775.000], ["TopMetal1", 1157.680, 775.000], ["TopMetal1", 1233.280, 775.000], ["TopMetal1", 1308.880, 775.000], ["TopMetal1", 1384.480, 775.000], ["TopMetal1", 1460.080, 775.000], ["TopMetal1", 1535.680, 775.000], ["TopMetal1", 1611.280, 775.000], ["TopMetal1", 1686.880, 775.000], ["TopMetal1", 1762.480, 775.000], ["TopMetal1", 1838.080, 775.000], ["TopMetal1", 1913.680, 775.000], ["TopMetal1", 1989.280, 775.000], ["TopMetal1", 2064.880, 775.000], ["TopMetal1", 2140.480, 775.000], ["TopMetal1", 2216.080, 775.000], ["TopMetal1", 2291.680, 775.000], ["TopMetal1", 2367.280, 775.000], ["TopMetal1", 2442.880, 775.000], ["TopMetal1", 2518.480, 775.000], ["TopMetal1", 23.680, 875.000], ["TopMetal1", 99.280, 875.000], ["TopMetal1", 174.880, 875.000], ["TopMetal1", 250.480, 875.000], ["TopMetal1", 326.080, 875.000], ["TopMetal1", 401.680, 875.000], ["TopMetal1", 477.280, 875.000], ["TopMetal1", 552.880, 875.000], ["TopMetal1", 628.480, 875.000], ["TopMetal1", 704.080, 875.000], ["TopMetal1", 779.680, 875.000], ["TopMetal1", 855.280, 875.000], ["TopMetal1", 930.880, 875.000], ["TopMetal1", 1006.480, 875.000], ["TopMetal1", 1082.080, 875.000], ["TopMetal1", 1157.680, 875.000], ["TopMetal1", 1233.280, 875.000], ["TopMetal1", 1308.880, 875.000], ["TopMetal1", 1384.480, 875.000], ["TopMetal1", 1460.080, 875.000], ["TopMetal1", 1535.680, 875.000], ["TopMetal1", 1611.280, 875.000], ["TopMetal1", 1686.880, 875.000], ["TopMetal1", 1762.480, 875.000], ["TopMetal1", 1838.080, 875.000], ["TopMetal1", 1913.680, 875.000], ["TopMetal1", 1989.280, 875.000], ["TopMetal1", 2064.880, 875.000], ["TopMetal1", 2140.480, 875.000], ["TopMetal1", 2216.080, 875.000], ["TopMetal1", 2291.680, 875.000], ["TopMetal1", 2367.280, 875.000], ["TopMetal1", 2442.880, 875.000], ["TopMetal1", 2518.480, 875.000], ["TopMetal1", 23.680, 975.000], ["TopMetal1", 99.280, 975.000], ["TopMetal1", 174.880, 975.000], ["TopMetal1", 250.480, 975.000], ["TopMetal1", 326.080, 975.000], ["TopMetal1", 401.680, 975.000], ["TopMetal1", 477.280, 975.000], ["TopMetal1", 552.880, 975.000], ["TopMetal1", 628.480, 975.000], ["TopMetal1", 704.080, 975.000], ["TopMetal1", 779.680, 975.000], ["TopMetal1", 855.280, 975.000], ["TopMetal1", 930.880, 975.000], ["TopMetal1", 1006.480, 975.000], ["TopMetal1", 1082.080, 975.000], ["TopMetal1", 1157.680, 975.000], ["TopMetal1", 1233.280, 975.000], ["TopMetal1", 1308.880, 975.000], ["TopMetal1", 1384.480, 975.000], ["TopMetal1", 1460.080, 975.000], ["TopMetal1", 1535.680, 975.000], ["TopMetal1", 1611.280, 975.000], ["TopMetal1", 1686.880, 975.000], ["TopMetal1", 1762.480, 975.000], ["TopMetal1", 1838.080, 975.000], ["TopMetal1", 1913.680, 975.000], ["TopMetal1", 1989.280, 975.000], ["TopMetal1", 2064.880, 975.000], ["TopMetal1", 2140.480, 975.000], ["TopMetal1", 2216.080, 975.000], ["TopMetal1", 2291.680, 975.000], ["TopMetal1", 2367.280, 975.000], ["TopMetal1", 2442.880, 975.000], ["TopMetal1", 2518.480, 975.000], ["TopMetal1", 23.680, 1075.000], ["TopMetal1", 99.280, 1075.000], ["TopMetal1", 174.880, 1075.000], ["TopMetal1", 250.480, 1075.000], ["TopMetal1", 326.080, 1075.000], ["TopMetal1", 401.680, 1075.000], ["TopMetal1", 477.280, 1075.000], ["TopMetal1", 552.880, 1075.000], ["TopMetal1", 628.480, 1075.000], ["TopMetal1", 704.080, 1075.000], ["TopMetal1", 779.680, 1075.000], ["TopMetal1", 855.280, 1075.000], ["TopMetal1", 930.880, 1075.000], ["TopMetal1", 1006.480, 1075.000], ["TopMetal1", 1082.080, 1075.000], ["TopMetal1", 1157.680, 1075.000], ["TopMetal1", 1233.280, 1075.000], ["TopMetal1", 1308.880, 1075.000], ["TopMetal1", 1384.480, 1075.000], ["TopMetal1", 1460.080, 1075.000], ["TopMetal1", 1535.680, 1075.000], ["TopMetal1", 1611.280, 1075.000], ["TopMetal1", 1686.880, 1075.000], ["TopMetal1", 1762.480, 1075.000], ["TopMetal1", 1838.080, 1075.000], ["TopMetal1", 1913.680, 1075.000], ["TopMetal1", 1989.280, 1075.000], ["TopMetal1", 2064.880, 1075.000], ["TopMetal1", 2140.480, 1075.000], ["TopMetal1", 2216.080, 1075.000], ["TopMetal1", 2291.680, 1075.000], ["TopMetal1", 2367.280, 1075.000], ["TopMetal1", 2442.880, 1075.000], ["TopMetal1", 2518.480, 1075.000], ["TopMetal1", 23.680, 1175.000], ["TopMetal1", 99.280, 1175.000], ["TopMetal1", 174.880, 1175.000], ["TopMetal1", 250.480, 1175.000], ["TopMetal1", 326.080, 1175.000], ["TopMetal1", 401.680, 1175.000], ["TopMetal1", 477.280, 1175.000], ["TopMetal1", 552.880, 1175.000], ["TopMetal1", 628.480, 1175.000], ["TopMetal1", 704.080, 1175.000], ["TopMetal1", 779.680, 1175.000], ["TopMetal1", 855.280, 1175.000], ["TopMetal1", 930.880, 1175.000], ["TopMetal1", 1006.480, 1175.000], ["TopMetal1", 1082.080, 1175.000], ["TopMetal1", 1157.680, 1175.000], ["TopMetal1", 1233.280, 1175.000], ["TopMetal1", 1308.880, 1175.000], ["TopMetal1", 1384.480, 1175.000], ["TopMetal1", 1460.080, 1175.000], ["TopMetal1", 1535.680, 1175.000], ["TopMetal1", 1611.280, 1175.000], ["TopMetal1", 1686.880, 1175.000], ["TopMetal1", 1762.480, 1175.000], ["TopMetal1", 1838.080, 1175.000], ["TopMetal1", 1913.680, 1175.000], ["TopMetal1", 1989.280, 1175.000], ["TopMetal1", 2064.880, 1175.000], ["TopMetal1", 2140.480, 1175.000], ["TopMetal1", 2216.080, 1175.000], ["TopMetal1", 2291.680, 1175.000], ["TopMetal1", 2367.280, 1175.000], ["TopMetal1", 2442.880, 1175.000], ["TopMetal1", 2518.480, 1175.000], ["TopMetal1", 23.680, 1275.000], ["TopMetal1", 99.280, 1275.000], ["TopMetal1", 174.880, 1275.000], ["TopMetal1", 250.480, 1275.000], ["TopMetal1", 326.080, 1275.000], ["TopMetal1", 401.680, 1275.000], ["TopMetal1", 477.280, 1275.000], ["TopMetal1", 552.880, 1275.000], ["TopMetal1", 628.480, 1275.000], ["TopMetal1", 704.080, 1275.000], ["TopMetal1", 779.680, 1275.000], ["TopMetal1", 855.280, 1275.000], ["TopMetal1", 930.880, 1275.000], ["TopMetal1", 1006.480, 1275.000], ["TopMetal1", 1082.080, 1275.000], ["TopMetal1", 1157.680, 1275.000], ["TopMetal1", 1233.280, 1275.000], ["TopMetal1", 1308.880, 1275.000], ["TopMetal1", 1384.480, 1275.000], ["TopMetal1", 1460.080, 1275.000], ["TopMetal1", 1535.680, 1275.000], ["TopMetal1", 1611.280, 1275.000], ["TopMetal1", 1686.880, 1275.000], ["TopMetal1", 1762.480, 1275.000], ["TopMetal1", 1838.080, 1275.000], ["TopMetal1", 1913.680, 1275.000], ["TopMetal1", 1989.280, 1275.000], ["TopMetal1", 2064.880, 1275.000], ["TopMetal1", 2140.480, 1275.000], ["TopMetal1", 2216.080, 1275.000], ["TopMetal1", 2291.680, 1275.000], ["TopMetal1", 2367.280, 1275.000], ["TopMetal1", 2442.880, 1275.000], ["TopMetal1", 2518.480, 1275.000], ["TopMetal1", 23.680, 1375.000], ["TopMetal1", 99.280, 1375.000], ["TopMetal1", 174.880, 1375.000], ["TopMetal1", 250.480, 1375.000], ["TopMetal1", 326.080, 1375.000], ["TopMetal1", 401.680, 1375.000], ["TopMetal1", 477.280, 1375.000], ["TopMetal1", 552.880, 1375.000], ["TopMetal1", 628.480, 1375.000], ["TopMetal1", 704.080, 1375.000], ["TopMetal1", 779.680, 1375.000], ["TopMetal1", 855.280, 1375.000], ["TopMetal1", 930.880, 1375.000], ["TopMetal1", 1006.480, 1375.000], ["TopMetal1", 1082.080, 1375.000], ["TopMetal1", 1157.680, 1375.000], ["TopMetal1", 1233.280, 1375.000], ["TopMetal1", 1308.880, 1375.000], ["TopMetal1", 1384.480, 1375.000], ["TopMetal1", 1460.080, 1375.000], ["TopMetal1", 1535.680, 1375.000], ["TopMetal1", 1611.280, 1375.000], ["TopMetal1", 1686.880, 1375.000], ["TopMetal1", 1762.480, 1375.000], ["TopMetal1", 1838.080, 1375.000], ["TopMetal1", 1913.680, 1375.000], ["TopMetal1", 1989.280, 1375.000], ["TopMetal1", 2064.880, 1375.000], ["TopMetal1", 2140.480, 1375.000], ["TopMetal1", 2216.080, 1375.000], ["TopMetal1", 2291.680, 1375.000], ["TopMetal1", 2367.280, 1375.000], ["TopMetal1", 2442.880, 1375.000], ["TopMetal1", 2518.480, 1375.000], ["TopMetal1", 23.680, 1475.000], ["TopMetal1", 99.280, 1475.000], ["TopMetal1", 174.880, 1475.000], ["TopMetal1", 250.480, 1475.000], ["TopMetal1", 326.080, 1475.000], ["TopMetal1", 401.680, 1475.000], ["TopMetal1", 477.280, 1475.000], ["TopMetal1", 552.880, 1475.000], ["TopMetal1", 628.480, 1475.000], ["TopMetal1", 704.080, 1475.000], ["TopMetal1", 779.680, 1475.000], ["TopMetal1", 855.280, 1475.000], ["TopMetal1", 930.880, 1475.000], ["TopMetal1", 1006.480, 1475.000], ["TopMetal1", 1082.080, 1475.000], ["TopMetal1", 1157.680, 1475.000], ["TopMetal1", 1233.280, 1475.000], ["TopMetal1", 1308.880, 1475.000], ["TopMetal1", 1384.480, 1475.000], ["TopMetal1", 1460.080, 1475.000], ["TopMetal1", 1535.680, 1475.000], ["TopMetal1", 1611.280, 1475.000], ["TopMetal1", 1686.880, 1475.000], ["TopMetal1", 1762.480, 1475.000], ["TopMetal1", 1838.080, 1475.000], ["TopMetal1", 1913.680, 1475.000], ["TopMetal1", 1989.280, 1475.000], ["TopMetal1", 2064.880, 1475.000], ["TopMetal1", 2140.480, 1475.000], ["TopMetal1", 2216.080, 1475.000], ["TopMetal1", 2291.680, 1475.000], ["TopMetal1", 2367.280, 1475.000], ["TopMetal1", 2442.880, 1475.000], ["TopMetal1", 2518.480, 1475.000], ["TopMetal1", 23.680, 1575.000], ["TopMetal1", 99.280, 1575.000], ["TopMetal1", 174.880, 1575.000], ["TopMetal1", 250.480, 1575.000], ["TopMetal1", 326.080, 1575.000], ["TopMetal1", 401.680, 1575.000], ["TopMetal1", 477.280, 1575.000], ["TopMetal1", 552.880, 1575.000], ["TopMetal1", 628.480, 1575.000], ["TopMetal1", 704.080, 1575.000], ["TopMetal1", 779.680, 1575.000], ["TopMetal1", 855.280, 1575.000], ["TopMetal1", 930.880, 1575.000], ["TopMetal1", 1006.480, 1575.000], ["TopMetal1", 1082.080, 1575.000], ["TopMetal1", 1157.680, 1575.000], ["TopMetal1", 1233.280, 1575.000], ["TopMetal1", 1308.880, 1575.000], ["TopMetal1", 1384.480, 1575.000], ["TopMetal1", 1460.080, 1575.000], ["TopMetal1", 1535.680, 1575.000], ["TopMetal1", 1611.280, 1575.000], ["TopMetal1", 1686.880, 1575.000], ["TopMetal1", 1762.480, 1575.000], ["TopMetal1", 1838.080, 1575.000], ["TopMetal1", 1913.680, 1575.000], ["TopMetal1", 1989.280, 1575.000], ["TopMetal1", 2064.880, 1575.000], ["TopMetal1", 23.680, 1675.000], ["TopMetal1", 99.280, 1675.000], ["TopMetal1", 174.880, 1675.000], ["TopMetal1", 250.480, 1675.000], ["TopMetal1", 326.080, 1675.000], ["TopMetal1", 401.680, 1675.000], ["TopMetal1", 477.280, 1675.000], ["TopMetal1", 552.880, 1675.000], ["TopMetal1", 628.480, 1675.000], ["TopMetal1", 704.080, 1675.000], ["TopMetal1", 779.680, 1675.000], ["TopMetal1", 855.280, 1675.000], ["TopMetal1", 930.880, 1675.000], ["TopMetal1", 1006.480, 1675.000], ["TopMetal1", 1082.080, 1675.000], ["TopMetal1", 1157.680, 1675.000], ["TopMetal1", 1233.280, 1675.000], ["TopMetal1", 1308.880, 1675.000], ["TopMetal1", 1384.480, 1675.000], ["TopMetal1", 1460.080, 1675.000], ["TopMetal1", 1535.680, 1675.000], ["TopMetal1", 1611.280, 1675.000], ["TopMetal1", 1686.880, 1675.000], ["TopMetal1", 1762.480, 1675.000], ["TopMetal1", 1838.080, 1675.000], ["TopMetal1", 1913.680, 1675.000], ["TopMetal1", 1989.280, 1675.000], ["TopMetal1", 2064.880, 1675.000], ["TopMetal1", 23.680, 1775.000], ["TopMetal1", 99.280, 1775.000], ["TopMetal1", 174.880, 1775.000], ["TopMetal1", 250.480, 1775.000], ["TopMetal1", 326.080, 1775.000], ["TopMetal1", 401.680, 1775.000], ["TopMetal1", 477.280, 1775.000], ["TopMetal1", 552.880, 1775.000], ["TopMetal1", 628.480, 1775.000], ["TopMetal1", 704.080, 1775.000], ["TopMetal1", 779.680, 1775.000], ["TopMetal1", 855.280, 1775.000], ["TopMetal1", 930.880, 1775.000], ["TopMetal1", 1006.480, 1775.000], ["TopMetal1", 1082.080, 1775.000], ["TopMetal1", 1157.680, 1775.000], ["TopMetal1", 1233.280, 1775.000], ["TopMetal1", 1308.880, 1775.000], ["TopMetal1", 1384.480, 1775.000], ["TopMetal1", 1460.080, 1775.000], ["TopMetal1", 1535.680, 1775.000], ["TopMetal1", 1611.280, 1775.000], ["TopMetal1", 1686.880, 1775.000], ["TopMetal1", 1762.480, 1775.000], ["TopMetal1", 1838.080, 1775.000], ["TopMetal1", 1913.680, 1775.000], ["TopMetal1", 1989.280, 1775.000], ["TopMetal1", 2064.880, 1775.000], ["TopMetal1", 23.680, 1875.000], ["TopMetal1", 99.280, 1875.000], ["TopMetal1", 174.880, 1875.000], ["TopMetal1", 250.480, 1875.000], ["TopMetal1", 326.080, 1875.000], ["TopMetal1", 401.680, 1875.000], ["TopMetal1", 477.280, 1875.000], ["TopMetal1", 552.880, 1875.000], ["TopMetal1", 628.480, 1875.000], ["TopMetal1", 704.080, 1875.000], ["TopMetal1", 779.680, 1875.000], ["TopMetal1", 855.280, 1875.000], ["TopMetal1", 930.880, 1875.000], ["TopMetal1", 1006.480, 1875.000], ["TopMetal1", 1082.080, 1875.000], ["TopMetal1", 1157.680, 1875.000], ["TopMetal1", 1233.280, 1875.000], ["TopMetal1", 1308.880, 1875.000], ["TopMetal1", 1384.480, 1875.000], ["TopMetal1", 1460.080, 1875.000], ["TopMetal1", 1535.680, 1875.000], ["TopMetal1", 1611.280, 1875.000], ["TopMetal1", 1686.880, 1875.000], ["TopMetal1", 1762.480, 1875.000], ["TopMetal1", 1838.080, 1875.000], ["TopMetal1", 1913.680, 1875.000], ["TopMetal1", 1989.280, 1875.000], ["TopMetal1", 2064.880, 1875.000]]
# END IR FEED POINTS
