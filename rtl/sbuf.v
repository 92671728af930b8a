// Top level of the dual-rate sample buffer.
module sbuf (
  // CLOCKS, RESETS AND TEST
  input          core_clk,
  input          smp_clk,
  input          apb_clk,
  // The raw resets also feed the other domains' two-flop synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  input          core_rst_n,
  input          smp_rst_n,
  input          apb_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input          scan_en,
  input          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [21:0]  scan_in,            // chains 16 to 21 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output [21:0]  scan_out,

  // SAMPLES
  input  [63:0]  smp_data,
  input  [3:0]   smp_count,
  input          smp_start,
  input          smp_end,

  // HOST BUS
  input  [255:0] host_in_data,
  input          host_in_valid,
  output         host_in_ready,
  output [255:0] host_out_data,
  output         host_out_valid,
  input          host_out_ready,

  // READER 0
  input          rd0_cmd_valid,
  output         rd0_cmd_ready,
  input  [7:0]   rd0_cmd_tag,
  input  [11:0]  rd0_cmd_offset,
  input  [12:0]  rd0_cmd_length,
  output [63:0]  rd0_data,
  output [3:0]   rd0_data_count,
  output         rd0_data_last,
  output         rd0_data_error,
  output         rd0_data_valid,
  input          rd0_data_ready,

  // READER 1
  input          rd1_cmd_valid,
  output         rd1_cmd_ready,
  input  [7:0]   rd1_cmd_tag,
  input  [11:0]  rd1_cmd_offset,
  input  [12:0]  rd1_cmd_length,
  output [63:0]  rd1_data,
  output [3:0]   rd1_data_count,
  output         rd1_data_last,
  output         rd1_data_error,
  output         rd1_data_valid,
  input          rd1_data_ready,

  // READER 2
  input          rd2_cmd_valid,
  output         rd2_cmd_ready,
  input  [7:0]   rd2_cmd_tag,
  input  [11:0]  rd2_cmd_offset,
  input  [12:0]  rd2_cmd_length,
  output [63:0]  rd2_data,
  output [3:0]   rd2_data_count,
  output         rd2_data_last,
  output         rd2_data_error,
  output         rd2_data_valid,
  input          rd2_data_ready,

  // READER 3
  input          rd3_cmd_valid,
  output         rd3_cmd_ready,
  input  [7:0]   rd3_cmd_tag,
  input  [11:0]  rd3_cmd_offset,
  input  [12:0]  rd3_cmd_length,
  output [63:0]  rd3_data,
  output [3:0]   rd3_data_count,
  output         rd3_data_last,
  output         rd3_data_error,
  output         rd3_data_valid,
  input          rd3_data_ready,

  // APB
  input  [11:0]  apb_addr,
  input          apb_sel,
  input          apb_enable,
  input          apb_write,
  input  [31:0]  apb_wdata,
  input  [3:0]   apb_strb,
  output [31:0]  apb_rdata,
  output         apb_ready,
  output         apb_slverr,
  output         apb_irq
);

  // RESET SYNCHRONIZERS
  wire core_rst_sync_n;
  wire smp_rst_sync_n;
  wire apb_rst_sync_n;

  sbuf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  sbuf_reset_sync u_smp_reset_sync (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_sync_n)
  );

  sbuf_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // CORE RESET PIPELINE
  // The banks take the first stage and register it once more inside. Each top unit has its
  // own second stage, placed with the unit, so that a unit's reset fans out locally and every
  // core register leaves reset in the same cycle as the banks. The stages are kept apart,
  // because synthesis would otherwise merge the equal flops into one net across the die.
  reg       core_rst_q1;
  reg [3:0] reader_rst_q2;
  reg       desc_rst_q2;
  reg       fifo_rst_q2;
  reg       host_rst_q2;
  reg       apb_rst_q2;

  always @(posedge core_clk)
    core_rst_q1 <= core_rst_sync_n;

  genvar unit;
  generate
    for (unit = 0; unit < 4; unit = unit + 1) begin : g_reader_reset
      (* keep *) always @(posedge core_clk) reader_rst_q2[unit] <= core_rst_q1;
    end
  endgenerate

  (* keep *) always @(posedge core_clk) desc_rst_q2 <= core_rst_q1;
  (* keep *) always @(posedge core_clk) fifo_rst_q2 <= core_rst_q1;
  (* keep *) always @(posedge core_clk) host_rst_q2 <= core_rst_q1;
  (* keep *) always @(posedge core_clk) apb_rst_q2 <= core_rst_q1;

  // SAMPLE RESET REGISTER
  // The sample reset freezes the FIFO write pointer without clearing it, so it must reach
  // the pointer on an smp_clk edge. Taken straight from the synchronizer, its assertion
  // follows the pin and can leave the pointer bits split between two counts.
  reg smp_rst_q1;

  always @(posedge smp_clk)
    smp_rst_q1 <= smp_rst_sync_n;

  wire desc_reset = ~desc_rst_q2;
  wire fifo_core_reset = ~fifo_rst_q2;
  wire host_reset = ~host_rst_q2;
  wire apb_core_reset = ~apb_rst_q2;
  wire smp_reset = ~smp_rst_q1;
  wire apb_reset = ~apb_rst_sync_n;

  // SCAN
  wire [15:0] bank_scan_out;

  assign scan_out = {6'd0, bank_scan_out};

  // HOST BUS
  sbuf_host_pipe u_host_pipe (
    .core_clk       (core_clk),
    .reset          (host_reset),
    .scan_en        (scan_en),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready)
  );

  // WRITE SIDE
  wire         write_enable;
  wire         smp_half_reset;
  wire         fifo_full;
  wire         entry_valid;
  wire [135:0] entry;

  sbuf_packer u_packer (
    .smp_clk      (smp_clk),
    .reset        (smp_half_reset),
    .scan_en      (scan_en),
    .smp_data     (smp_data),
    .smp_count    (smp_count),
    .smp_start    (smp_start),
    .smp_end      (smp_end),
    .write_enable (write_enable),
    .fifo_full    (fifo_full),
    .entry_valid  (entry_valid),
    .entry        (entry)
  );

  wire         fifo_flush;
  wire         fifo_valid;
  wire [127:0] fifo_data;
  wire [4:0]   fifo_count;
  wire         fifo_open;
  wire         fifo_close;
  wire         fifo_error;

  sbuf_fifo u_fifo (
    .smp_clk        (smp_clk),
    .smp_reset      (smp_reset),
    .core_rst_n     (core_rst_n),
    .smp_half_reset (smp_half_reset),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .full           (fifo_full),
    .core_clk       (core_clk),
    .core_reset     (fifo_core_reset),
    .smp_rst_n      (smp_rst_n),
    .flush          (fifo_flush),
    .out_valid      (fifo_valid),
    .out_data       (fifo_data),
    .out_count      (fifo_count),
    .out_open       (fifo_open),
    .out_close      (fifo_close),
    .out_error      (fifo_error)
  );

  // DESCRIPTOR MANAGER
  wire [3:0]   wb_valid;
  wire [10:0]  wb_addr;
  wire [127:0] wb_data;
  wire [3:0]   bc_valid;
  wire [19:0]  bc_index;
  wire [31:0]  bc_tag;
  wire [3:0]   bc_open;
  wire [3:0]   bc_closed;
  wire [3:0]   bc_error;
  wire [51:0]  bc_start;
  wire [51:0]  bc_length;
  wire [35:0]  bc_commit;
  wire [3:0]   bc_order_valid;
  wire [19:0]  bc_order_index;
  wire [31:0]  bc_order_tag;
  wire [3:0]   bc_order_closed;
  wire [51:0]  bc_order_length;
  wire [3:0]   lk_req;
  wire [19:0]  lk_index;
  wire [3:0]   lk_grant;
  wire [3:0]   lk_data_valid;
  wire [45:0]  lk_data;
  wire [183:0] lk_reader_data;
  wire         apb_lk_req;
  wire [4:0]   apb_lk_index;
  wire         apb_lk_grant;
  wire         apb_lk_valid;
  wire [7:0]   status_next_tag;
  wire         status_open;
  wire [12:0]  status_wr_word;
  wire         event_closed;
  wire         event_error;

  sbuf_desc u_desc (
    .core_clk        (core_clk),
    .reset           (desc_reset),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_count      (fifo_count),
    .fifo_open       (fifo_open),
    .fifo_close      (fifo_close),
    .fifo_error      (fifo_error),
    .fifo_flush      (fifo_flush),
    .wb_valid        (wb_valid),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .bc_valid        (bc_valid),
    .bc_index        (bc_index),
    .bc_tag          (bc_tag),
    .bc_open         (bc_open),
    .bc_closed       (bc_closed),
    .bc_error        (bc_error),
    .bc_start        (bc_start),
    .bc_length       (bc_length),
    .bc_commit       (bc_commit),
    .bc_order_valid  (bc_order_valid),
    .bc_order_index  (bc_order_index),
    .bc_order_tag    (bc_order_tag),
    .bc_order_closed (bc_order_closed),
    .bc_order_length (bc_order_length),
    .lk_req          (lk_req),
    .lk_index        (lk_index),
    .lk_grant        (lk_grant),
    .lk_data_valid   (lk_data_valid),
    .lk_data         (lk_data),
    .lk_reader_data  (lk_reader_data),
    .apb_lk_req      (apb_lk_req),
    .apb_lk_index    (apb_lk_index),
    .apb_lk_grant    (apb_lk_grant),
    .apb_lk_valid    (apb_lk_valid),
    .status_next_tag (status_next_tag),
    .status_open     (status_open),
    .status_wr_word  (status_wr_word),
    .event_closed    (event_closed),
    .event_error     (event_error)
  );

  // APB SLAVE
  sbuf_apb u_apb (
    .apb_clk         (apb_clk),
    .apb_reset       (apb_reset),
    .core_rst_n      (core_rst_n),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_strb        (apb_strb),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .apb_irq         (apb_irq),
    .write_enable    (write_enable),
    .core_clk        (core_clk),
    .core_reset      (apb_core_reset),
    .apb_rst_n       (apb_rst_n),
    .status_next_tag (status_next_tag),
    .status_open     (status_open),
    .status_wr_word  (status_wr_word),
    .event_closed    (event_closed),
    .event_error     (event_error),
    .lk_req          (apb_lk_req),
    .lk_index        (apb_lk_index),
    .lk_grant        (apb_lk_grant),
    .lk_valid        (apb_lk_valid),
    .lk_data         (lk_data)
  );

  // RETURN QUEUE DEPTH
  // The hardened banks are built with their own default, which is the same value.
  localparam RETURN_DEPTH = 6;

  // READER TO BANK WIRING
  // Reader side buses are indexed [reader][bank] and bank side buses [bank][reader].
  wire [15:0]   reader_rq_valid;
  wire [175:0]  reader_rq_addr;
  wire [3:0]    reader_rq_first;
  wire [15:0]   reader_rt_pop;
  wire [15:0]   reader_rt_valid;
  wire [2047:0] reader_rt_data;
  wire [15:0]   reader_rt_fill;
  wire [15:0]   bank_rq_valid;
  wire [175:0]  bank_rq_addr;
  wire [15:0]   bank_rq_first;
  wire [15:0]   bank_rt_pop;
  wire [15:0]   bank_rt_valid;
  wire [2047:0] bank_rt_data;
  wire [15:0]   bank_rt_fill;

  genvar r;
  genvar b;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_reader
      for (b = 0; b < 4; b = b + 1) begin : g_bank
        assign bank_rq_valid[4*b+r] = reader_rq_valid[4*r+b];
        assign bank_rq_addr[44*b+11*r +: 11] = reader_rq_addr[44*r+11*b +: 11];
        assign bank_rq_first[4*b+r] = reader_rq_first[r];
        assign bank_rt_pop[4*b+r] = reader_rt_pop[4*r+b];
        assign reader_rt_valid[4*r+b] = bank_rt_valid[4*b+r];
        assign reader_rt_data[512*r+128*b +: 128] = bank_rt_data[512*b+128*r +: 128];
        assign reader_rt_fill[4*r+b] = bank_rt_fill[4*b+r];
      end
    end
  endgenerate

  // READER 0
  sbuf_reader #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_reader0 (
    .core_clk      (core_clk),
    .rst_n         (reader_rst_q2[0]),
    .cmd_valid     (rd0_cmd_valid),
    .cmd_ready     (rd0_cmd_ready),
    .cmd_tag       (rd0_cmd_tag),
    .cmd_offset    (rd0_cmd_offset),
    .cmd_length    (rd0_cmd_length),
    .data_valid    (rd0_data_valid),
    .data_ready    (rd0_data_ready),
    .data          (rd0_data),
    .data_count    (rd0_data_count),
    .data_last     (rd0_data_last),
    .data_error    (rd0_data_error),
    .lk_req        (lk_req[0]),
    .lk_index      (lk_index[4:0]),
    .lk_grant      (lk_grant[0]),
    .lk_data_valid (lk_data_valid[0]),
    .lk_data       (lk_reader_data[45:0]),
    .bc_valid      (bc_valid[0]),
    .bc_index      (bc_index[4:0]),
    .bc_tag        (bc_tag[7:0]),
    .bc_open       (bc_open[0]),
    .bc_closed     (bc_closed[0]),
    .bc_error      (bc_error[0]),
    .bc_start      (bc_start[12:0]),
    .bc_length     (bc_length[12:0]),
    .bc_commit     (bc_commit[8:0]),
    .bc_order_valid  (bc_order_valid[0]),
    .bc_order_index  (bc_order_index[4:0]),
    .bc_order_tag    (bc_order_tag[7:0]),
    .bc_order_closed (bc_order_closed[0]),
    .bc_order_length (bc_order_length[12:0]),
    .rq_valid      (reader_rq_valid[3:0]),
    .rq_addr       (reader_rq_addr[43:0]),
    .rq_first      (reader_rq_first[0]),
    .rt_valid      (reader_rt_valid[3:0]),
    .rt_data       (reader_rt_data[511:0]),
    .rt_pop        (reader_rt_pop[3:0]),
    .rt_fill       (reader_rt_fill[3:0])
  );

  // READER 1
  sbuf_reader #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_reader1 (
    .core_clk      (core_clk),
    .rst_n         (reader_rst_q2[1]),
    .cmd_valid     (rd1_cmd_valid),
    .cmd_ready     (rd1_cmd_ready),
    .cmd_tag       (rd1_cmd_tag),
    .cmd_offset    (rd1_cmd_offset),
    .cmd_length    (rd1_cmd_length),
    .data_valid    (rd1_data_valid),
    .data_ready    (rd1_data_ready),
    .data          (rd1_data),
    .data_count    (rd1_data_count),
    .data_last     (rd1_data_last),
    .data_error    (rd1_data_error),
    .lk_req        (lk_req[1]),
    .lk_index      (lk_index[9:5]),
    .lk_grant      (lk_grant[1]),
    .lk_data_valid (lk_data_valid[1]),
    .lk_data       (lk_reader_data[91:46]),
    .bc_valid      (bc_valid[1]),
    .bc_index      (bc_index[9:5]),
    .bc_tag        (bc_tag[15:8]),
    .bc_open       (bc_open[1]),
    .bc_closed     (bc_closed[1]),
    .bc_error      (bc_error[1]),
    .bc_start      (bc_start[25:13]),
    .bc_length     (bc_length[25:13]),
    .bc_commit     (bc_commit[17:9]),
    .bc_order_valid  (bc_order_valid[1]),
    .bc_order_index  (bc_order_index[9:5]),
    .bc_order_tag    (bc_order_tag[15:8]),
    .bc_order_closed (bc_order_closed[1]),
    .bc_order_length (bc_order_length[25:13]),
    .rq_valid      (reader_rq_valid[7:4]),
    .rq_addr       (reader_rq_addr[87:44]),
    .rq_first      (reader_rq_first[1]),
    .rt_valid      (reader_rt_valid[7:4]),
    .rt_data       (reader_rt_data[1023:512]),
    .rt_pop        (reader_rt_pop[7:4]),
    .rt_fill       (reader_rt_fill[7:4])
  );

  // READER 2
  sbuf_reader #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_reader2 (
    .core_clk      (core_clk),
    .rst_n         (reader_rst_q2[2]),
    .cmd_valid     (rd2_cmd_valid),
    .cmd_ready     (rd2_cmd_ready),
    .cmd_tag       (rd2_cmd_tag),
    .cmd_offset    (rd2_cmd_offset),
    .cmd_length    (rd2_cmd_length),
    .data_valid    (rd2_data_valid),
    .data_ready    (rd2_data_ready),
    .data          (rd2_data),
    .data_count    (rd2_data_count),
    .data_last     (rd2_data_last),
    .data_error    (rd2_data_error),
    .lk_req        (lk_req[2]),
    .lk_index      (lk_index[14:10]),
    .lk_grant      (lk_grant[2]),
    .lk_data_valid (lk_data_valid[2]),
    .lk_data       (lk_reader_data[137:92]),
    .bc_valid      (bc_valid[2]),
    .bc_index      (bc_index[14:10]),
    .bc_tag        (bc_tag[23:16]),
    .bc_open       (bc_open[2]),
    .bc_closed     (bc_closed[2]),
    .bc_error      (bc_error[2]),
    .bc_start      (bc_start[38:26]),
    .bc_length     (bc_length[38:26]),
    .bc_commit     (bc_commit[26:18]),
    .bc_order_valid  (bc_order_valid[2]),
    .bc_order_index  (bc_order_index[14:10]),
    .bc_order_tag    (bc_order_tag[23:16]),
    .bc_order_closed (bc_order_closed[2]),
    .bc_order_length (bc_order_length[38:26]),
    .rq_valid      (reader_rq_valid[11:8]),
    .rq_addr       (reader_rq_addr[131:88]),
    .rq_first      (reader_rq_first[2]),
    .rt_valid      (reader_rt_valid[11:8]),
    .rt_data       (reader_rt_data[1535:1024]),
    .rt_pop        (reader_rt_pop[11:8]),
    .rt_fill       (reader_rt_fill[11:8])
  );

  // READER 3
  sbuf_reader #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_reader3 (
    .core_clk      (core_clk),
    .rst_n         (reader_rst_q2[3]),
    .cmd_valid     (rd3_cmd_valid),
    .cmd_ready     (rd3_cmd_ready),
    .cmd_tag       (rd3_cmd_tag),
    .cmd_offset    (rd3_cmd_offset),
    .cmd_length    (rd3_cmd_length),
    .data_valid    (rd3_data_valid),
    .data_ready    (rd3_data_ready),
    .data          (rd3_data),
    .data_count    (rd3_data_count),
    .data_last     (rd3_data_last),
    .data_error    (rd3_data_error),
    .lk_req        (lk_req[3]),
    .lk_index      (lk_index[19:15]),
    .lk_grant      (lk_grant[3]),
    .lk_data_valid (lk_data_valid[3]),
    .lk_data       (lk_reader_data[183:138]),
    .bc_valid      (bc_valid[3]),
    .bc_index      (bc_index[19:15]),
    .bc_tag        (bc_tag[31:24]),
    .bc_open       (bc_open[3]),
    .bc_closed     (bc_closed[3]),
    .bc_error      (bc_error[3]),
    .bc_start      (bc_start[51:39]),
    .bc_length     (bc_length[51:39]),
    .bc_commit     (bc_commit[35:27]),
    .bc_order_valid  (bc_order_valid[3]),
    .bc_order_index  (bc_order_index[19:15]),
    .bc_order_tag    (bc_order_tag[31:24]),
    .bc_order_closed (bc_order_closed[3]),
    .bc_order_length (bc_order_length[51:39]),
    .rq_valid      (reader_rq_valid[15:12]),
    .rq_addr       (reader_rq_addr[175:132]),
    .rq_first      (reader_rq_first[3]),
    .rt_valid      (reader_rt_valid[15:12]),
    .rt_data       (reader_rt_data[2047:1536]),
    .rt_pop        (reader_rt_pop[15:12]),
    .rt_fill       (reader_rt_fill[15:12])
  );

  // BANK 0
  sbuf_bank u_bank0 (
    .core_clk (core_clk),
    .rst_n    (core_rst_q1),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:0]),
    .scan_out (bank_scan_out[3:0]),
    .wr_valid (wb_valid[0]),
    .wr_addr  (wb_addr),
    .wr_data  (wb_data),
    .rq_valid (bank_rq_valid[3:0]),
    .rq_addr  (bank_rq_addr[43:0]),
    .rq_first (bank_rq_first[3:0]),
    .rt_valid (bank_rt_valid[3:0]),
    .rt_data  (bank_rt_data[511:0]),
    .rt_pop   (bank_rt_pop[3:0]),
    .rt_fill  (bank_rt_fill[3:0])
  );

  // BANK 1
  sbuf_bank u_bank1 (
    .core_clk (core_clk),
    .rst_n    (core_rst_q1),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:4]),
    .scan_out (bank_scan_out[7:4]),
    .wr_valid (wb_valid[1]),
    .wr_addr  (wb_addr),
    .wr_data  (wb_data),
    .rq_valid (bank_rq_valid[7:4]),
    .rq_addr  (bank_rq_addr[87:44]),
    .rq_first (bank_rq_first[7:4]),
    .rt_valid (bank_rt_valid[7:4]),
    .rt_data  (bank_rt_data[1023:512]),
    .rt_pop   (bank_rt_pop[7:4]),
    .rt_fill  (bank_rt_fill[7:4])
  );

  // BANK 2
  sbuf_bank u_bank2 (
    .core_clk (core_clk),
    .rst_n    (core_rst_q1),
    .scan_en  (scan_en),
    .scan_in  (scan_in[11:8]),
    .scan_out (bank_scan_out[11:8]),
    .wr_valid (wb_valid[2]),
    .wr_addr  (wb_addr),
    .wr_data  (wb_data),
    .rq_valid (bank_rq_valid[11:8]),
    .rq_addr  (bank_rq_addr[131:88]),
    .rq_first (bank_rq_first[11:8]),
    .rt_valid (bank_rt_valid[11:8]),
    .rt_data  (bank_rt_data[1535:1024]),
    .rt_pop   (bank_rt_pop[11:8]),
    .rt_fill  (bank_rt_fill[11:8])
  );

  // BANK 3
  sbuf_bank u_bank3 (
    .core_clk (core_clk),
    .rst_n    (core_rst_q1),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:12]),
    .scan_out (bank_scan_out[15:12]),
    .wr_valid (wb_valid[3]),
    .wr_addr  (wb_addr),
    .wr_data  (wb_data),
    .rq_valid (bank_rq_valid[15:12]),
    .rq_addr  (bank_rq_addr[175:132]),
    .rq_first (bank_rq_first[15:12]),
    .rt_valid (bank_rt_valid[15:12]),
    .rt_data  (bank_rt_data[2047:1536]),
    .rt_pop   (bank_rt_pop[15:12]),
    .rt_fill  (bank_rt_fill[15:12])
  );

endmodule
