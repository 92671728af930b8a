// Elastic FIFO from smp_clk to core_clk over three 32x46 register files with Gray pointers.
module sbuf_fifo (
  // SAMPLE HALF
  input          smp_clk,
  input          smp_reset,          // synchronized and registered reset
  input          core_rst_n,         // raw pin
  output         smp_half_reset,
  input          entry_valid,
  input  [135:0] entry,
  output         full,

  // CORE HALF
  input          core_clk,
  input          core_reset,         // own synchronized reset, second stage
  input          smp_rst_n,          // raw pin
  output         flush,
  output         out_valid,
  output [127:0] out_data,
  output [4:0]   out_count,
  output         out_open,
  output         out_close,
  output         out_error
);

  // RESETS SEEN ACROSS
  wire core_rst_n_smp;
  wire smp_rst_n_core;

  sbuf_sync2 #(.WIDTH(1)) u_core_reset_sync (
    .clk (smp_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_smp)
  );

  sbuf_sync2 #(.WIDTH(1)) u_smp_reset_sync (
    .clk (core_clk),
    .d   (smp_rst_n),
    .q   (smp_rst_n_core)
  );

  wire core_reset_seen = ~core_rst_n_smp;
  wire smp_reset_seen = ~smp_rst_n_core;

  assign smp_half_reset = smp_reset | core_reset_seen;

  // Registered, so that the flush reaches the descriptor manager's entry logic from a flop.
  reg flush_q;

  always @(posedge core_clk) begin
    flush_q <= core_reset | smp_reset_seen;
  end

  assign flush = flush_q;

  // WRITE POINTER
  reg  [5:0] write_binary;
  reg  [5:0] write_gray;
  reg  [5:0] read_binary;
  reg  [5:0] read_gray;
  wire [5:0] read_gray_smp;
  wire [5:0] write_next = write_binary + 6'd1;
  wire       write = entry_valid & ~full & ~smp_half_reset;

  assign full = (write_gray == {~read_gray_smp[5:4], read_gray_smp[3:0]});

  // A sample reset alone only freezes the write pointer. Zeroing it would show the core half a
  // multi-bit jump before that half has seen the reset. The core half drains up to it instead.
  always @(posedge smp_clk) begin
    if (core_reset_seen) begin
      write_binary <= 6'd0;
      write_gray <= 6'd0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[5:1]};
    end
  end

  sbuf_sync2 #(.WIDTH(6)) u_read_pointer_sync (
    .clk (smp_clk),
    .d   (read_gray),
    .q   (read_gray_smp)
  );

  // STORAGE
  wire [137:0] write_word = {2'b00, entry};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [137:0] read_word;            // two spare bits
  /* verilator lint_on UNUSEDSIGNAL */
  wire         read;

  genvar m;
  generate
    for (m = 0; m < 3; m = m + 1) begin : g_lane
      sbuf_regfile_32x46 u_regfile (
        .wclk      (smp_clk),
        .wen_in    (write),
        .waddr_in  (write_binary[4:0]),
        .wdata_in  (write_word[46*m +: 46]),
        .rclk      (core_clk),
        .ren_in    (read),
        .raddr_in  (read_binary[4:0]),
        .rdata_out (read_word[46*m +: 46])
      );
    end
  endgenerate

  // READ POINTER
  wire [5:0] write_gray_core;
  wire [5:0] read_next = read_binary + 6'd1;
  wire       available = (read_gray != write_gray_core);
  wire       step = available & ~core_reset;

  // During a flush the entries are stepped over without a macro read.
  assign read = available & ~flush;

  sbuf_sync2 #(.WIDTH(6)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  always @(posedge core_clk) begin
    if (core_reset) begin
      read_binary <= 6'd0;
      read_gray <= 6'd0;
    end else if (step) begin
      read_binary <= read_next;
      read_gray <= read_next ^ {1'b0, read_next[5:1]};
    end
  end

  // OUTPUT REGISTER
  reg         in_flight;
  reg         head_valid;
  reg [135:0] head;

  always @(posedge core_clk) begin
    if (flush) begin
      in_flight <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      in_flight <= read;
      head_valid <= in_flight;
    end

    if (in_flight)
      head <= read_word[135:0];
  end

  assign out_valid = head_valid;
  assign out_data = head[127:0];
  assign out_count = head[132:128];
  assign out_open = head[133];
  assign out_close = head[134];
  assign out_error = head[135];

endmodule
