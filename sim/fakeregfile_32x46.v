// Simulation model of the 32x46 register file macro with a masked plain write.
module fakeregfile_32x46 (
  input             wclk,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out
);

  reg [45:0] mem [0:31];

  integer i;

  // WRITE PORT
  always @(posedge wclk) begin
    // An unknown enable or address spoils the whole array.
    if (^{wen_in, waddr_in} === 1'bx && wen_in !== 1'b0) begin
      for (i = 0; i < 32; i = i + 1)
        mem[i] <= {46{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  // Both ports update through nonblocking assignments, so a read and a write of one address
  // on one clock edge return the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

endmodule
