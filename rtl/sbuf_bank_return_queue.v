// Return queue of one reader in a bank, one clock-gated word per entry.
module sbuf_bank_return_queue #(
  parameter DEPTH = 6
) (
  input          core_clk,
  input          reset,
  input          scan_en,
  input          grant,         // read granted, the macro captures its address at this edge
  input          grant_port1,
  input  [127:0] port0_word,
  input  [127:0] port1_word,
  input          rt_pop,
  output         rt_valid,
  output [127:0] rt_data,
  output reg     rt_fill        // high while a word is on its way into an entry
);

// ENTRY ALLOCATION
// An entry is taken at the grant edge and filled at the next one, when the word leaves the
// macro. The reader's credits keep the taken entries within DEPTH. rt_fill is a copy of the
// OR of the load flops, so that the pin is driven by a register.
reg [DEPTH-1:0] tail;
reg [DEPTH-1:0] load;
reg             from_port1;

always @(posedge core_clk) begin
  if (reset) begin
    tail <= {{(DEPTH-1){1'b0}}, 1'b1};
    load <= {DEPTH{1'b0}};
    rt_fill <= 1'b0;
  end else begin
    load <= {DEPTH{grant}} & tail;
    rt_fill <= grant;
    if (grant)
      tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
  end
end

always @(posedge core_clk) begin
  from_port1 <= grant_port1;
end

// HEAD AND VALID
reg  [DEPTH-1:0] head;
reg  [DEPTH-1:0] full;
reg              head_valid;
wire [DEPTH-1:0] next_head = {head[DEPTH-2:0], head[DEPTH-1]};
wire [DEPTH-1:0] filled = full | load;
wire             pop_taken = rt_pop & head_valid;

always @(posedge core_clk) begin
  if (reset) begin
    head <= {{(DEPTH-1){1'b0}}, 1'b1};
    full <= {DEPTH{1'b0}};
    head_valid <= 1'b0;
  end else begin
    full <= (full & ~({DEPTH{pop_taken}} & head)) | load;
    if (pop_taken) begin
      head <= next_head;
      head_valid <= |(next_head & filled);
    end else begin
      head_valid <= |(head & filled);
    end
  end
end

assign rt_valid = head_valid;

// WORD ENTRIES
wire [127:0]         entry_in = from_port1 ? port1_word : port0_word;
wire [128*DEPTH-1:0] head_terms;
reg  [127:0]         head_word;
integer              e;

genvar k;
generate
  for (k = 0; k < DEPTH; k = k + 1) begin : entry
    wire        gated_clk;
    reg [127:0] word;

    sbuf_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
      word <= entry_in;
    end

    assign head_terms[128*k +: 128] = {128{head[k]}} & word;
  end
endgenerate

always @* begin
  head_word = 128'd0;
  for (e = 0; e < DEPTH; e = e + 1)
    head_word = head_word | head_terms[128*e +: 128];
end

assign rt_data = head_word;

endmodule
