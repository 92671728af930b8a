include = "signoff/sbuf_bank.limits.toml"
design = "designs/sbuf_bank.json"
patience = 2

[files]
synth = "build/flow/sbuf_bank/synth.v"
odb = "build/flow/sbuf_bank/final.odb"
gds = "build/flow/sbuf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbuf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbuf_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Partition port budgets. They split the top's core_clk paths by the
# floorplan's distances, as the partition SDC states.
[[timing.port]]
name = ["wr_*", "rq_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["rt_valid*", "rt_data*", "rt_fill*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["rt_pop*"]
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
