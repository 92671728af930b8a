`timescale 1ps/1ps
module latency_retire_tb;
  reg core_clk = 0, smp_clk = 0, apb_clk = 0;
  reg core_rst_n = 0, smp_rst_n = 0, apb_rst_n = 0;
  always #444 core_clk = ~core_clk;
  integer smp_half;
  initial begin
    if (!$value$plusargs("smphalf=%d", smp_half)) smp_half = 833;
    forever #(smp_half) smp_clk = ~smp_clk;
  end
  always #5000 apb_clk = ~apb_clk;

  reg [63:0] smp_data = 0; reg [3:0] smp_count = 0; reg smp_start = 0, smp_end = 0;
  reg [3:0] cmd_valid = 0; reg [7:0] cmd_tag [0:3]; reg [11:0] cmd_offset [0:3]; reg [12:0] cmd_length [0:3];
  wire [3:0] cmd_ready, data_valid, data_last, data_error;
  wire [63:0] data0, data1, data2, data3; wire [3:0] count0, count1, count2, count3;
  wire [255:0] host_out_data; wire host_in_ready, host_out_valid; wire [21:0] scan_out;
  wire [31:0] apb_rdata; wire apb_ready, apb_slverr, apb_irq;

  sbuf dut (
    .core_clk(core_clk), .smp_clk(smp_clk), .apb_clk(apb_clk),
    .core_rst_n(core_rst_n), .smp_rst_n(smp_rst_n), .apb_rst_n(apb_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(22'd0), .scan_out(scan_out),
    .smp_data(smp_data), .smp_count(smp_count), .smp_start(smp_start), .smp_end(smp_end),
    .host_in_data(256'd0), .host_in_valid(1'b0), .host_in_ready(host_in_ready),
    .host_out_data(host_out_data), .host_out_valid(host_out_valid), .host_out_ready(1'b1),
    .rd0_cmd_valid(cmd_valid[0]), .rd0_cmd_ready(cmd_ready[0]), .rd0_cmd_tag(cmd_tag[0]),
    .rd0_cmd_offset(cmd_offset[0]), .rd0_cmd_length(cmd_length[0]), .rd0_data(data0), .rd0_data_count(count0),
    .rd0_data_last(data_last[0]), .rd0_data_error(data_error[0]), .rd0_data_valid(data_valid[0]), .rd0_data_ready(1'b1),
    .rd1_cmd_valid(cmd_valid[1]), .rd1_cmd_ready(cmd_ready[1]), .rd1_cmd_tag(cmd_tag[1]),
    .rd1_cmd_offset(cmd_offset[1]), .rd1_cmd_length(cmd_length[1]), .rd1_data(data1), .rd1_data_count(count1),
    .rd1_data_last(data_last[1]), .rd1_data_error(data_error[1]), .rd1_data_valid(data_valid[1]), .rd1_data_ready(1'b1),
    .rd2_cmd_valid(cmd_valid[2]), .rd2_cmd_ready(cmd_ready[2]), .rd2_cmd_tag(cmd_tag[2]),
    .rd2_cmd_offset(cmd_offset[2]), .rd2_cmd_length(cmd_length[2]), .rd2_data(data2), .rd2_data_count(count2),
    .rd2_data_last(data_last[2]), .rd2_data_error(data_error[2]), .rd2_data_valid(data_valid[2]), .rd2_data_ready(1'b1),
    .rd3_cmd_valid(cmd_valid[3]), .rd3_cmd_ready(cmd_ready[3]), .rd3_cmd_tag(cmd_tag[3]),
    .rd3_cmd_offset(cmd_offset[3]), .rd3_cmd_length(cmd_length[3]), .rd3_data(data3), .rd3_data_count(count3),
    .rd3_data_last(data_last[3]), .rd3_data_error(data_error[3]), .rd3_data_valid(data_valid[3]), .rd3_data_ready(1'b1),
    .apb_addr(12'd0), .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_wdata(32'd0), .apb_strb(4'd0),
    .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr), .apb_irq(apb_irq));

  // RUN SETTINGS
  reg [8*8-1:0] scenario;
  integer delay, offset, length, crowd_offset, window_bound;
  integer pred_offset, pred_length, smp_skip;
  integer measured = 0;             // number of reader 0's measured command since reset

  // CORE EDGE COUNT
  // Events are recorded at the edge that samples them. A beat sampled valid at edge k was
  // loaded into the output register at edge k-1.
  integer cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // READER 0 TRACE
  // Commands, lookups and last beats are counted, so the measured command's own lookup
  // answer and beats are known also behind a predecessor. The retire is the open broadcast
  // for the command's entry with another tag, as reader 0 samples it, and can come before
  // the acceptance.
  integer accepted = 0, answered = 0, ended = 0;
  integer accept_cycle = -1, lookup_cycle = -1, retire_cycle = -1, return_cycle = -1;
  integer first_cycle = -1, data_cycle = -1, end_cycle = -1;
  integer beats = 0, samples = 0, first_bank = -1;
  reg first_error = 0, last_error = 0;
  reg [7:0] measured_tag = 0;
  wire [3:0] grant0 = {dut.u_bank3.grant[0], dut.u_bank2.grant[0], dut.u_bank1.grant[0], dut.u_bank0.grant[0]};

  always @(posedge core_clk) begin
    if (cmd_valid[0] && cmd_ready[0]) begin
      accepted <= accepted + 1;
      if (accepted + 1 == measured) accept_cycle <= cycle;
    end

    if (dut.u_reader0.lk_data_valid) begin
      answered <= answered + 1;
      if (answered + 1 == measured) lookup_cycle <= cycle;
    end

    // the first word is the first grant of reader 0 in its bank after the lookup answer
    if (lookup_cycle >= 0 && first_bank < 0 && dut.u_reader0.rq_first && dut.reader_rq_valid[3:0] != 0)
      first_bank <= (dut.reader_rq_valid[0] && dut.reader_rq_valid[3]) ? 3 :
                    dut.reader_rq_valid[0] ? 0 : dut.reader_rq_valid[1] ? 1 : dut.reader_rq_valid[2] ? 2 : 3;
    if (first_bank >= 0 && return_cycle < 0 && grant0[first_bank])
      return_cycle <= cycle + 1;

    if (measured > 0 && retire_cycle < 0 && dut.u_reader0.bc_valid && dut.u_reader0.bc_open
        && dut.u_reader0.bc_index == measured_tag[4:0] && dut.u_reader0.bc_tag != measured_tag)
      retire_cycle <= cycle;

    // data_ready is high, so every valid cycle transfers a beat
    if (data_valid[0]) begin
      if (ended + 1 == measured && accept_cycle >= 0) begin
        if (first_cycle < 0) begin
          first_cycle <= cycle - 1;
          first_error <= data_error[0];
        end
        if (data_cycle < 0 && count0 != 0) data_cycle <= cycle - 1;
        beats <= beats + 1;
        samples <= samples + count0;
        if (data_last[0]) begin
          last_error <= data_error[0];
          end_cycle <= cycle - 1;
        end
      end
      if (data_last[0]) ended <= ended + 1;
    end
  end

  // SAMPLE DRIVER
  task smp_cycle(input [3:0] n, input s, input e);
    begin
      @(posedge smp_clk); #1 smp_count = n; smp_start = s; smp_end = e; smp_data = {$random, $random};
    end
  endtask

  // COMMAND DRIVER
  // The command is held until the reader accepts it.
  task automatic offer(input integer reader, input [7:0] tag, input [11:0] start, input [12:0] size);
    begin
      #1 cmd_tag[reader] = tag; cmd_offset[reader] = start; cmd_length[reader] = size; cmd_valid[reader] = 1;
      @(posedge core_clk); while (!cmd_ready[reader]) @(posedge core_clk);
      #1 cmd_valid[reader] = 0;
    end
  endtask

  // EDGE FORMAT
  // Edges are printed relative to the acceptance, and "none" for an event that did not occur.
  localparam NONE = 9999;

  function [8*6-1:0] edge_text(input integer value);
    reg [8*6-1:0] text;
    begin
      if (value == NONE) text = "none";
      else if (value < 0) $sformat(text, "%0d", value);
      else $sformat(text, "+%0d", value);
      edge_text = text;
    end
  endfunction

  integer i, s;
  integer relative_lookup, relative_retire, relative_return, relative_first, relative_data, bound;
  reg [8*8-1:0] verdict_class;
  reg [8*16-1:0] behind;
  reg outcome_ok;

  initial begin
    if (!$value$plusargs("case=%s", scenario)) scenario = "table";
    if (!$value$plusargs("delay=%d", delay)) delay = 0;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    if (!$value$plusargs("length=%d", length)) length = 64;
    if (!$value$plusargs("crowd=%d", crowd_offset)) crowd_offset = 48;
    if (!$value$plusargs("pred_offset=%d", pred_offset)) pred_offset = 4;
    if (!$value$plusargs("pred_length=%d", pred_length)) pred_length = 160;
    if (!$value$plusargs("smp_skip=%d", smp_skip)) smp_skip = 0;
    if (!$value$plusargs("window_bound=%d", window_bound)) begin
      $display("LATENCY FAIL: no +window_bound given");
      $finish;
    end
    for (i = 0; i < 4; i = i + 1) begin
      cmd_tag[i] = 0; cmd_offset[i] = 0; cmd_length[i] = 0;
    end
    #200000; core_rst_n = 1; smp_rst_n = 1; apb_rst_n = 1;
    #50000;

    // SECTORS 0 AND 1 OF 512 SAMPLES, THEN EMPTY SECTORS UP TO 30 OR 31
    // Sector 32 opens on entry 0. With sector 31 empty it starts at ring word 64, so its word
    // k, sector 0's word k and sector 1's word k lie on one bank and macro. In the write case
    // sector 31 takes 33 words while the readers run, and its last word lies on the bank and
    // macro of sector 0's word 0.
    for (s = 0; s < 2; s = s + 1) begin
      smp_cycle(8, 1, 0);
      for (i = 1; i < 63; i = i + 1) smp_cycle(8, 0, 0);
      smp_cycle(8, 0, 1);
    end
    for (i = 2; i < ((scenario == "write") ? 31 : 32); i = i + 1) smp_cycle(0, 1, 1);
    smp_cycle(0, 0, 0);
    #300000;

    // Point the table port's round robin past reader 0 with one command alone
    @(posedge core_clk);
    offer(0, 8'd0, 12'd0, 13'd0);
    #50000;
    @(posedge core_clk);
    measured = (scenario == "queued") ? 3 : 2;
    measured_tag = 0;

    fork
      begin
        // Sector 32 opens on entry 0, and its words follow
        if (delay < 0) repeat (-delay) @(posedge core_clk);
        repeat (smp_skip) smp_cycle(0, 0, 0);
        if (scenario == "write") begin
          // Sector 31's 33rd word is flushed by sector 32's start mark, so the two words are
          // written one smp_clk cycle apart
          smp_cycle(8, 1, 0);
          for (i = 0; i < 64; i = i + 1) smp_cycle(8, 0, 0);
        end
        smp_cycle(8, 1, 0);
        for (i = 0; i < 40; i = i + 1) smp_cycle(8, 0, 0);
        smp_cycle(8, 0, 1);
        smp_cycle(0, 0, 0);
      end
      begin
        if (delay > 0) repeat (delay) @(posedge core_clk);
        if (scenario == "queued") begin
          // A predecessor on sector 0, with the measured command queued behind it
          offer(0, 8'd0, pred_offset[11:0], pred_length[12:0]);
          offer(0, 8'd0, offset[11:0], length[12:0]);
        end else begin
          // Readers 1 to 3 take the table port at the same edge, so reader 0 waits three
          // cycles for its lookup
          fork
            offer(0, 8'd0, offset[11:0], length[12:0]);
            offer(1, 8'd1, 12'd0, 13'd0);
            offer(2, 8'd1, 12'd0, 13'd0);
            offer(3, 8'd1, 12'd0, 13'd0);
          join
          // and then send first requests on sector 1 to the bank and macro of one of reader 0's
          // words, ahead of that word
          if (scenario == "bank" || scenario == "write")
            fork
              offer(1, 8'd1, crowd_offset[11:0], 13'd16);
              offer(2, 8'd1, crowd_offset[11:0], 13'd16);
              offer(3, 8'd1, crowd_offset[11:0], 13'd16);
            join
        end
      end
    join

    // VERDICT
    i = 0;
    while (end_cycle < 0 && i < 400) begin
      @(posedge core_clk);
      i = i + 1;
    end
    #50000;
    relative_lookup = lookup_cycle < 0 ? NONE : lookup_cycle - accept_cycle;
    relative_retire = retire_cycle < 0 ? NONE : retire_cycle - accept_cycle;
    relative_return = return_cycle < 0 ? NONE : return_cycle - accept_cycle;
    relative_first = first_cycle < 0 ? NONE : first_cycle - accept_cycle;
    relative_data = data_cycle < 0 ? NONE : data_cycle - accept_cycle;

    // The class follows from where the retire fell, as the reader sampled it. A retire
    // sampled at the edge of the lookup answer is merged into it. A data beat loaded at the
    // edge of the retire has left, so the command is past its first beat.
    if (end_cycle < 0 || relative_retire > end_cycle - accept_cycle)
      verdict_class = "none";
    else if (relative_retire <= relative_lookup)
      verdict_class = "lookup";
    else if (relative_retire < relative_data)
      verdict_class = "window";
    else
      verdict_class = "after";
    bound = (verdict_class == "window") ? window_bound : 10;

    if (verdict_class == "none")
      outcome_ok = (samples == length) && !last_error;
    else if (verdict_class == "after")
      outcome_ok = (samples > 0) && last_error;
    else
      outcome_ok = (beats == 1) && (samples == 0) && first_error && last_error;

    if (scenario == "queued") $sformat(behind, " behind %0d,%0d", pred_offset, pred_length);
    else behind = "";
    $display("%0s delay %0d offset %0d length %0d%0s: lookup %0s retire %0s first word %0s first beat %0s beats %0d samples %0d error %0d class %0s bound %0d",
             scenario, delay, offset, length, behind, edge_text(relative_lookup), edge_text(relative_retire),
             edge_text(relative_return), edge_text(relative_first), beats, samples, last_error, verdict_class, bound);
    if (lookup_cycle < 0)
      $display("LATENCY FAIL: no lookup answer for the command");
    else if (end_cycle < 0)
      $display("LATENCY FAIL: the command did not end");
    else if (!outcome_ok)
      $display("LATENCY FAIL: beats do not match class %0s", verdict_class);
    else if (relative_first > bound)
      $display("LATENCY FAIL: first beat %0d cycles after acceptance, bound %0d", relative_first, bound);
    else
      $display("LATENCY PASS");
    $finish;
  end
endmodule
