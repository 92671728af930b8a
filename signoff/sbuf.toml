include = ["signoff/sbuf.limits.toml", "constraints/crossings.toml"]
design = "designs/sbuf.json"
patience = 3

[files]
synth = "build/flow/sbuf/synth.v"
odb = "build/flow/sbuf/final.odb"
gds = "build/flow/sbuf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbuf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbuf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "sbuf_bank"
lef = "build/flow/sbuf_bank/sbuf_bank.lef"
gds = "build/flow/sbuf_bank/final.gds"
lib = { slow = "build/flow/sbuf_bank/sbuf_bank_slow.lib", typical = "build/flow/sbuf_bank/sbuf_bank_typical.lib", fast = "build/flow/sbuf_bank/sbuf_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
