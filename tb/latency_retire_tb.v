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

  // CORE CYCLE COUNT AND READER 0 TRACE
  integer cycle = 0;
  integer accept0 = -1, first0 = -1, grant0 = -1, retire0 = -1, beats0 = 0, samples0 = 0;
  reg last_error0 = 0;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cmd_valid[0] && cmd_ready[0]) accept0 <= cycle;
    if (accept0 >= 0 && data_valid[0]) begin
      if (first0 < 0) first0 <= cycle - 1 - accept0;
      beats0 <= beats0 + 1; samples0 <= samples0 + count0;
      if (data_last[0]) last_error0 <= data_error[0];
    end
    if (accept0 >= 0 && grant0 < 0 && dut.u_reader0.lk_grant) grant0 <= cycle - accept0;
    if (accept0 >= 0 && retire0 < 0 && dut.u_reader0.bc_valid && dut.u_reader0.bc_index == 5'd0 && dut.u_reader0.bc_tag != 8'd0)
      retire0 <= cycle - 1 - accept0;
  end

  // SAMPLE DRIVER
  task smp_cycle(input [3:0] n, input s, input e);
    begin
      @(posedge smp_clk); #1 smp_count = n; smp_start = s; smp_end = e; smp_data = {$random, $random};
    end
  endtask

  integer delay, offset, i, contend, timeout;
  reg go_readers = 0;

  initial begin
    if (!$value$plusargs("delay=%d", delay)) delay = 0;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    if (!$value$plusargs("contend=%d", contend)) contend = 1;
    cmd_tag[0] = 0; cmd_tag[1] = 0; cmd_tag[2] = 0; cmd_tag[3] = 0;
    cmd_offset[0] = 0; cmd_offset[1] = 0; cmd_offset[2] = 0; cmd_offset[3] = 0;
    cmd_length[0] = 0; cmd_length[1] = 0; cmd_length[2] = 0; cmd_length[3] = 0;
    #200000; core_rst_n = 1; smp_rst_n = 1; apb_rst_n = 1;
    #50000;
    // Sector 0 of 512 samples, then 31 empty sectors
    smp_cycle(8, 1, 0);
    for (i = 1; i < 63; i = i + 1) smp_cycle(8, 0, 0);
    smp_cycle(8, 0, 1);
    for (i = 1; i < 32; i = i + 1) smp_cycle(0, 1, 1);
    smp_cycle(0, 0, 0);
    #300000;
    // Point reader 0's table turn past itself with one command alone
    @(posedge core_clk); #1 cmd_valid[0] = 1; cmd_length[0] = 0;
    @(posedge core_clk); while (!cmd_ready[0]) @(posedge core_clk);
    #1 cmd_valid[0] = 0;
    #50000;
    @(posedge core_clk); #1 accept0 = -1; first0 = -1; grant0 = -1; retire0 = -1; beats0 = 0; samples0 = 0;
    fork
      begin
        // Sector 32 opens on index 0, and its words follow
        smp_cycle(8, 1, 0);
        for (i = 0; i < 40; i = i + 1) smp_cycle(8, 0, 0);
        smp_cycle(8, 0, 1);
        smp_cycle(0, 0, 0);
      end
      begin
        repeat (delay) @(posedge core_clk);
        #1 cmd_valid = contend ? 4'b1111 : 4'b0001; cmd_tag[0] = 0; cmd_offset[0] = offset; cmd_length[0] = 64;
        cmd_tag[1] = 0; cmd_tag[2] = 0; cmd_tag[3] = 0; cmd_length[1] = 0; cmd_length[2] = 0; cmd_length[3] = 0;
        @(posedge core_clk); while (!(cmd_valid & cmd_ready)) @(posedge core_clk);
        #1 cmd_valid = 4'b0000;
      end
    join
    #100000;
    $display("delay %0d offset %0d contend %0d: grant +%0d retire bc +%0d latency %0d beats %0d samples %0d last_error %0d",
             delay, offset, contend, grant0, retire0, first0, beats0, samples0, last_error0);
    if (first0 < 0 || first0 > 10)
      $display("LATENCY FAIL: first beat %0d cycles after acceptance", first0);
    else
      $display("LATENCY PASS");
    $finish;
  end
endmodule
