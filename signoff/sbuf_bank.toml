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
