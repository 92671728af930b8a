`timescale 1ns/1ps

// COPY OF THE TOP, OTHER PORTS IDLE
module reset_split_copy (
  input         core_clk,
  input         smp_clk,
  input         apb_clk,
  input         core_rst_n,
  input         smp_rst_n,
  input         apb_rst_n,
  input  [63:0] smp_data,
  input  [3:0]  smp_count,
  input         smp_start,
  input         smp_end
);

  sbuf dut (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .apb_clk        (apb_clk),
    .core_rst_n     (core_rst_n),
    .smp_rst_n      (smp_rst_n),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (22'd0),
    .scan_out       (),
    .smp_data       (smp_data),
    .smp_count      (smp_count),
    .smp_start      (smp_start),
    .smp_end        (smp_end),
    .host_in_data   (256'd0),
    .host_in_valid  (1'b0),
    .host_in_ready  (),
    .host_out_data  (),
    .host_out_valid (),
    .host_out_ready (1'b1),
    .rd0_cmd_valid  (1'b0),
    .rd0_cmd_ready  (),
    .rd0_cmd_tag    (8'd0),
    .rd0_cmd_offset (12'd0),
    .rd0_cmd_length (13'd0),
    .rd0_data       (),
    .rd0_data_count (),
    .rd0_data_last  (),
    .rd0_data_error (),
    .rd0_data_valid (),
    .rd0_data_ready (1'b1),
    .rd1_cmd_valid  (1'b0),
    .rd1_cmd_ready  (),
    .rd1_cmd_tag    (8'd0),
    .rd1_cmd_offset (12'd0),
    .rd1_cmd_length (13'd0),
    .rd1_data       (),
    .rd1_data_count (),
    .rd1_data_last  (),
    .rd1_data_error (),
    .rd1_data_valid (),
    .rd1_data_ready (1'b1),
    .rd2_cmd_valid  (1'b0),
    .rd2_cmd_ready  (),
    .rd2_cmd_tag    (8'd0),
    .rd2_cmd_offset (12'd0),
    .rd2_cmd_length (13'd0),
    .rd2_data       (),
    .rd2_data_count (),
    .rd2_data_last  (),
    .rd2_data_error (),
    .rd2_data_valid (),
    .rd2_data_ready (1'b1),
    .rd3_cmd_valid  (1'b0),
    .rd3_cmd_ready  (),
    .rd3_cmd_tag    (8'd0),
    .rd3_cmd_offset (12'd0),
    .rd3_cmd_length (13'd0),
    .rd3_data       (),
    .rd3_data_count (),
    .rd3_data_last  (),
    .rd3_data_error (),
    .rd3_data_valid (),
    .rd3_data_ready (1'b1),
    .apb_addr       (12'd0),
    .apb_sel        (1'b0),
    .apb_enable     (1'b0),
    .apb_write      (1'b0),
    .apb_wdata      (32'd0),
    .apb_strb       (4'd0),
    .apb_rdata      (),
    .apb_ready      (),
    .apb_slverr     (),
    .apb_irq        ()
  );

endmodule

module reset_split_tb;

  // CLOCKS
  // smp_clk at 600 MHz and core_clk at 1.125 GHz, on the 1 ps grid. The core_clk phase keeps
  // its edges clear of the sample reset's window in this run, which the window check confirms.
  localparam real SMP_HIGH = 0.833;
  localparam real SMP_LOW = 0.834;
  localparam real CORE_PHASE = 0.300;

  reg core_clk = 1'b0;
  reg smp_clk = 1'b0;
  reg apb_clk = 1'b0;

  initial begin
    #CORE_PHASE;
    forever begin
      core_clk = 1'b1;
      #0.444;
      core_clk = 1'b0;
      #0.445;
    end
  end

  initial forever begin
    smp_clk = 1'b1;
    #SMP_HIGH;
    smp_clk = 1'b0;
    #SMP_LOW;
  end

  always #5.0 apb_clk = ~apb_clk;

  // RESETS
  // The late copy sees smp_rst_n fall just after edge E, the early copy just before it.
  reg core_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;
  reg smp_rst_n_late = 1'b0;
  reg smp_rst_n_early = 1'b0;

  // SAMPLES
  reg [63:0] smp_data = 64'd0;
  reg [3:0]  smp_count = 4'd0;
  reg        smp_start = 1'b0;
  reg        smp_end = 1'b0;

  reset_split_copy u_late (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n_late),
    .apb_rst_n  (apb_rst_n),
    .smp_data   (smp_data),
    .smp_count  (smp_count),
    .smp_start  (smp_start),
    .smp_end    (smp_end)
  );

  reset_split_copy u_early (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n_early),
    .apb_rst_n  (apb_rst_n),
    .smp_data   (smp_data),
    .smp_count  (smp_count),
    .smp_start  (smp_start),
    .smp_end    (smp_end)
  );

  // SAMPLE STREAMS
  // The old sector streams eight samples a cycle through the reset and after it, without a
  // start mark, so the packer must drop it. The new sector is four entries long.
  localparam IDLE = 0;
  localparam OLD = 1;
  localparam NEW = 2;
  localparam NEW_ENTRIES = 4;

  integer      phase = IDLE;
  integer      old_cycles = 0;
  integer      new_cycles = 0;
  integer      old_words = 0;
  integer      new_words = 0;
  reg [31:0]   old_stream = 32'h1234_5678;
  reg [31:0]   new_stream = 32'h9abc_def0;
  reg [127:0]  old_expected [0:1023];
  reg [127:0]  new_expected [0:NEW_ENTRIES-1];
  reg [63:0]   old_last;
  reg [63:0]   new_last;

  function [31:0] step;
    input [31:0] state;
    reg   [31:0] next;
    begin
      next = state ^ (state << 13);
      next = next ^ (next >> 17);
      step = next ^ (next << 5);
    end
  endfunction

  function [63:0] eight_samples;
    input [31:0] state;
    reg   [31:0] first;
    reg   [31:0] second;
    begin
      first = step(state);
      second = step(first);
      eight_samples = {second, first};
    end
  endfunction

  always @(negedge smp_clk) begin
    smp_count <= 4'd0;
    smp_start <= 1'b0;
    smp_end <= 1'b0;
    smp_data <= 64'd0;

    if (phase == OLD) begin
      smp_data <= eight_samples(old_stream);
      smp_count <= 4'd8;
      smp_start <= (old_cycles == 0);
      if (old_cycles % 2 == 1 && old_words < 1024) begin
        old_expected[old_words] <= {eight_samples(old_stream), old_last};
        old_words <= old_words + 1;
      end
      old_last <= eight_samples(old_stream);
      old_stream <= step(step(old_stream));
      old_cycles <= old_cycles + 1;
    end

    if (phase == NEW && new_cycles < 2 * NEW_ENTRIES) begin
      smp_data <= eight_samples(new_stream);
      smp_count <= 4'd8;
      smp_start <= (new_cycles == 0);
      smp_end <= (new_cycles == 2 * NEW_ENTRIES - 1);
      if (new_cycles % 2 == 1) begin
        new_expected[new_words] <= {eight_samples(new_stream), new_last};
        new_words <= new_words + 1;
      end
      new_last <= eight_samples(new_stream);
      new_stream <= step(step(new_stream));
      new_cycles <= new_cycles + 1;
    end
  end

  // DELIVERED ENTRIES
  // Entries are taken from the late copy's FIFO core half. Before its flush they must continue
  // the old sector in order. After the flush only the new sector's entries may follow.
  reg     mixed = 1'b0;
  reg     flush_seen = 1'b0;
  integer before_flush = 0;
  integer before_wrong = 0;
  integer after_flush = 0;
  integer new_taken = 0;
  integer new_next = 0;
  integer new_again = 0;
  integer missing = 0;
  integer stale = 0;
  integer stale_old = 0;
  integer unknown = 0;

  wire [135:0] delivered = {u_late.dut.u_fifo.out_error, u_late.dut.u_fifo.out_close,
                            u_late.dut.u_fifo.out_open, u_late.dut.u_fifo.out_count,
                            u_late.dut.u_fifo.out_data};

  function [135:0] old_entry;
    input integer index;
    begin
      old_entry = {1'b0, 1'b0, index == 0, 5'd16, old_expected[index]};
    end
  endfunction

  function [135:0] new_entry;
    input integer index;
    begin
      new_entry = {1'b0, index == NEW_ENTRIES - 1, index == 0, 5'd16, new_expected[index]};
    end
  endfunction

  function integer new_index;
    input [135:0] entry;
    integer k;
    begin
      new_index = -1;
      for (k = 0; k < new_words; k = k + 1)
        if (new_index < 0 && entry[127:0] === new_expected[k])
          new_index = k;
    end
  endfunction

  function integer old_index;
    input [135:0] entry;
    integer k;
    begin
      old_index = -1;
      for (k = 0; k < old_words; k = k + 1)
        if (old_index < 0 && entry[127:0] === old_expected[k])
          old_index = k;
    end
  endfunction

  always @(negedge core_clk) begin : watch
    integer index;

    if (mixed && u_late.dut.u_fifo.flush === 1'b1)
      flush_seen = 1'b1;

    if (u_late.dut.u_fifo.out_valid !== 1'b0 && u_late.dut.u_fifo.out_valid !== 1'b1 && core_rst_n) begin
      unknown = unknown + 1;
    end else if (u_late.dut.u_fifo.out_valid === 1'b1) begin
      if (!flush_seen) begin
        if (delivered !== old_entry(before_flush))
          before_wrong = before_wrong + 1;
        before_flush = before_flush + 1;
      end else begin
        after_flush = after_flush + 1;
        index = new_index(delivered);
        if (index >= new_next && delivered === new_entry(index)) begin
          missing = missing + index - new_next;
          new_next = index + 1;
          new_taken = new_taken + 1;
        end else if (index >= 0) begin
          stale = stale + 1;
          new_again = new_again + 1;
          if (new_again == 1)
            $display("stale entry at %0.3f ns: new entry %0d again or with wrong marks", $realtime, index);
        end else begin
          stale = stale + 1;
          index = old_index(delivered);
          if (index >= 0)
            stale_old = stale_old + 1;
          else if (^delivered === 1'bx)
            unknown = unknown + 1;
          if (stale <= 3 && index >= 0)
            $display("stale entry at %0.3f ns: old sector entry %0d, open %b close %b count %0d", $realtime,
                     index, delivered[133], delivered[134], delivered[132:128]);
          else if (stale <= 3)
            $display("stale entry at %0.3f ns: matches no entry written, open %b close %b count %0d", $realtime,
                     delivered[133], delivered[134], delivered[132:128]);
        end
      end
    end
  end

  // WINDOW CHECK
  // No other clock may rise while the two copies' pins differ, since only the sample domain
  // is meant to see the fall on both sides of E.
  real last_core_rise = -1.0;
  real last_apb_rise = -1.0;

  always @(posedge core_clk) last_core_rise = $realtime;
  always @(posedge apb_clk) last_apb_rise = $realtime;

  // SEQUENCE
  integer      seed;
  reg [8*512-1:0] state_list;
  integer      bits;
  real         edge_time;
  reg          window_clear;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("state_list=%s", state_list))
      state_list = "state.list";

    #40.3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    smp_rst_n_late = 1'b1;
    smp_rst_n_early = 1'b1;
    #60.0;
    phase = OLD;

    // EDGE E
    // The write at E moves the pointer from 47 to 48, as in the failing case.
    wait (u_late.dut.u_fifo.write_binary == 6'd47);
    @(negedge smp_clk);
    while (u_late.dut.u_fifo.write !== 1'b1)
      @(negedge smp_clk);
    edge_time = $realtime + SMP_LOW;
    #(SMP_LOW - 0.001);
    smp_rst_n_early = 1'b0;
    #0.002;
    smp_rst_n_late = 1'b0;
    #0.001;

    window_clear = (last_core_rise < edge_time - 0.0015) && (last_apb_rise < edge_time - 0.0015);
    bits = $state_mix(seed, state_list, "reset_split_tb.u_late.dut", "reset_split_tb.u_early.dut");
    mixed = 1'b1;
    #0.001;
    $display("seed %0d: E at %0.3f ns, %0d state bits mixed, write_binary %0d write_gray %b after E", seed,
             edge_time, bits, u_late.dut.u_fifo.write_binary, u_late.dut.u_fifo.write_gray);

    // RELEASE AND NEW SECTOR
    // The pins rise together 100.42 ns after E, in the high phase of smp_clk.
    #(edge_time + 100.42 - $realtime);
    smp_rst_n_late = 1'b1;
    smp_rst_n_early = 1'b1;
    repeat (20) @(negedge smp_clk);
    #0.001;
    phase = NEW;
    #200.0;

    // VERDICT
    missing = missing + NEW_ENTRIES - new_next;
    $display("seed %0d: %0d entries before the flush (%0d wrong), %0d after it: ", seed, before_flush,
             before_wrong, after_flush, "%0d new of %0d, %0d missing, %0d stale ", new_taken, NEW_ENTRIES,
             missing, stale, "(%0d from the old sector, %0d new again), %0d unknown", stale_old, new_again,
             unknown);
    if (bits < 0)
      $display("RESET-SPLIT FAIL: the state list does not match the copies");
    else if (!window_clear)
      $display("RESET-SPLIT FAIL: another clock rose inside the window at E");
    else if (before_flush < 40 || before_wrong != 0 || stale != 0 || unknown != 0 || missing != 0 ||
             new_taken != NEW_ENTRIES)
      $display("RESET-SPLIT FAIL");
    else
      $display("RESET-SPLIT PASS");
    $finish;
  end

  initial begin
    #3000.0;
    $display("RESET-SPLIT FAIL: time-out");
    $finish;
  end

endmodule
