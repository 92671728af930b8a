// Table lookup, word request issue and bank credits of one reader engine.
module sbuf_reader_issue #(
  parameter RETURN_DEPTH = 4
) (
  input             core_clk,
  input             rst_n,

  // COMMAND REGISTER
  input             command_new,
  input      [7:0]  command_tag,
  input      [11:0] command_offset,
  input      [12:0] command_length,

  // TABLE LOOKUP
  output            lk_req,
  output     [4:0]  lk_index,
  input             lk_grant,
  input             lk_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [45:0] lk_data,            // bit 43, the sector's error, is not used
  /* verilator lint_on UNUSEDSIGNAL */

  // BROADCAST
  input             bc_valid,
  input      [4:0]  bc_index,
  input      [7:0]  bc_tag,
  input             bc_closed,
  input      [12:0] bc_start,
  input      [12:0] bc_length,
  input      [8:0]  bc_commit,

  // WORD REQUESTS
  output reg [3:0]  rq_valid,
  output     [43:0] rq_addr,
  output reg        rq_first,
  input      [3:0]  rt_pop,

  // TO THE ORDER RESTORE
  output            command_waiting,   // accepted, lookup not yet answered
  output            lookup_settled,    // an acceptance now cannot wait for the lookup spacing
  output     [1:0]  resolve_bank,
  output     [12:0] resolve_left,
  output            resolve_error,
  output     [1:0]  resolve_issued,
  output            issue_word,
  output            issue_done
);

  // LOOKUP PORT
  reg       command_pending;
  reg       lookup_wait;
  reg [2:0] lookup_gap;

  wire lookup_start = lk_req & lk_grant;

  assign command_waiting = command_new | command_pending;
  assign lk_req = command_waiting & ~lookup_wait & (lookup_gap == 3'd0);
  assign lk_index = command_tag[4:0];

  // A command accepted through the registered cmd_ready arrives two edges after this reads
  // true, so a gap of 2 lets its lookup start in its first cycle.
  assign lookup_settled = (lookup_gap <= 3'd2);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      lookup_wait <= 1'b0;
      lookup_gap <= 3'd0;
    end else begin
      command_pending <= command_waiting & ~lk_data_valid;
      lookup_wait <= (lookup_wait & ~lk_data_valid) | lookup_start;
      if (lookup_start)
        lookup_gap <= 3'd4;
      else if (lookup_gap != 3'd0)
        lookup_gap <= lookup_gap - 3'd1;
    end
  end

  // ENTRY MERGE
  // A read that meets a table write returns the old entry, so the broadcast of that edge wins.
  wire        merge = bc_valid & (bc_index == command_tag[4:0]);
  wire        entry_valid = merge | lk_data[45];
  wire        entry_closed = merge ? bc_closed : lk_data[44];
  wire [7:0]  entry_tag = merge ? bc_tag : lk_data[42:35];
  wire [12:0] entry_start = merge ? bc_start : lk_data[34:22];
  wire [12:0] entry_length = merge ? bc_length : lk_data[21:9];
  wire [8:0]  entry_commit = merge ? bc_commit : lk_data[8:0];

  // COMMAND CHECKS
  wire [13:0] command_end = {2'b00, command_offset} + {1'b0, command_length};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [13:0] command_final = command_end - 14'd1;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]  command_last = (command_final[13:12] != 2'b00) ? 8'hff : command_final[11:4];
  wire        tag_match = entry_valid & (entry_tag == command_tag);
  wire        length_zero = (command_length == 13'd0);
  wire        past_end = entry_closed & ({1'b0, command_offset} >= entry_length);
  wire        runs_over = entry_closed & (command_end > {1'b0, entry_length});
  wire        command_ok = tag_match & ~length_zero & ~past_end;
  wire [12:0] sector_left = entry_length - {1'b0, command_offset};

  assign resolve_left = ~command_ok ? 13'd0 : runs_over ? sector_left : command_length;
  assign resolve_error = ~command_ok | runs_over;

  // FIRST REQUEST
  // A pair is sent only when the first beat reaches into the second word, and never past
  // the command's last word or the commit point.
  wire [3:0]  credit_ok;
  wire [7:0]  first_word = command_offset[11:4];
  wire [8:0]  second_word = {1'b0, first_word} + 9'd1;
  wire [8:0]  third_word = {1'b0, first_word} + 9'd2;
  wire [12:0] first_address = entry_start + {5'd0, first_word};
  wire [12:0] second_address = entry_start + {4'd0, second_word};
  wire [12:0] third_address = entry_start + {4'd0, third_word};
  wire [1:0]  first_bank = first_address[1:0];
  wire [1:0]  second_bank = first_bank + 2'd1;
  wire        spans = (command_offset[3:0] >= 4'd9) & (second_word <= {1'b0, command_last});
  wire        first_go = command_ok & ({1'b0, first_word} < entry_commit) & credit_ok[first_bank];
  wire        second_go = first_go & spans & (second_word < entry_commit) & credit_ok[second_bank];

  assign resolve_bank = first_bank;
  assign resolve_issued = {second_go, first_go & ~second_go};

  // ISSUE CONTEXT
  // A close can put the command's first sample past the sector's end inside the partial last
  // word, which is committed. The close is therefore not bypassed, and it stops the command
  // when its first word is still unsent and lies past the final length.
  reg        issue_active;
  reg        issue_stopped;         // retired, or the sector closed before the first sample
  reg        issue_closed;
  reg        issue_first;           // the command's first word is still to be sent
  reg [3:0]  issue_lane;            // first sample inside the first word
  reg [4:0]  issue_index;
  reg [7:0]  issue_tag;
  reg [8:0]  issue_next;            // next word, as an offset inside the sector
  reg [12:0] issue_address;
  reg [7:0]  issue_last;
  reg [8:0]  issue_commit;

  wire       issue_hit = issue_active & bc_valid & (bc_index == issue_index);
  wire       issue_same = issue_hit & (bc_tag == issue_tag);
  wire       issue_close = issue_same & bc_closed;
  wire       issue_past = issue_first & ({1'b0, issue_next[7:0], issue_lane} >= bc_length);
  wire [8:0] commit_now = (issue_same & ~bc_closed) ? bc_commit : issue_commit;
  wire       issue_more = (issue_next <= {1'b0, issue_last});
  wire       go = issue_active & ~issue_stopped & issue_more & (issue_next < commit_now) & credit_ok[issue_address[1:0]];

  assign issue_word = go & ~lk_data_valid;
  assign issue_done = ~issue_active | issue_stopped | ~issue_more | (issue_closed & (issue_next >= issue_commit));

  always @(posedge core_clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_stopped <= 1'b0;
      issue_first <= 1'b0;
      issue_address <= 13'd0;
    end else if (lk_data_valid) begin
      issue_active <= command_ok;
      issue_stopped <= 1'b0;
      issue_first <= ~first_go;
      issue_address <= second_go ? third_address : first_go ? second_address : first_address;
    end else begin
      if ((issue_hit & ~issue_same) | (issue_close & issue_past))
        issue_stopped <= 1'b1;
      if (go) begin
        issue_first <= 1'b0;
        issue_address <= issue_address + 13'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (lk_data_valid) begin
      issue_closed <= entry_closed;
      issue_lane <= command_offset[3:0];
      issue_index <= command_tag[4:0];
      issue_tag <= command_tag;
      issue_next <= second_go ? third_word : first_go ? second_word : {1'b0, first_word};
      issue_last <= command_last;
      issue_commit <= entry_commit;
    end else begin
      if (issue_same) begin
        issue_closed <= bc_closed;
        issue_commit <= bc_commit;
      end
      if (go)
        issue_next <= issue_next + 9'd1;
    end
  end

  // REQUEST REGISTERS
  // Banks 1 to 3 always take the first word's address. Bank 0 differs only for a pair that
  // wraps from bank 3, so it has its own register.
  reg [10:0] request_address;
  reg [10:0] wrap_address;

  assign rq_addr = {request_address, request_address, request_address, wrap_address};

  wire [3:0] first_request = ({3'd0, first_go} << first_bank) | ({3'd0, second_go} << second_bank);
  wire [3:0] stream_request = {3'd0, go} << issue_address[1:0];
  wire [3:0] request = lk_data_valid ? first_request : stream_request;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      rq_valid <= 4'd0;
      rq_first <= 1'b0;
    end else begin
      rq_valid <= request;
      rq_first <= lk_data_valid ? first_go : go & issue_first;
    end
  end

  always @(posedge core_clk) begin
    if (lk_data_valid) begin
      request_address <= first_address[12:2];
      wrap_address <= second_address[12:2];
    end else begin
      request_address <= issue_address[12:2];
      wrap_address <= issue_address[12:2];
    end
  end

  // BANK CREDITS
  // Credits come back one cycle after the pop, which keeps the pop logic off this path.
  localparam CREDIT_WIDTH = $clog2(RETURN_DEPTH + 1);
  localparam [31:0] CREDIT_FULL = RETURN_DEPTH;

  reg [3:0] popped;

  always @(posedge core_clk) begin
    if (!rst_n)
      popped <= 4'd0;
    else
      popped <= rt_pop;
  end

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : bank
      reg [CREDIT_WIDTH-1:0] credit;

      assign credit_ok[k] = (credit != {CREDIT_WIDTH{1'b0}});

      always @(posedge core_clk) begin
        if (!rst_n)
          credit <= CREDIT_FULL[CREDIT_WIDTH-1:0];
        else
          credit <= credit - {{(CREDIT_WIDTH-1){1'b0}}, request[k]} + {{(CREDIT_WIDTH-1){1'b0}}, popped[k]};
      end
    end
  endgenerate

endmodule
