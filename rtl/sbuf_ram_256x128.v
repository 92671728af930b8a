// Wrapper for one 256x128 single-port SRAM macro of a bank.
module sbuf_ram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

fakeram_256x128 u_macro (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in),
  .rd_out  (rd_out)
);

endmodule
