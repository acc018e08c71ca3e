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
