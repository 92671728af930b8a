// Reader engine that replays part of a sector as aligned 8-sample beats.
module sbuf_reader #(parameter RETURN_DEPTH = 6) (
  input          core_clk,
  input          rst_n,
  // command port
  input          cmd_valid,
  output         cmd_ready,
  input  [7:0]   cmd_tag,
  input  [11:0]  cmd_offset,
  input  [12:0]  cmd_length,
  // data port
  output         data_valid,
  input          data_ready,
  output [63:0]  data,
  output [3:0]   data_count,
  output         data_last,
  output         data_error,
  // table lookup
  output         lk_req,
  output [4:0]   lk_index,
  input          lk_grant,
  input          lk_data_valid,
  input  [45:0]  lk_data,
  // broadcast of the open entry
  input          bc_valid,
  input  [4:0]   bc_index,
  input  [7:0]   bc_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input          bc_open,
  input          bc_closed,
  input          bc_error,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [12:0]  bc_start,
  input  [12:0]  bc_length,
  input  [8:0]   bc_commit,
  // the same for the order restore, from a copy of its own
  input          bc_order_valid,
  input  [4:0]   bc_order_index,
  input  [7:0]   bc_order_tag,
  input          bc_order_closed,
  input  [12:0]  bc_order_length,
  // word requests, one bus per bank
  output [3:0]   rq_valid,
  output [43:0]  rq_addr,
  output         rq_first,
  // return queue heads, one per bank
  input  [3:0]   rt_valid,
  input  [511:0] rt_data,
  output [3:0]   rt_pop,
  input  [3:0]   rt_fill          // bank b writes a word into this reader's queue at the next edge
);

  // A retire shows as a broadcast for the entry with another tag, and the sector's own error
  // bit never reaches a command, so bc_open, bc_error and entry bit 43 are not used.

  // EAST COLUMN TO SPINE
  wire        allow_idle;
  wire        allow_behind;
  wire [2:0]  allow_beats;
  wire        command_accept;
  wire [7:0]  command_tag;
  wire [11:0] command_offset;
  wire [12:0] command_length;
  wire        beat_valid;
  wire [63:0] beat_data;
  wire [3:0]  beat_count;
  wire        beat_last;
  wire        beat_error;

  // ISSUE TO ORDER RESTORE
  wire        command_waiting;
  wire [7:0]  lookup_tag;
  wire [11:0] lookup_offset;
  wire [12:0] lookup_length;
  wire [13:0] command_end;
  wire [1:0]  resolve_bank;
  wire        resolve_ok;
  wire        resolve_over;
  wire [12:0] resolve_length;
  wire [1:0]  resolve_issued;
  wire        issue_word;
  wire        issue_done;
  wire        words_arrived;
  wire [7:0]  align_lanes;
  wire [31:0] align_low;
  wire [31:0] align_high;
  wire [7:0]  align_shift;

  // EAST COLUMN
  sbuf_reader_port u_port (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_tag        (cmd_tag),
    .cmd_offset     (cmd_offset),
    .cmd_length     (cmd_length),
    .data_valid     (data_valid),
    .data_ready     (data_ready),
    .data           (data),
    .data_count     (data_count),
    .data_last      (data_last),
    .data_error     (data_error),
    .allow_idle     (allow_idle),
    .allow_behind   (allow_behind),
    .allow_beats    (allow_beats),
    .command_accept (command_accept),
    .command_tag    (command_tag),
    .command_offset (command_offset),
    .command_length (command_length),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_count     (beat_count),
    .beat_last      (beat_last),
    .beat_error     (beat_error)
  );

  // LOOKUP AND ISSUE
  sbuf_reader_issue #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_issue (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .command_accept  (command_accept),
    .command_index   (cmd_tag[4:0]),
    .command_tag     (command_tag),
    .command_offset  (command_offset),
    .command_length  (command_length),
    .lk_req          (lk_req),
    .lk_index        (lk_index),
    .lk_grant        (lk_grant),
    .lk_data_valid   (lk_data_valid),
    .lk_data         (lk_data),
    .bc_valid        (bc_valid),
    .bc_index        (bc_index),
    .bc_tag          (bc_tag),
    .bc_closed       (bc_closed),
    .bc_start        (bc_start),
    .bc_length       (bc_length),
    .bc_commit       (bc_commit),
    .rq_valid        (rq_valid),
    .rq_addr         (rq_addr),
    .rq_first        (rq_first),
    .rt_pop          (rt_pop),
    .rt_fill         (rt_fill),
    .command_waiting (command_waiting),
    .lookup_tag      (lookup_tag),
    .lookup_offset   (lookup_offset),
    .lookup_length   (lookup_length),
    .command_end     (command_end),
    .resolve_bank    (resolve_bank),
    .resolve_ok      (resolve_ok),
    .resolve_over    (resolve_over),
    .resolve_length  (resolve_length),
    .resolve_issued  (resolve_issued),
    .issue_word      (issue_word),
    .issue_done      (issue_done),
    .words_arrived   (words_arrived)
  );

  // ORDER RESTORE
  sbuf_reader_order #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_order (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .command_tag     (lookup_tag),
    .command_offset  (lookup_offset),
    .command_length  (lookup_length),
    .command_end     (command_end),
    .command_waiting (command_waiting),
    .resolve         (lk_data_valid),
    .resolve_bank    (resolve_bank),
    .resolve_ok      (resolve_ok),
    .resolve_over    (resolve_over),
    .resolve_length  (resolve_length),
    .resolve_issued  (resolve_issued),
    .issue_word      (issue_word),
    .issue_done      (issue_done),
    .words_arrived   (words_arrived),
    .allow_idle      (allow_idle),
    .allow_behind    (allow_behind),
    .allow_beats     (allow_beats),
    .bc_valid        (bc_order_valid),
    .bc_index        (bc_order_index),
    .bc_tag          (bc_order_tag),
    .bc_closed       (bc_order_closed),
    .bc_length       (bc_order_length),
    .rt_valid        (rt_valid),
    .rt_pop          (rt_pop),
    .data_ready      (data_ready),
    .beat_valid      (beat_valid),
    .beat_count      (beat_count),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .align_lanes     (align_lanes),
    .align_low       (align_low),
    .align_high      (align_high),
    .align_shift     (align_shift)
  );

  // BANK SELECT AND ALIGNER
  sbuf_aligner u_aligner (
    .head_data (rt_data),
    .low       (align_low),
    .high      (align_high),
    .shift     (align_shift),
    .lanes     (align_lanes),
    .beat      (beat_data)
  );

endmodule
