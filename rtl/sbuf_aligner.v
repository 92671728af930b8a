// Bank select and byte aligner beside the issue logic of one reader engine.
module sbuf_aligner (
  input  [511:0] head_data,     // bank b head word in bits 128*b+127:128*b
  input  [31:0]  low,           // bank of the current word, first sample in its low half, copy per two window bytes
  input  [31:0]  high,          // bank of the current word, first sample in its high half, copy per two window bytes
  input  [7:0]   shift,         // first sample inside that half, one-hot
  input  [7:0]   lanes,         // lanes that carry samples, from flops
  output [63:0]  beat
);

  // BANK SELECT AND EIGHT-SAMPLE SHIFT
  // The shift by eight is folded into the bank select, which keeps the 4:1 select off the
  // full 128-bit word. With the first sample in the high half, window byte i is current byte
  // i+8 below 8 and next-word byte i-8 from 8 up. A beat that starts at sample 15 ends at
  // sample 6 of the next word, so 15 window bytes are enough.
  // Window bytes 2c and 2c+1 take the selects of copy c.
  reg [119:0] window;
  reg [3:0]   pick_low;
  reg [3:0]   pick_high;
  reg [3:0]   pick_next;
  integer     i;
  integer     b;

  always @* begin
    window = 120'd0;
    for (i = 0; i < 15; i = i + 1) begin
      pick_low = low[4*(i/2) +: 4];
      pick_high = high[4*(i/2) +: 4];
      pick_next = {pick_high[2:0], pick_high[3]};
      for (b = 0; b < 4; b = b + 1) begin
        window[8*i +: 8] = window[8*i +: 8] | ({8{pick_low[b]}} & head_data[128*b + 8*i +: 8]);
        window[8*i +: 8] = window[8*i +: 8] | ({8{i < 8 ? pick_high[b] : pick_next[b]}}
                                              & head_data[128*b + 8*((i + 8) % 16) +: 8]);
      end
    end
  end

  // FINE SHIFT
  // One AND-OR level on a one-hot shift, instead of three levels of 2:1 selects.
  reg [63:0] shift_one;
  integer    s;

  always @* begin
    shift_one = 64'd0;
    for (s = 0; s < 8; s = s + 1)
      shift_one = shift_one | ({64{shift[s]}} & window[8*s +: 64]);
  end

  // LANE MASK
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : lane
      assign beat[8*k +: 8] = {8{lanes[k]}} & shift_one[8*k +: 8];
    end
  endgenerate

endmodule
