// Order restore, beat control and command acceptance of one reader engine.
module sbuf_reader_order #(
  parameter RETURN_DEPTH = 4
) (
  input         core_clk,
  input         rst_n,

  // COMMAND AND LOOKUP
  input  [7:0]  command_tag,
  input  [11:0] command_offset,
  input         command_waiting,
  input         lookup_settled,
  input         resolve,
  input  [1:0]  resolve_bank,
  input  [12:0] resolve_left,
  input         resolve_error,
  input  [1:0]  resolve_issued,
  input         issue_word,
  input         issue_done,
  output        command_allow,

  // BROADCAST
  input         bc_valid,
  input  [4:0]  bc_index,
  input  [7:0]  bc_tag,
  input         bc_closed,
  input  [12:0] bc_length,

  // RETURN QUEUE HEADS
  input  [3:0]  rt_valid,
  output [3:0]  rt_pop,

  // BEAT
  input         beat_space,
  output        beat_valid,
  output [3:0]  beat_count,
  output        beat_last,
  output        beat_error,
  output [1:0]  align_bank,
  output [3:0]  align_lane
);

  localparam PENDING_WIDTH = $clog2(4 * RETURN_DEPTH + 1);

  // CURRENT COMMAND
  reg                     current_active;
  reg                     current_retired;
  reg                     current_error;      // the last beat carries error
  reg [4:0]               current_index;
  reg [7:0]               current_tag;
  reg [1:0]               current_bank;       // bank of the word that holds the next sample
  reg [3:0]               current_lane;       // next sample inside that word
  reg [12:0]              current_position;   // next sample inside the sector
  reg [12:0]              current_left;       // samples still to deliver
  reg [PENDING_WIDTH-1:0] current_pending;    // words requested and not yet popped

  // QUEUED COMMAND
  reg                     queued_valid;
  reg                     queued_retired;
  reg                     queued_error;
  reg [4:0]               queued_index;
  reg [7:0]               queued_tag;
  reg [1:0]               queued_bank;
  reg [12:0]              queued_position;
  reg [12:0]              queued_left;
  reg [PENDING_WIDTH-1:0] queued_pending;

  // BEAT DECISION
  // Only the head valid bits arrive late. Everything else comes from flops, and each bank's
  // pop is a short term of its own head valid and its neighbour's.
  wire       few = (current_left <= 13'd8);
  wire [3:0] size = few ? current_left[3:0] : 4'd8;
  wire [4:0] span = {1'b0, current_lane} + {1'b0, size};
  wire       needs_next = (span > 5'd16);
  wire [1:0] next_bank = current_bank + 2'd1;
  wire [3:0] current_pick = 4'b0001 << current_bank;
  wire [3:0] next_pick = {current_pick[2:0], current_pick[3]};
  wire [3:0] valid_above = {rt_valid[0], rt_valid[3:1]};     // bank b+1 at position b
  wire [3:0] valid_below = {rt_valid[2:0], rt_valid[3]};     // bank b-1 at position b
  wire [3:0] complete = rt_valid & (valid_above | {4{~needs_next}});
  wire       drained = (current_pending == {PENDING_WIDTH{1'b0}});
  wire       data_mode = current_active & ~current_retired & (current_left != 13'd0);
  wire       error_mode = current_active & (current_retired ? drained : (current_left == 13'd0));
  wire       discarding = current_active & current_retired & ~drained;
  wire       take = data_mode & beat_space;
  wire       take_current = take & (span[4] | few);
  wire       take_next = take & few & needs_next;
  wire       data_fire = take & ((current_pick & complete) != 4'd0);
  wire       error_fire = error_mode & beat_space;
  wire       discard = discarding & ((current_pick & rt_valid) != 4'd0);
  wire       finish = error_fire | (data_fire & few);
  wire       pop_current = (data_fire & (span[4] | few)) | discard;
  wire       pop_next = data_fire & few & needs_next;
  wire       transfer = queued_valid & (finish | ~current_active);

  assign rt_pop = (current_pick & ((complete & {4{take_current}}) | (rt_valid & {4{discarding}}))) | (next_pick & rt_valid & valid_below & {4{take_next}});
  assign beat_valid = data_fire | error_fire;
  assign beat_count = data_mode ? size : 4'd0;
  assign beat_last = ~data_mode | few;
  assign beat_error = ~data_mode | (few & current_error);
  assign align_bank = current_bank;
  assign align_lane = current_lane;

  // SECTOR CLOSE AND RETIRE
  // A close cuts the command at the sector's final length. A command already at that point
  // ends with the count-0 error beat.
  wire        current_hit = current_active & bc_valid & (bc_index == current_index);
  wire        current_same = current_hit & (bc_tag == current_tag);
  wire [13:0] current_room_raw = {1'b0, bc_length} - {1'b0, current_position};
  wire [12:0] current_room = current_room_raw[13] ? 13'd0 : current_room_raw[12:0];
  wire        current_short = current_same & bc_closed & (current_room < current_left);
  wire [12:0] current_limit = current_short ? current_room : current_left;

  wire        queued_hit = queued_valid & bc_valid & (bc_index == queued_index);
  wire        queued_same = queued_hit & (bc_tag == queued_tag);
  wire        queued_retire = queued_hit & ~queued_same;
  wire [13:0] queued_room_raw = {1'b0, bc_length} - {1'b0, queued_position};
  wire [12:0] queued_room = queued_room_raw[13] ? 13'd0 : queued_room_raw[12:0];
  wire        queued_short = queued_same & bc_closed & (queued_room < queued_left);
  wire [12:0] queued_limit = queued_short ? queued_room : queued_left;

  // PENDING WORDS
  // Requests belong to the queued command once it exists, since the current one has issued
  // all of its words by then.
  wire [PENDING_WIDTH-1:0] issued_current = {{(PENDING_WIDTH-1){1'b0}}, issue_word & ~queued_valid};
  wire [PENDING_WIDTH-1:0] issued_queued = {{(PENDING_WIDTH-1){1'b0}}, issue_word & queued_valid};
  wire [PENDING_WIDTH-1:0] popped = {{(PENDING_WIDTH-2){1'b0}}, pop_next, pop_current & ~pop_next};
  wire [PENDING_WIDTH-1:0] resolved = {{(PENDING_WIDTH-2){1'b0}}, resolve_issued};

  // CONTEXT UPDATE
  wire resolve_current = resolve & ~current_active;
  wire resolve_queued = resolve & current_active;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_retired <= 1'b0;
      current_pending <= {PENDING_WIDTH{1'b0}};
    end else if (resolve_current) begin
      current_active <= 1'b1;
      current_retired <= 1'b0;
      current_pending <= resolved;
    end else if (transfer) begin
      current_active <= 1'b1;
      current_retired <= queued_retired | queued_retire;
      current_pending <= queued_pending + issued_queued;
    end else begin
      if (finish)
        current_active <= 1'b0;
      if (current_hit & ~current_same)
        current_retired <= 1'b1;
      current_pending <= current_pending + issued_current - popped;
    end
  end

  always @(posedge core_clk) begin
    if (resolve_current) begin
      current_error <= resolve_error;
      current_index <= command_tag[4:0];
      current_tag <= command_tag;
      current_bank <= resolve_bank;
      current_lane <= command_offset[3:0];
      current_position <= {1'b0, command_offset};
      current_left <= resolve_left;
    end else if (transfer) begin
      current_error <= queued_error | queued_short;
      current_index <= queued_index;
      current_tag <= queued_tag;
      current_bank <= queued_bank;
      current_lane <= queued_position[3:0];
      current_position <= queued_position;
      current_left <= queued_limit;
    end else begin
      current_error <= current_error | current_short;
      current_left <= data_fire ? current_limit - {9'd0, size} : current_limit;
      if (data_fire) begin
        current_lane <= span[3:0];
        current_position <= current_position + {9'd0, size};
        current_bank <= current_bank + {1'b0, span[4]};
      end else if (discard) begin
        current_bank <= next_bank;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_retired <= 1'b0;
      queued_pending <= {PENDING_WIDTH{1'b0}};
    end else if (resolve_queued) begin
      queued_valid <= 1'b1;
      queued_retired <= 1'b0;
      queued_pending <= resolved;
    end else begin
      if (transfer)
        queued_valid <= 1'b0;
      if (queued_retire)
        queued_retired <= 1'b1;
      queued_pending <= queued_pending + issued_queued;
    end
  end

  always @(posedge core_clk) begin
    if (resolve_queued) begin
      queued_error <= resolve_error;
      queued_index <= command_tag[4:0];
      queued_tag <= command_tag;
      queued_bank <= resolve_bank;
      queued_position <= {1'b0, command_offset};
      queued_left <= resolve_left;
    end else begin
      queued_error <= queued_error | queued_short;
      queued_left <= queued_limit;
    end
  end

  // ACCEPTANCE
  // Every word of the current command must sit at a head or be popped already, so that its
  // last beats leave one a cycle without waiting for a bank.
  wire [3:0] pending_banks;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : bank
      localparam [1:0] NUMBER = k;
      wire       [1:0] distance = NUMBER - current_bank;

      assign pending_banks[k] = ({{(PENDING_WIDTH-2){1'b0}}, distance} < current_pending);
    end
  endgenerate

  wire heads_ready = (current_pending <= 4) & ((pending_banks & ~rt_valid) == 4'd0);
  wire beats_few = (current_left <= 13'd72);

  assign command_allow = ~command_waiting & ~queued_valid & issue_done & lookup_settled & (~current_active | (~current_retired & beats_few & heads_ready));

endmodule
