// Wrapper of the 32x46 two-clock register file macro.
module sbuf_regfile_32x46 (
  input         wclk,
  input         wen_in,
  input  [4:0]  waddr_in,
  input  [45:0] wdata_in,
  input         rclk,
  input         ren_in,
  input  [4:0]  raddr_in,
  output [45:0] rdata_out
);

  fakeregfile_32x46 u_macro (
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out)
  );

endmodule
