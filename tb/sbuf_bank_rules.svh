// Request and write rules that the readers and the writer keep at the ports of one bank partition.
module sbuf_bank_rules (
  input         core_clk,
  input         rst_n,
  input  [3:0]  rq_valid,
  input  [3:0]  rq_first,
  input  [43:0] rq_addr,
  input  [3:0]  rt_fill,
  input         wr_valid,
  input  [10:0] wr_addr,
  output [3:0]  spacing_broken,   // a request too soon after the reader's previous one
  output [3:0]  first_broken,     // a first request before the reader's last word has settled
  output [3:0]  order_broken,     // a streaming request off the macro after the reader's previous one
  output        crowd_broken,     // first requests of one cycle, more than one off the macros just written
  output        write_broken,     // a write too soon after the previous one
  output        macro_broken      // a write too soon after the previous one to its macro
);

// The bank registers its reset once and ignores its inputs while that register is high, so
// the rules are judged and their history cleared on the same register.
reg reset;

always @(posedge core_clk)
  reset <= !rst_n;

// READER HISTORY
// Counts saturate, since a long gap only needs to be known as long.
reg [11:0] since_request;
reg [3:0]  last_first;
reg [15:0] outstanding;         // requests taken by the bank, less the words that entered the return queue
reg [11:0] since_fill;
reg [11:0] last_macro;

genvar r;
generate
  for (r = 0; r < 4; r = r + 1) begin : reader
    wire [2:0] request_gap = since_request[3*r +: 3];
    wire [2:0] fill_gap = since_fill[3*r +: 3];
    wire       settled = (outstanding[4*r +: 4] == 4'd0) & (fill_gap >= 3'd5);
    wire [2:0] next_macro = last_macro[3*r +: 3] + 3'd1;

    // A command's first word can lie in another bank, so a streaming request may also start
    // the command here, once the reader's earlier words have settled.
    assign spacing_broken[r] = !reset & rq_valid[r] & ((request_gap < 3'd3) | ((request_gap == 3'd3) & !last_first[r]));
    assign first_broken[r] = !reset & rq_valid[r] & rq_first[r] & !settled;
    assign order_broken[r] = !reset & rq_valid[r] & !rq_first[r] & !settled & (rq_addr[11*r +: 3] != next_macro);

    always @(posedge core_clk) begin
      if (reset) begin
        since_request[3*r +: 3] <= 3'd7;
        last_first[r] <= 1'b0;
        outstanding[4*r +: 4] <= 4'd0;
        since_fill[3*r +: 3] <= 3'd7;
      end else begin
        if (rq_valid[r]) begin
          since_request[3*r +: 3] <= 3'd1;
          last_first[r] <= rq_first[r];
          last_macro[3*r +: 3] <= rq_addr[11*r +: 3];
        end else if (request_gap != 3'd7)
          since_request[3*r +: 3] <= request_gap + 3'd1;
        outstanding[4*r +: 4] <= outstanding[4*r +: 4] + {3'd0, rq_valid[r]} - {3'd0, rt_fill[r]};
        if (rt_fill[r])
          since_fill[3*r +: 3] <= 3'd1;
        else if (fill_gap != 3'd7)
          since_fill[3*r +: 3] <= fill_gap + 3'd1;
      end
    end
  end
endgenerate

// WRITE HISTORY
reg [2:0]  since_write;
reg [47:0] since_macro;
reg [3:0]  written_valid;       // writes taken at the last four edges, newest in bit 0
reg [11:0] written_macro;

wire [7:0] macro_recent;

assign write_broken = !reset & wr_valid & (since_write < 3'd4);
assign macro_broken = !reset & wr_valid & (macro_recent != 8'd0);

always @(posedge core_clk) begin
  if (reset)
    written_valid <= 4'd0;
  else
    written_valid <= {written_valid[2:0], wr_valid};
  written_macro <= {written_macro[8:0], wr_addr[2:0]};
end

always @(posedge core_clk) begin
  if (reset)
    since_write <= 3'd7;
  else if (wr_valid)
    since_write <= 3'd1;
  else if (since_write != 3'd7)
    since_write <= since_write + 3'd1;
end

genvar m;
generate
  for (m = 0; m < 8; m = m + 1) begin : macro
    wire [5:0] gap = since_macro[6*m +: 6];

    assign macro_recent[m] = (wr_addr[2:0] == m) & (gap < 6'd32);

    always @(posedge core_clk) begin
      if (reset)
        since_macro[6*m +: 6] <= 6'd63;
      else if (wr_valid & (wr_addr[2:0] == m))
        since_macro[6*m +: 6] <= 6'd1;
      else if (gap != 6'd63)
        since_macro[6*m +: 6] <= gap + 6'd1;
    end
  end
endgenerate

// FIRST REQUESTS OF ONE CYCLE
// Lookups are granted one a cycle, so only first requests that waited for a commit can meet
// another first request. They come three edges after the bank took the word's write, or four
// when the same table write closes the sector, because the reader applies a close one cycle
// later than a commit. Only the macros of those two writes are compared.
reg [2:0] lookup_firsts;
integer   i;

always @* begin
  lookup_firsts = 3'd0;
  for (i = 0; i < 4; i = i + 1)
    if (rq_valid[i] & rq_first[i] & !(written_valid[2] & (rq_addr[11*i +: 3] == written_macro[8:6])) &
        !(written_valid[3] & (rq_addr[11*i +: 3] == written_macro[11:9])))
      lookup_firsts = lookup_firsts + 3'd1;
end

assign crowd_broken = !reset & (lookup_firsts > 3'd1);

endmodule
