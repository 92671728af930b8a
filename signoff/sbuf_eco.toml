include = ["signoff/sbuf.limits.toml", "constraints/crossings.toml"]
design = "designs/sbuf.json"
patience = 3

[vars]
eco = "build/flow/sbuf_eco"
base = "build/flow/sbuf"

[files]
synth = "$base/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbuf_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbuf_eco_shift.sdc"]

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

# REVISED BUDGETS
# The locked entries for host_* and rd* come first and bind, so these two
# add nothing that sign-off judges. They state the revision's figures.
[[timing.port]]
name = ["host_in_data*", "host_in_valid", "host_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["rd*_cmd_ready", "rd*_data*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# THE BASE THAT THE ECO STARTS FROM
[frozen]
start = "$base/fix.odb"
keep = ["clock_tree", "placement", "outline"]
except = ["u_host_pipe.*", "output*", "input*", "hold*", "wire*", "place*", "clock_split_6", "clone_1_u_host_pipe.g_second[5].u_gate.u_cell"]
reason = "the revision moves the host bus second stage and ready_east beside the new host_out pins, each onto an existing leaf of its clock and enable, moves the host_out port buffers and the host_out_ready input cells with them, and removes the repeaters that led to the old pins on the east edge; the clock tree cells, the partitions, the macros, the other cells and the outline stay as they are. The base's clone of the second stage's gate 5 and its split buffer (clock_split_6 on the base of 96cd579 and on that of 2ffe7bc, clock_split_7 on that of 5b19459) stay in place unchanged, but lose every load, because the clone's 11 registers rejoin leaves of gate 14 beside their new places (on the base of 8b52655, where they stayed on it, they sat 230 um from it and missed the slew limit)"

[[coverage.exclude]]
module = "sbuf_reset_sync"
text = ["test_mode ? rst_n_in : stage2"]
reason = "test_mode is low in functional operation and high only in shift mode, so the bypass of the reset synchronizers is exercised by scan and not by the functional bench"

[[coverage.exclude]]
module = "sbuf_apb_core"
text = ["if (lk_valid) begin"]
reason = "the table read state is entered only at the edge after the descriptor manager's grant, which the descriptor manager registers as lk_valid at that same edge, and a core reset clears both units at one edge, so lk_valid is always high in that state"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the APB slave decodes word addresses on apb_addr[11:2], as the interface document's APB table states; the two byte-address bits are not read"

[[allow]]
what = "unread_input"
names = ["apb_strb[1]", "apb_strb[2]", "apb_strb[3]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "every writable register field lies in apb_wdata[4:0], in byte lane 0, so the other lanes' strobes and data bits are not read; synthesis removes the register bits that they would load"
