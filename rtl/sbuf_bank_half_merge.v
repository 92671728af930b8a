// Read words of the two macro pairs on one side of a bank, merged for each read port.
module sbuf_bank_half_merge (
  input  [127:0] port0_outer,
  input  [127:0] port0_inner,
  input  [127:0] port1_outer,
  input  [127:0] port1_inner,
  output [127:0] port0_word,
  output [127:0] port1_word
);

assign port0_word = port0_outer | port0_inner;
assign port1_word = port1_outer | port1_inner;

endmodule
