# Phalaborwa-CIR sign-off, base and late-change revisions
include = ["signoff/cir_top.limits.toml", "signoff/$variant.toml"]
name = "cir_top-$variant"
patience = 3

[vars]
variant = "base"
build = "build/cir_top"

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

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned; the interface ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes a transfer on apb_psel in its setup phase and answers in the access phase, so the enable carries no information"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register is at most 16 bits wide; upper write data bits are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_accumulator.armed", "u_apb_bridge.acknowledge", "u_apb_bridge.request", "u_ingest_fifo.drop_gray", "u_ingest_fifo.read_gray", "u_ingest_fifo.write_gray", "u_registers.irq"]
reason = "levels and Gray-coded pointers and counters, each through a cir_sync of two flops (three on the FIFO write pointer)"

[[crossing]]
scheme = "reset"
from = ["corr_rst_n"]
to = ["u_corr_reset_sync.first", "u_corr_reset_sync.second", "u_fifo_reset_sync.first", "u_fifo_reset_sync.second"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through a reset synchronizer in each domain it resets"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second", "u_fifo_reset_sync.first", "u_fifo_reset_sync.second"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through a reset synchronizer in each domain it resets"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.first", "u_apb_reset_sync.second"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_bridge.core_ready", "u_ingest_fifo.write_ready"]
reason = "reset-state levels (core out of reset, FIFO write side out of reset) carried through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ingest_fifo.g_entry*"]
to = ["u_ingest_fifo.beat_data", "u_ingest_fifo.beat_first"]
reason = "FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_error", "u_apb_bridge.response_data"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "response held in the core domain before the acknowledge rises, taken by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_address", "u_apb_bridge.hold_write", "u_apb_bridge.hold_write_data"]
reason = "request held in the APB domain before the request rises, sampled by the core only after the synchronized request"
