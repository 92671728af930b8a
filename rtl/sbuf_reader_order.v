// Order restore, beat control and command acceptance of one reader engine.
module sbuf_reader_order #(
  parameter RETURN_DEPTH = 6
) (
  input         core_clk,
  input         rst_n,

  // COMMAND AND LOOKUP
  input  [7:0]  command_tag,
  input  [11:0] command_offset,
  input  [12:0] command_length,
  input  [13:0] command_end,
  input         command_waiting,
  input         resolve,
  input  [1:0]  resolve_bank,
  input         resolve_ok,
  input         resolve_over,
  input  [12:0] resolve_length,
  input  [1:0]  resolve_issued,
  input         issue_word,
  input         issue_done,
  input         words_arrived,

  // ACCEPTANCE
  output        allow_idle,         // no command held
  output        allow_behind,       // the current command lets one more queue behind it
  output [2:0]  allow_beats,        // at most 7, 8 or 9 beats of it still to form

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
  input         data_ready,         // the reader's data_ready pin
  output        beat_valid,         // a beat can leave, before the output buffer's space
  output [3:0]  beat_count,
  output        beat_last,
  output        beat_error,
  output [7:0]  align_lanes,        // lanes below the count
  output [31:0] align_low,          // bank of the current word, next sample in its low half, eight copies
  output [31:0] align_high,         // the same with the next sample in its high half
  output reg [7:0] align_shift      // next sample inside that half, one-hot
);

  // The word counts wrap, and only their difference is used, which is at most 4 * RETURN_DEPTH.
  localparam COUNT_WIDTH = $clog2(4 * RETURN_DEPTH + 1);

  // LOOKUP STAGE
  // The lookup result rests here for one cycle, which keeps the length arithmetic off the
  // table read path. A context is loaded from it at edge 3, two edges before the first
  // word can reach its head.
  reg        stage_valid;
  reg        stage_ok;
  reg        stage_over;
  reg [1:0]  stage_bank;
  reg [1:0]  stage_issued;
  reg [12:0] stage_length;

  always @(posedge core_clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= resolve;
  end

  always @(posedge core_clk) begin
    if (resolve) begin
      stage_ok <= resolve_ok;
      stage_over <= resolve_over;
      stage_bank <= resolve_bank;
      stage_issued <= resolve_issued;
      stage_length <= resolve_length;
    end
  end

  // An entry that was open at the lookup can close during the stage cycle. A closed entry
  // never sees another broadcast with its own tag.
  wire        stage_hit = stage_valid & bc_valid & (bc_index == command_tag[4:0]);
  wire        stage_same = stage_hit & (bc_tag == command_tag);
  wire        stage_short = stage_same & bc_closed & ({1'b0, bc_length} < command_end);
  wire [13:0] stage_room_raw = {1'b0, bc_length} - {2'b00, command_offset};
  wire        stage_before = stage_room_raw[13];      // the close lies before the offset
  reg  [12:0] stage_left;
  reg  [13:0] stage_end;

  always @* begin
    if (!stage_ok) begin
      stage_left = 13'd0;
      stage_end = {2'b00, command_offset};
    end else if (stage_over) begin
      stage_left = stage_length - {1'b0, command_offset};
      stage_end = {1'b0, stage_length};
    end else if (stage_short) begin
      stage_left = stage_before ? 13'd0 : stage_room_raw[12:0];
      stage_end = stage_before ? {2'b00, command_offset} : {1'b0, bc_length};
    end else begin
      stage_left = command_length;
      stage_end = command_end;
    end
  end

  // The count flags of every candidate are formed before the select, as for the context below.
  wire [15:0] stage_flags = ~stage_ok ? left_flags(command_offset[3:0], 13'd0) :
                            stage_over ? left_flags(command_offset[3:0], stage_length - {1'b0, command_offset}) :
                            ~stage_short ? left_flags(command_offset[3:0], command_length) :
                            stage_before ? left_flags(command_offset[3:0], 13'd0) :
                            left_flags(command_offset[3:0], stage_room_raw[12:0]);
  wire                   stage_error = ~stage_ok | stage_over | stage_short;
  wire [COUNT_WIDTH-1:0] stage_issued_wide = {{(COUNT_WIDTH-2){1'b0}}, stage_issued};
  wire [COUNT_WIDTH-1:0] stage_requested = stage_ok ? stage_issued_wide + {{(COUNT_WIDTH-1){1'b0}}, issue_word} : {COUNT_WIDTH{1'b0}};

  // CURRENT COMMAND
  reg                     current_active;
  reg                     current_retired;
  reg                     current_error;      // the last beat carries error
  reg [4:0]               current_index;
  reg [7:0]               current_tag;
  reg [1:0]               current_bank;       // bank of the word that holds the next sample
  reg [3:0]               current_pick;       // the same, one-hot
  reg [3:0]               current_lane;       // next sample inside that word
  reg                     current_ends;       // the next data beat ends that word
  reg                     current_spills;     // and reaches into the word after it
  reg [12:0]              current_position;   // next sample inside the sector
  reg [12:0]              current_left;       // samples still to deliver
  reg                     current_empty;      // left is 0
  reg                     current_few;        // left is 8 or less
  reg [3:0]               current_size;       // left, at most 8
  reg [7:0]               current_lanes;      // lanes below the size
  reg [13:0]              current_end;        // position plus left
  reg [COUNT_WIDTH-1:0]   current_requested;  // words requested for it
  reg [COUNT_WIDTH-1:0]   current_popped;     // words taken from the heads
  reg                     current_drained;    // every requested word taken

  // QUEUED COMMAND
  reg                     queued_valid;
  reg                     queued_retired;
  reg                     queued_error;
  reg [4:0]               queued_index;
  reg [7:0]               queued_tag;
  reg [1:0]               queued_bank;
  reg [12:0]              queued_position;
  reg [12:0]              queued_left;
  reg [13:0]              queued_end;
  reg [COUNT_WIDTH-1:0]   queued_requested;

  // OUTPUT BUFFER SPACE
  // The output buffer's two valid flops are kept here as well, as the port's copies are far
  // away in the east column. Only data_ready crosses the spine, straight into these flops.
  reg  held_valid;
  reg  spare_held;
  wire held_load = ~held_valid | data_ready;

  (* keep *) always @(posedge core_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      spare_held <= 1'b0;
    end else if (held_load) begin
      held_valid <= spare_held | beat_valid;
      spare_held <= 1'b0;
    end else if (beat_valid & ~spare_held) begin
      spare_held <= 1'b1;
    end
  end

  wire beat_space = ~spare_held;

  // BEAT DECISION
  // Only the head valid bits and beat_space arrive late. The flags on the remaining count and
  // the word position are registered one cycle ahead, so the beat controls that travel to the
  // east column are a gate or two from flops, and each bank's pop is a short term of its own
  // head valid and its neighbour's.
  wire       few = current_few;
  wire [3:0] size = current_size;
  wire [4:0] span = {1'b0, current_lane} + {1'b0, size};
  wire       needs_next = current_spills;
  wire [1:0] next_bank = current_bank + 2'd1;
  wire [3:0] next_pick = {current_pick[2:0], current_pick[3]};
  wire [3:0] valid_above = {rt_valid[0], rt_valid[3:1]};     // bank b+1 at position b
  wire [3:0] valid_below = {rt_valid[2:0], rt_valid[3]};     // bank b-1 at position b
  wire [3:0] complete = rt_valid & (valid_above | {4{~needs_next}});
  wire       data_mode = current_active & ~current_retired & ~current_empty;
  wire       error_mode = current_active & (current_retired ? current_drained : current_empty);
  wire       discarding = current_active & current_retired & ~current_drained;
  wire       take = data_mode & beat_space;
  wire       pop_current = current_ends | few;   // a data beat ends the current word
  wire       pop_next = few & needs_next;         // and the next one with it
  wire       take_current = take & pop_current;
  wire       take_next = take & pop_next;
  wire       data_fire = take & ((current_pick & complete) != 4'd0);
  wire       error_fire = error_mode & beat_space;
  wire       discard = discarding & ((current_pick & rt_valid) != 4'd0);
  wire       finish = error_fire | (data_fire & few);
  wire       transfer = queued_valid & (finish | ~current_active);
  wire       transfer_kept = queued_valid & (error_fire | ~current_active);   // the same without a data beat

  assign rt_pop = (current_pick & ((complete & {4{take_current}}) | (rt_valid & {4{discarding}}))) | (next_pick & rt_valid & valid_below & {4{take_next}});
  assign beat_valid = (data_mode & ((current_pick & complete) != 4'd0)) | error_mode;
  assign beat_count = {4{data_mode}} & size;
  assign beat_last = ~data_mode | few;
  assign beat_error = ~data_mode | (few & current_error);
  assign align_lanes = {8{data_mode}} & current_lanes;

  // SECTOR CLOSE AND RETIRE
  // A close cuts the command at the sector's final length. A command already at that point
  // ends with the count-0 error beat. A beat that leaves in the cycle of the close only holds
  // words requested before it, which lie inside the final length.
  wire        current_hit = current_active & bc_valid & (bc_index == current_index);
  wire        current_same = current_hit & (bc_tag == current_tag);
  wire        current_short = current_same & bc_closed & ({1'b0, bc_length} < current_end);
  wire [13:0] current_room_raw = {1'b0, bc_length} - {1'b0, current_position};
  wire [12:0] current_room = current_room_raw[13] ? 13'd0 : current_room_raw[12:0];
  wire [12:0] current_after = current_position + {9'd0, size};
  wire [12:0] current_room_after = bc_length - current_after;

  wire        queued_hit = queued_valid & bc_valid & (bc_index == queued_index);
  wire        queued_same = queued_hit & (bc_tag == queued_tag);
  wire        queued_retire = queued_hit & ~queued_same;
  wire        queued_short = queued_same & bc_closed & ({1'b0, bc_length} < queued_end);
  wire [13:0] queued_room_raw = {1'b0, bc_length} - {1'b0, queued_position};
  wire        queued_before = queued_room_raw[13];
  wire [12:0] queued_limit = ~queued_short ? queued_left : queued_before ? 13'd0 : queued_room_raw[12:0];
  wire [13:0] queued_limit_end = ~queued_short ? queued_end : queued_before ? {1'b0, queued_position} : {1'b0, bc_length};
  wire [15:0] queued_flags = ~queued_short ? left_flags(queued_position[3:0], queued_left) :
                             queued_before ? left_flags(queued_position[3:0], 13'd0) :
                             left_flags(queued_position[3:0], queued_room_raw[12:0]);

  // WORD COUNTS
  // Requests belong to the newest command held, since every older one has issued all of its
  // words before a newer one is accepted.
  wire                   issue_to_current = issue_word & ~stage_valid & ~queued_valid;
  wire                   issue_to_queued = issue_word & ~stage_valid & queued_valid;
  wire [COUNT_WIDTH-1:0] queued_requested_next = queued_requested + {{(COUNT_WIDTH-1){1'b0}}, issue_to_queued};

  // CONTEXT UPDATE
  // A data beat is the latest decision of the cycle, so it selects last. A beat implies an
  // active command that is neither retired nor at its error beat.
  wire resolve_current = stage_valid & ~current_active;
  wire resolve_queued = stage_valid & current_active;
  wire handover = queued_valid & few;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_retired <= 1'b0;
    end else if (data_fire) begin
      if (handover) begin
        current_retired <= queued_retired | queued_retire;
      end else begin
        current_active <= ~few;
        current_retired <= current_hit & ~current_same;
      end
    end else if (resolve_current) begin
      current_active <= 1'b1;
      current_retired <= stage_hit & ~stage_same;
    end else if (transfer_kept) begin
      current_active <= 1'b1;
      current_retired <= queued_retired | queued_retire;
    end else begin
      if (error_fire)
        current_active <= 1'b0;
      if (current_hit & ~current_same)
        current_retired <= 1'b1;
    end
  end

  // Both outcomes of the data beat are counted and compared ahead of it, as for the context.
  wire [COUNT_WIDTH-1:0] requested_more = current_requested + {{(COUNT_WIDTH-1){1'b0}}, issue_to_current};
  wire [COUNT_WIDTH-1:0] requested_fire = handover ? queued_requested_next : requested_more;
  wire [COUNT_WIDTH-1:0] requested_kept = resolve_current ? stage_requested :
                                          transfer_kept ? queued_requested_next : requested_more;
  wire [COUNT_WIDTH-1:0] popped_fire = handover ? {COUNT_WIDTH{1'b0}} :
                                       current_popped + {{(COUNT_WIDTH-2){1'b0}}, pop_next, pop_current & ~pop_next};
  wire [COUNT_WIDTH-1:0] popped_kept = (resolve_current | transfer_kept) ? {COUNT_WIDTH{1'b0}} :
                                       current_popped + {{(COUNT_WIDTH-1){1'b0}}, discard};

  always @(posedge core_clk) begin
    if (!rst_n) begin
      current_requested <= {COUNT_WIDTH{1'b0}};
      current_popped <= {COUNT_WIDTH{1'b0}};
      current_drained <= 1'b1;
    end else if (data_fire) begin
      current_requested <= requested_fire;
      current_popped <= popped_fire;
      current_drained <= (requested_fire == popped_fire);
    end else begin
      current_requested <= requested_kept;
      current_popped <= popped_kept;
      current_drained <= (requested_kept == popped_kept);
    end
  end

  // REMAINING COUNT
  // The flags are formed for every candidate count before the selects, so neither a close nor
  // the late beat decision waits for a compare on the chosen count. Whether the next beat ends
  // its word or spills over is taken from the lane and the count side by side, not from the
  // lane plus the size.
  function [15:0] left_flags;          // ends, spills, empty, few, size and lanes of a count
    input [3:0]  lane;
    input [12:0] left;
    reg          full;
    reg   [3:0]  count;
    reg   [4:0]  reach;
    begin
      full = (left[12:3] != 10'd0);
      count = (left <= 13'd8) ? left[3:0] : 4'd8;
      reach = {1'b0, lane} + {2'b00, left[2:0]};
      left_flags = {full ? lane[3] : reach[4],
                    full ? (lane > 4'd8) : (reach > 5'd16),
                    left == 13'd0, left <= 13'd8, count, ~(8'hff << count)};
    end
  endfunction

  wire [12:0] left_fire = handover ? queued_limit :
                          current_short ? current_room_after : current_left - {9'd0, size};
  wire [12:0] left_kept = resolve_current ? stage_left :
                          transfer_kept ? queued_limit :
                          current_short ? current_room : current_left;
  // A close only shortens the count, so the next beat still ends its word or spills into the
  // next one if it did before and the final length passes that word's end. That compare is
  // against a flop-derived boundary and runs beside the length compare of the close.
  wire [13:0] boundary_kept = {{1'b0, current_position[12:4]} + 10'd1, 4'd0};
  wire [13:0] boundary_fire = {{1'b0, current_after[12:4]} + 10'd1, 4'd0};
  // After a data beat that does not end the command the count is 8 less, so its flags are
  // taken from compares on the count flop instead of from the difference.
  wire        stream_upto = (current_left <= 13'd16);
  wire        stream_full = ~current_few & (current_left >= 13'd16);
  wire [2:0]  stream_low = current_few ? 3'd0 : current_left[2:0];
  wire [3:0]  stream_count = current_few ? 4'd0 : stream_upto ? {~current_left[3], current_left[2:0]} : 4'd8;
  wire [4:0]  stream_reach = {1'b0, span[3:0]} + {2'b00, stream_low};
  wire [15:0] flags_stream = {stream_full ? span[3] : stream_reach[4],
                              stream_full ? (span[3:0] > 4'd8) : (stream_reach > 5'd16),
                              current_few, current_few | stream_upto, stream_count, ~(8'hff << stream_count)};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] flags_cut_fire = left_flags(span[3:0], current_room_after);
  wire [15:0] flags_cut_kept = current_room_raw[13] ? left_flags(current_lane, 13'd0) : left_flags(current_lane, current_room_raw[12:0]);
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1:0]  reach_cut_fire = {flags_stream[15] & ({1'b0, bc_length} >= boundary_fire),
                                flags_stream[14] & ({1'b0, bc_length} > boundary_fire)};
  wire [1:0]  reach_cut_kept = {current_ends & ({1'b0, bc_length} >= boundary_kept),
                                current_spills & ({1'b0, bc_length} > boundary_kept)};

  wire [15:0] flags_fire = handover ? queued_flags :
                          current_short ? {reach_cut_fire, flags_cut_fire[13:0]} : flags_stream;
  wire [15:0] flags_kept = resolve_current ? stage_flags :
                          transfer_kept ? queued_flags :
                          current_short ? {reach_cut_kept, flags_cut_kept[13:0]} :
                          {current_ends, current_spills, current_empty, current_few, current_size, current_lanes};

  // WORD POSITION
  wire [1:0] bank_fire = handover ? queued_bank : current_bank + {1'b0, span[4]};
  wire [1:0] bank_kept = resolve_current ? stage_bank : transfer_kept ? queued_bank : discard ? next_bank : current_bank;
  wire [3:0] lane_fire = handover ? queued_position[3:0] : span[3:0];
  wire [3:0] lane_kept = resolve_current ? command_offset[3:0] : transfer_kept ? queued_position[3:0] : current_lane;

  always @(posedge core_clk) begin
    current_left <= data_fire ? left_fire : left_kept;
    {current_ends, current_spills, current_empty, current_few, current_size, current_lanes} <= data_fire ? flags_fire : flags_kept;
    current_bank <= data_fire ? bank_fire : bank_kept;
    current_pick <= 4'b0001 << (data_fire ? bank_fire : bank_kept);
    current_lane <= data_fire ? lane_fire : lane_kept;
  end

  always @(posedge core_clk) begin
    if (data_fire) begin
      if (handover) begin
        current_error <= queued_error | queued_short;
        current_index <= queued_index;
        current_tag <= queued_tag;
        current_position <= queued_position;
        current_end <= queued_limit_end;
      end else begin
        current_error <= current_error | current_short;
        current_position <= current_after;
        if (current_short)
          current_end <= {1'b0, bc_length};
      end
    end else if (resolve_current) begin
      current_error <= stage_error;
      current_index <= command_tag[4:0];
      current_tag <= command_tag;
      current_position <= {1'b0, command_offset};
      current_end <= stage_end;
    end else if (transfer_kept) begin
      current_error <= queued_error | queued_short;
      current_index <= queued_index;
      current_tag <= queued_tag;
      current_position <= queued_position;
      current_end <= queued_limit_end;
    end else begin
      current_error <= current_error | current_short;
      if (current_short)
        current_end <= current_room_raw[13] ? {1'b0, current_position} : {1'b0, bc_length};
    end
  end

  // ALIGNER SELECTS
  // The aligner's selects fan out to several hundred gates, so they have their own flops,
  // decoded one-hot, instead of sharing the bank and lane flops of the beat decision. Each
  // select is kept as eight copies, one for each two bytes of the aligner's window, so that
  // every copy can stand among its own gates.
  function [7:0] picks;
    input [1:0] bank;
    input       high;
    begin
      picks = {(4'b0001 << bank) & {4{high}}, (4'b0001 << bank) & {4{~high}}};
    end
  endfunction

  wire [7:0] picks_fire = handover ? picks(queued_bank, queued_position[3]) : picks(current_bank + {1'b0, span[4]}, span[3]);
  wire [7:0] picks_load = resolve_current ? picks(stage_bank, command_offset[3]) :
                          transfer_kept ? picks(queued_bank, queued_position[3]) :
                          picks(next_bank, current_lane[3]);
  wire       picks_hold = ~data_fire & ~resolve_current & ~transfer_kept & ~discard;
  wire [7:0] shift_fire = 8'd1 << (handover ? queued_position[2:0] : span[2:0]);
  wire [7:0] shift_kept = resolve_current ? 8'd1 << command_offset[2:0] :
                          transfer_kept ? 8'd1 << queued_position[2:0] : align_shift;

  genvar copy;
  generate
    for (copy = 0; copy < 8; copy = copy + 1) begin : select
      reg [3:0] low;
      reg [3:0] high;

      (* keep *) always @(posedge core_clk) begin
        if (!picks_hold)
          {high, low} <= data_fire ? picks_fire : picks_load;
      end

      assign align_low[4*copy +: 4] = low;
      assign align_high[4*copy +: 4] = high;
    end
  endgenerate

  always @(posedge core_clk) begin
    align_shift <= data_fire ? shift_fire : shift_kept;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_retired <= 1'b0;
      queued_requested <= {COUNT_WIDTH{1'b0}};
    end else if (resolve_queued) begin
      queued_valid <= 1'b1;
      queued_retired <= stage_hit & ~stage_same;
      queued_requested <= stage_requested;
    end else begin
      if (transfer)
        queued_valid <= 1'b0;
      if (queued_retire)
        queued_retired <= 1'b1;
      queued_requested <= queued_requested_next;
    end
  end

  always @(posedge core_clk) begin
    if (resolve_queued) begin
      queued_error <= stage_error;
      queued_index <= command_tag[4:0];
      queued_tag <= command_tag;
      queued_bank <= stage_bank;
      queued_position <= {1'b0, command_offset};
      queued_left <= stage_left;
      queued_end <= stage_end;
    end else begin
      queued_error <= queued_error | queued_short;
      queued_left <= queued_limit;
      queued_end <= queued_limit_end;
    end
  end

  // ACCEPTANCE
  // Behind a current command, every word of it must be issued and in its return queue. The
  // beats in the output buffer are counted beside the pins. Waiting for the lookup stage
  // also keeps acceptance off the three edges after a lookup address is captured, so a new
  // command never waits for the lookup spacing.
  wire free = ~command_waiting & ~stage_valid & ~queued_valid;

  assign allow_idle = free & ~current_active;
  assign allow_behind = free & current_active & ~current_retired & issue_done & words_arrived;
  assign allow_beats = {current_left <= 13'd72, current_left <= 13'd64, current_left <= 13'd56};

endmodule
