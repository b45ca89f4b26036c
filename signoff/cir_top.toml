# Phalaborwa-CIR sign-off, base and late-change revisions
include = ["signoff/cir_top.limits.toml", "signoff/$variant.toml"]
name = "cir_top-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/cir_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cir_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; functional mode holds the test controls low"

[power]
mode = "func"
workload = "test=workload"

# Scan ports in functional mode keep the shift mode's share of each period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
