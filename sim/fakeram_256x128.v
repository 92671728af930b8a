// Simulation model of the fakeram_256x128 macro with a plain write.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

reg [127:0] memory [0:255];

// Read data follows every enabled edge, including a write edge, where it is the old word.
always @(posedge clk) begin
  if (ce_in) begin
    if (we_in)
      memory[addr_in] <= wd_in;
    rd_out <= memory[addr_in];
  end else begin
    rd_out <= {128{1'bx}};
  end
end

endmodule
