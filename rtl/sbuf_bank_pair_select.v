// Read word of one macro pair for each of the bank's two read ports.
module sbuf_bank_pair_select (
  input  [1:0]   port0_select,   // [0] even macro, [1] odd macro
  input  [1:0]   port1_select,
  input  [127:0] even_word,
  input  [127:0] odd_word,
  output [127:0] port0_word,
  output [127:0] port1_word
);

assign port0_word = ({128{port0_select[0]}} & even_word) | ({128{port0_select[1]}} & odd_word);
assign port1_word = ({128{port1_select[0]}} & even_word) | ({128{port1_select[1]}} & odd_word);

endmodule
