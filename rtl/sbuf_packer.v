// Sample packer: folds the incoming samples into 16-sample FIFO entries with sector marks.
module sbuf_packer (
  input          smp_clk,
  input          reset,
  input          scan_en,
  input  [63:0]  smp_data,
  input  [3:0]   smp_count,
  input          smp_start,
  input          smp_end,
  input          write_enable,     // apb_clk register, quasi-static
  input          fifo_full,
  output         entry_valid,
  output [135:0] entry             // error, close, open, count[4:0], data[127:0]
);

  // INPUT REGISTERS
  reg [63:0] in_data;
  reg [3:0]  in_count;
  reg        in_start;
  reg        in_end;

  always @(posedge smp_clk) begin
    in_data <= smp_data;
    if (reset) begin
      in_count <= 4'd0;
      in_start <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_count <= smp_count;
      in_start <= smp_start;
      in_end <= smp_end;
    end
  end

  wire enabled;

  sbuf_sync2 #(.WIDTH(1)) u_enable_sync (
    .clk (smp_clk),
    .d   (write_enable),
    .q   (enabled)
  );

  // SECTOR STATE
  reg         sector_open;
  reg         first_pending;     // next entry of the sector carries the open mark
  reg  [3:0]  fill;              // samples held in the word register
  reg  [8:0]  words;             // full words sent for the sector
  reg         close_pending;     // an error close is owed after a dropped entry
  reg         stream_open;       // entries sent so far leave a sector open
  reg  [127:0] word_data;

  // Counts 9 to 15 are taken as 8.
  wire [3:0] count = in_count[3] ? 4'd8 : in_count;

  wire start = in_start & enabled & ~close_pending;

  wire [4:0] fill_plus_count = {1'b0, fill} + {1'b0, count};

  // Over-long: this cycle would take the sector past 4096 samples.
  wire over_long = (words == 9'd256 && count != 4'd0) || (words == 9'd255 && fill_plus_count > 5'd16);

  wire close_error = over_long | ~enabled;
  wire close_now = in_end | close_error;

  // SAMPLE MERGE
  reg  [3:0]   take;
  reg  [3:0]   base_fill;
  reg  [63:0]  new_lanes;
  reg  [127:0] held_lanes;
  reg  [127:0] sector_lanes;
  integer      lane;

  always @(*) begin
    if (start)
      take = count;
    else if (!enabled)
      take = 4'd0;
    else if (over_long && words == 9'd256)
      take = 4'd0;
    else if (over_long)
      take = 4'd0 - fill;
    else
      take = count;

    base_fill = start ? 4'd0 : fill;

    for (lane = 0; lane < 8; lane = lane + 1)
      new_lanes[8*lane +: 8] = (lane < take) ? in_data[8*lane +: 8] : 8'd0;

    for (lane = 0; lane < 16; lane = lane + 1) begin
      held_lanes[8*lane +: 8] = (lane < base_fill) ? word_data[8*lane +: 8] : 8'd0;
      sector_lanes[8*lane +: 8] = (lane < fill) ? word_data[8*lane +: 8] : 8'd0;
    end
  end

  wire [191:0] merged = {64'd0, held_lanes} | ({128'd0, new_lanes} << {base_fill, 3'b000});
  wire [4:0]   total = {1'b0, base_fill} + {1'b0, take};
  wire         full_word = total[4];
  wire         exact_word = (total == 5'd16);
  wire [127:0] merged_low = merged[127:0];
  wire [127:0] merged_high = {64'd0, merged[191:128]};

  // ENTRIES OF THIS CYCLE
  // A start closes the open sector first, and the new sector gets its own entry only when it
  // also ends in this cycle. Otherwise the first entry is a full word and the second the
  // flush of a closing sector.
  wire         first_valid = close_pending | (sector_open & (start | full_word));
  wire         second_valid = start ? in_end : (sector_open & close_now & ~exact_word);

  reg  [135:0] first_entry;
  reg  [135:0] second_entry;

  always @(*) begin
    if (close_pending)
      first_entry = {1'b1, 1'b1, 1'b0, 5'd0, 128'd0};
    else if (start)
      first_entry = {1'b1, 1'b1, first_pending, 1'b0, fill, sector_lanes};
    else
      first_entry = {close_error & exact_word, close_now & exact_word, first_pending, 5'd16, merged_low};

    if (start)
      second_entry = {1'b0, 1'b1, 1'b1, 1'b0, total[3:0], merged_low};
    else
      second_entry = {close_error, 1'b1, first_pending & ~full_word, 1'b0, total[3:0], full_word ? merged_high : merged_low};
  end

  // OUTPUT STAGE
  reg  [1:0]   stage_count;
  reg  [135:0] stage_head;
  reg  [135:0] stage_tail;

  wire         drain = (stage_count != 2'd0) & ~fifo_full;
  wire [1:0]   remaining = stage_count - {1'b0, drain};
  wire [1:0]   pushes = {1'b0, first_valid} + {1'b0, second_valid};

  // Entries that find no room are dropped, the sector is abandoned and an error close follows.
  wire         drop = ({1'b0, pushes} > 3'd2 - {1'b0, remaining});
  wire [1:0]   accepted = drop ? 2'd0 : pushes;
  wire [135:0] push_first = first_valid ? first_entry : second_entry;

  always @(posedge smp_clk) begin
    if (reset)
      stage_count <= 2'd0;
    else
      stage_count <= remaining + accepted;

    if (remaining == 2'd0)
      stage_head <= push_first;
    else if (drain)
      stage_head <= stage_tail;

    if (remaining == 2'd0)
      stage_tail <= second_entry;
    else if (remaining == 2'd1)
      stage_tail <= push_first;
  end

  assign entry_valid = (stage_count != 2'd0);
  assign entry = stage_head;

  // SECTOR STATE UPDATE
  always @(posedge smp_clk) begin
    if (reset) begin
      sector_open <= 1'b0;
      first_pending <= 1'b0;
      fill <= 4'd0;
      words <= 9'd0;
      close_pending <= 1'b0;
      stream_open <= 1'b0;
    end else if (drop) begin
      sector_open <= 1'b0;
      first_pending <= 1'b0;
      fill <= 4'd0;
      close_pending <= stream_open;
    end else begin
      close_pending <= 1'b0;

      if (second_valid)
        stream_open <= 1'b0;
      else if (first_valid)
        stream_open <= ~first_entry[134] & (first_entry[133] | stream_open);

      if (start) begin
        sector_open <= ~in_end;
        first_pending <= ~in_end;
        fill <= in_end ? 4'd0 : count;
        words <= 9'd0;
      end else if (sector_open && close_now) begin
        sector_open <= 1'b0;
        first_pending <= 1'b0;
        fill <= 4'd0;
      end else if (sector_open) begin
        fill <= total[3:0];
        words <= words + {8'd0, full_word};
        first_pending <= first_pending & ~full_word;
      end
    end
  end

  // WORD REGISTER
  // Lanes at and above fill are masked on use, so the register loads only when samples arrive.
  wire word_clk;

  sbuf_clock_gate u_word_gate (
    .clk         (smp_clk),
    .enable      (in_count != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    word_data <= full_word ? merged_high : merged_low;
  end

endmodule
