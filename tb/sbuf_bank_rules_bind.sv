// Port rules of the bank partition, checked inside every sbuf_bank of the top bench.
module sbuf_bank_rules_check (
  input         core_clk,
  input         rst_n,
  input  [3:0]  rq_valid,
  input  [3:0]  rq_first,
  input  [43:0] rq_addr,
  input  [3:0]  rt_fill,
  input         wr_valid,
  input  [10:0] wr_addr
);

wire [3:0] spacing_broken;
wire [3:0] first_broken;
wire [3:0] order_broken;
wire       crowd_broken;
wire       write_broken;
wire       macro_broken;

sbuf_bank_rules u_rules (
  .core_clk       (core_clk),
  .rst_n          (rst_n),
  .rq_valid       (rq_valid),
  .rq_first       (rq_first),
  .rq_addr        (rq_addr),
  .rt_fill        (rt_fill),
  .wr_valid       (wr_valid),
  .wr_addr        (wr_addr),
  .spacing_broken (spacing_broken),
  .first_broken   (first_broken),
  .order_broken   (order_broken),
  .crowd_broken   (crowd_broken),
  .write_broken   (write_broken),
  .macro_broken   (macro_broken)
);

// REPORTING
string bank;
bit    armed = 1'b0;

initial bank = $sformatf("%m");

function automatic void fail(string message);
  $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, bank, message);
  $error("%s", message);
endfunction

// CHECKS
// Judged from the partition's first reset on, when the rule history starts.
always @(posedge core_clk) begin
  if (u_rules.reset)
    armed <= 1'b1;
  if (armed) begin
    for (int r = 0; r < 4; r++) begin
      if (spacing_broken[r])
        fail($sformatf("reader %0d: request %0d cycles after the previous one, 4 at least (3 after a first request)",
                       r, u_rules.since_request[3*r +: 3]));
      if (first_broken[r])
        fail($sformatf("reader %0d: first request with %0d requests outstanding, %0d cycles after the last return fill (none and 5 at least)",
                       r, u_rules.outstanding[4*r +: 4], u_rules.since_fill[3*r +: 3]));
      if (order_broken[r])
        fail($sformatf("reader %0d: streaming request on macro %0d after one on macro %0d",
                       r, rq_addr[11*r +: 3], u_rules.last_macro[3*r +: 3]));
    end
    if (crowd_broken)
      fail($sformatf("first requests %b in one cycle, only one may be off the macros written three and four cycles before",
                     rq_valid & rq_first));
    if (write_broken)
      fail($sformatf("write %0d cycles after the previous one, 4 at least", u_rules.since_write));
    if (macro_broken)
      fail($sformatf("write to macro %0d within 32 cycles of the previous one", wr_addr[2:0]));
  end
end

endmodule

bind sbuf_bank sbuf_bank_rules_check u_rules_check (
  .core_clk (core_clk),
  .rst_n    (rst_n),
  .rq_valid (rq_valid),
  .rq_first (rq_first),
  .rq_addr  (rq_addr),
  .rt_fill  (rt_fill),
  .wr_valid (wr_valid),
  .wr_addr  (wr_addr)
);
