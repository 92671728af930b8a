module sbuf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // RUN SETTINGS

  string       test_name = "workload";
  int unsigned seed = 1;
  real         core_period = 0.8889;
  real         smp_period = 1.6667;
  real         apb_period = 10.0;
  real         reset_length = 200.0;
  real         time_limit = 40000.0;
  int          failures = 0;
  bit          verbose = 1'b0;
  bit          run_done = 1'b0;

  // CLOCKS AND RESETS

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  bit     core_clock_held = 1'b0;
  longint core_cycle = 0;
  int     core_low_cycles = 0;
  int     core_high_cycles = 0;
  int     smp_low_cycles = 0;
  int     apb_low_cycles = 0;
  int     apb_high_cycles = 0;
  bit     core_judged = 1'b0;
  bit     apb_judged = 1'b0;

  // PORTS

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [21:0]   scan_in = '0;
  wire  [21:0]   scan_out;

  logic [63:0]   smp_data = '0;
  logic [3:0]    smp_count = '0;
  logic          smp_start = 1'b0;
  logic          smp_end = 1'b0;

  logic [255:0]  host_in_data = '0;
  logic          host_in_valid = 1'b0;
  wire           host_in_ready;
  wire  [255:0]  host_out_data;
  wire           host_out_valid;
  logic          host_out_ready = 1'b0;

  wire  [3:0]       rd_cmd_valid;
  wire  [3:0]       rd_cmd_ready;
  wire  [3:0][7:0]  rd_cmd_tag;
  wire  [3:0][11:0] rd_cmd_offset;
  wire  [3:0][12:0] rd_cmd_length;
  wire  [3:0][63:0] rd_data;
  wire  [3:0][3:0]  rd_data_count;
  wire  [3:0]       rd_data_last;
  wire  [3:0]       rd_data_error;
  wire  [3:0]       rd_data_valid;
  wire  [3:0]       rd_data_ready;

  logic [11:0]   apb_addr = '0;
  logic          apb_sel = 1'b0;
  logic          apb_enable = 1'b0;
  logic          apb_write = 1'b0;
  logic [31:0]   apb_wdata = '0;
  logic [3:0]    apb_strb = '0;
  wire  [31:0]   apb_rdata;
  wire           apb_ready;
  wire           apb_slverr;
  wire           apb_irq;

  // DEVICE UNDER TEST

  sbuf dut (
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .apb_clk         (apb_clk),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .smp_data        (smp_data),
    .smp_count       (smp_count),
    .smp_start       (smp_start),
    .smp_end         (smp_end),
    .host_in_data    (host_in_data),
    .host_in_valid   (host_in_valid),
    .host_in_ready   (host_in_ready),
    .host_out_data   (host_out_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .rd0_cmd_valid   (rd_cmd_valid[0]),
    .rd0_cmd_ready   (rd_cmd_ready[0]),
    .rd0_cmd_tag     (rd_cmd_tag[0]),
    .rd0_cmd_offset  (rd_cmd_offset[0]),
    .rd0_cmd_length  (rd_cmd_length[0]),
    .rd0_data        (rd_data[0]),
    .rd0_data_count  (rd_data_count[0]),
    .rd0_data_last   (rd_data_last[0]),
    .rd0_data_error  (rd_data_error[0]),
    .rd0_data_valid  (rd_data_valid[0]),
    .rd0_data_ready  (rd_data_ready[0]),
    .rd1_cmd_valid   (rd_cmd_valid[1]),
    .rd1_cmd_ready   (rd_cmd_ready[1]),
    .rd1_cmd_tag     (rd_cmd_tag[1]),
    .rd1_cmd_offset  (rd_cmd_offset[1]),
    .rd1_cmd_length  (rd_cmd_length[1]),
    .rd1_data        (rd_data[1]),
    .rd1_data_count  (rd_data_count[1]),
    .rd1_data_last   (rd_data_last[1]),
    .rd1_data_error  (rd_data_error[1]),
    .rd1_data_valid  (rd_data_valid[1]),
    .rd1_data_ready  (rd_data_ready[1]),
    .rd2_cmd_valid   (rd_cmd_valid[2]),
    .rd2_cmd_ready   (rd_cmd_ready[2]),
    .rd2_cmd_tag     (rd_cmd_tag[2]),
    .rd2_cmd_offset  (rd_cmd_offset[2]),
    .rd2_cmd_length  (rd_cmd_length[2]),
    .rd2_data        (rd_data[2]),
    .rd2_data_count  (rd_data_count[2]),
    .rd2_data_last   (rd_data_last[2]),
    .rd2_data_error  (rd_data_error[2]),
    .rd2_data_valid  (rd_data_valid[2]),
    .rd2_data_ready  (rd_data_ready[2]),
    .rd3_cmd_valid   (rd_cmd_valid[3]),
    .rd3_cmd_ready   (rd_cmd_ready[3]),
    .rd3_cmd_tag     (rd_cmd_tag[3]),
    .rd3_cmd_offset  (rd_cmd_offset[3]),
    .rd3_cmd_length  (rd_cmd_length[3]),
    .rd3_data        (rd_data[3]),
    .rd3_data_count  (rd_data_count[3]),
    .rd3_data_last   (rd_data_last[3]),
    .rd3_data_error  (rd_data_error[3]),
    .rd3_data_valid  (rd_data_valid[3]),
    .rd3_data_ready  (rd_data_ready[3]),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_strb        (apb_strb),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .apb_irq         (apb_irq)
  );

  // REPORTING

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // CLOCK GENERATION

  task automatic run_clock(ref logic clock, input real period, input real phase, input bit core = 1'b0);
    real high;
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    #(phase);
    forever begin
      while (core && core_clock_held)
        #(period);
      clock = 1'b1;
      #(high);
      clock = 1'b0;
      #(period - high);
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_low_cycles <= core_rst_n ? 0 : core_low_cycles + 1;
    core_high_cycles <= core_rst_n ? core_high_cycles + 1 : 0;
    if (!core_rst_n && core_low_cycles >= 3)
      core_judged <= 1'b1;
  end

  always @(posedge smp_clk)
    smp_low_cycles <= smp_rst_n ? 0 : smp_low_cycles + 1;

  always @(posedge apb_clk) begin
    apb_low_cycles <= apb_rst_n ? 0 : apb_low_cycles + 1;
    apb_high_cycles <= apb_rst_n ? apb_high_cycles + 1 : 0;
    if (!apb_rst_n && apb_low_cycles >= 3)
      apb_judged <= 1'b1;
  end

  `include "sbuf_tb_host.svh"
  `include "sbuf_tb_apb.svh"
  `include "sbuf_tb_writer.svh"
  `include "sbuf_tb_readers.svh"
  `include "sbuf_tb_tests.svh"

  // RUN

  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 0.8889;
    if (test_name == "reset_min") begin
      smp_period = 10.0;
      reset_length = 100.0;
    end
    time_limit = run_time_limit(test_name);
    sbuf_ref::configure(core_period, smp_period, apb_period, seed);
    sbuf_ref::core_reset_fall(0.0);
    sbuf_ref::smp_reset_fall(0.0);
    $display("run %s seed %0d core_clk %0.4f ns smp_clk %0.4f ns apb_clk %0.4f ns", test_name, seed, core_period,
             smp_period, apb_period);

    fork
      run_clock(core_clk, core_period, 0.31, 1'b1);
      run_clock(smp_clk, smp_period, 0.57);
      run_clock(apb_clk, apb_period, 1.13);
      begin
        #(time_limit);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, time_limit));
        $finish;
      end
      begin
        power_on_reset();
        run_test(test_name);
        finish_run();
      end
    join_none
  end

endmodule
