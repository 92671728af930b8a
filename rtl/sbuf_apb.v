// APB3 register slave with handshake crossings to core_clk.
module sbuf_apb (
  input         apb_clk,
  input         apb_reset,
  input         core_rst_n,          // raw pin

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0] apb_addr,
  input         apb_sel,
  input         apb_enable,
  input         apb_write,
  input  [31:0] apb_wdata,
  input  [3:0]  apb_strb,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] apb_rdata,
  output        apb_ready,
  output        apb_slverr,
  output        apb_irq,

  // CONTROL TO THE SAMPLE DOMAIN
  output        write_enable,

  // CORE SIDE
  input         core_clk,
  input         core_reset,
  input         apb_rst_n,           // raw pin
  input  [7:0]  status_next_tag,
  input         status_open,
  input  [12:0] status_wr_word,
  input         event_closed,
  input         event_error,
  output        lk_req,
  output [4:0]  lk_index,
  input         lk_grant,
  input         lk_valid,
  input  [45:0] lk_data
);

  // CROSSINGS
  reg         request;
  reg         request_table;
  reg  [4:0]  table_index;
  reg  [1:0]  event_seen;
  wire        acknowledge;
  wire [45:0] response;
  wire [1:0]  event_toggle;

  sbuf_apb_core u_core (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .apb_rst_n       (apb_rst_n),
    .request         (request),
    .request_table   (request_table),
    .request_index   (table_index),
    .acknowledge     (acknowledge),
    .response        (response),
    .event_ack       (event_seen),
    .event_toggle    (event_toggle),
    .status_next_tag (status_next_tag),
    .status_open     (status_open),
    .status_wr_word  (status_wr_word),
    .event_closed    (event_closed),
    .event_error     (event_error),
    .lk_req          (lk_req),
    .lk_index        (lk_index),
    .lk_grant        (lk_grant),
    .lk_valid        (lk_valid),
    .lk_data         (lk_data)
  );

  wire       core_rst_n_apb;
  wire       acknowledge_seen;
  wire [1:0] event_sync;

  sbuf_sync2 #(.WIDTH(1)) u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_apb)
  );

  sbuf_sync2 #(.WIDTH(1)) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sbuf_sync2 #(.WIDTH(2)) u_event_sync (
    .clk (apb_clk),
    .d   (event_toggle),
    .q   (event_sync)
  );

  wire core_in_reset = ~core_rst_n_apb;
  wire channel_free = ~request & ~acknowledge_seen;
  wire status_done = request & ~request_table & acknowledge_seen;
  wire table_done = request & request_table & acknowledge_seen;

  // A request that the core dropped in its reset is abandoned once the reset is seen here.
  wire abandon = request & ~acknowledge_seen & core_in_reset;

  // ADDRESS DECODE
  wire [9:0] word = apb_addr[11:2];
  wire       at_id = (word == 10'd0);
  wire       at_ctrl = (word == 10'd1);
  wire       at_irq = (word == 10'd2);
  wire       at_status = (word == 10'd3);
  wire       at_index = (word == 10'd4);
  wire       at_data0 = (word == 10'd5);
  wire       at_data1 = (word == 10'd6);
  wire       mapped = (word <= 10'd6);

  // REGISTERS
  reg        enable_writes;
  reg        enable_closed_irq;
  reg        enable_error_irq;
  reg [1:0]  irq_status;
  reg [45:0] table_data;
  reg        read_done;

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (at_id)
      read_value = 32'h5342_5546;
    if (at_ctrl)
      read_value[2:0] = {enable_error_irq, enable_closed_irq, enable_writes};
    if (at_irq)
      read_value[1:0] = irq_status;
    if (at_index)
      read_value[4:0] = table_index;
    if (at_data0)
      read_value = table_data[31:0];
    if (at_data1)
      read_value = {read_done, 17'd0, table_data[45:32]};
  end

  // TRANSFERS
  // The response is registered, so a simple register answers in the access phase without a
  // wait state. STATUS waits for the core, and a TABLE_INDEX write waits only for a free
  // channel.
  reg        ready_q;
  reg        slverr_q;
  reg [31:0] rdata_q;

  wire waiting = apb_sel & ~ready_q;
  wire completing = apb_sel & apb_enable & apb_write & ready_q;

  always @(posedge apb_clk) begin
    if (apb_reset) begin
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 32'd0;
      request <= 1'b0;
      request_table <= 1'b0;
      table_index <= 5'd0;
      table_data <= 46'd0;
      read_done <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 32'd0;

      if (table_done) begin
        table_data <= response;
        read_done <= 1'b1;
        request <= 1'b0;
      end

      if (abandon)
        request <= 1'b0;

      if (waiting && apb_write) begin
        if (at_index && core_in_reset) begin
          ready_q <= 1'b1;
          slverr_q <= 1'b1;
        end else if (at_index && channel_free) begin
          ready_q <= 1'b1;
          if (apb_strb[0])
            table_index <= apb_wdata[4:0];
          request <= 1'b1;
          request_table <= 1'b1;
          read_done <= 1'b0;
        end else if (!at_index) begin
          ready_q <= 1'b1;
          slverr_q <= ~mapped;
        end
      end

      if (waiting && !apb_write) begin
        if (at_status && status_done) begin
          ready_q <= 1'b1;
          rdata_q <= {10'd0, response[21:0]};
          request <= 1'b0;
        end else if (at_status && core_in_reset) begin
          ready_q <= 1'b1;
          rdata_q <= 32'h0040_0000;
        end else if (at_status && channel_free) begin
          request <= 1'b1;
          request_table <= 1'b0;
        end else if (!at_status) begin
          ready_q <= 1'b1;
          slverr_q <= ~mapped;
          rdata_q <= read_value;
        end
      end
    end
  end

  // The synchronizer asserts apb_reset at once, so the outputs drop with the pin and not at the
  // next clock edge.
  assign apb_ready = ready_q & ~apb_reset;
  assign apb_slverr = slverr_q & ~apb_reset;
  assign apb_rdata = rdata_q & {32{~apb_reset}};

  // CTRL AND INTERRUPTS
  wire [1:0] raised = event_sync ^ event_seen;
  wire [1:0] cleared = (completing && at_irq && apb_strb[0]) ? apb_wdata[1:0] : 2'd0;

  always @(posedge apb_clk) begin
    if (apb_reset) begin
      enable_writes <= 1'b1;
      enable_closed_irq <= 1'b0;
      enable_error_irq <= 1'b0;
      irq_status <= 2'd0;
      event_seen <= 2'd0;
    end else begin
      if (completing && at_ctrl && apb_strb[0]) begin
        enable_writes <= apb_wdata[0];
        enable_closed_irq <= apb_wdata[1];
        enable_error_irq <= apb_wdata[2];
      end
      irq_status <= (irq_status & ~cleared) | raised;
      event_seen <= event_sync;
    end
  end

  assign apb_irq = |(irq_status & {enable_error_irq, enable_closed_irq}) & ~apb_reset;
  assign write_enable = enable_writes;

endmodule
