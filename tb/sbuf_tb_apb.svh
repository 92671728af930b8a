  // APB

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h010;
  localparam logic [11:0] ADDR_TABLE_DATA0 = 12'h014;
  localparam logic [11:0] ADDR_TABLE_DATA1 = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5342_5546;
  localparam int APB_SLOTS = 16;
  localparam int APB_WAIT_LIMIT = 200;

  bit          apb_request_write [APB_SLOTS];
  logic [11:0] apb_request_addr [APB_SLOTS];
  logic [31:0] apb_request_data [APB_SLOTS];
  logic [3:0]  apb_request_strb [APB_SLOTS];
  logic [31:0] apb_response_data [APB_SLOTS];
  bit          apb_response_error [APB_SLOTS];
  bit          apb_response_lost [APB_SLOTS];
  realtime     apb_response_time [APB_SLOTS];
  int          apb_issued = 0;
  int          apb_completed = 0;
  int          apb_phase = 0;
  int          apb_wait = 0;
  int          irq_settle = 0;
  logic [31:0] ctrl_shadow = 32'h1;
  logic [45:0] table_shadow = '0;           // entry shown by TABLE_DATA0/1
  bit          table_known = 1'b1;
  bit          table_pending = 1'b0;
  int          apb_setup_high = 0;
  longint      apb_transfers = 0;

  always @(posedge apb_clk) begin : apb_master
    realtime now;
    bit [1:0] certain;
    bit [1:0] possible;
    bit [1:0] enables;
    int slot;
    now = $realtime;

    // CHECKS
    if (!apb_rst_n) begin
      if (apb_low_cycles >= 3 && (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_irq !== 1'b0 || apb_rdata !== '0))
        fail($sformatf("APB outputs in reset: ready %0b slverr %0b irq %0b rdata %08h", apb_ready, apb_slverr, apb_irq,
                       apb_rdata));
    end else if (apb_judged) begin
      if (!(apb_sel && apb_enable && !apb_write && apb_ready) && apb_rdata !== '0)
        fail($sformatf("apb_rdata %08h outside the access phase of a read", apb_rdata));
      if (irq_settle > 0)
        irq_settle--;
      else begin
        sbuf_ref::irq_state(now, certain, possible);
        enables = ctrl_shadow[2:1];
        if (apb_irq !== 1'b0 && (possible & enables) == 2'b00)
          fail($sformatf("apb_irq high with no enabled event (enables %02b, events possible %02b)", enables, possible));
        if (apb_irq !== 1'b1 && (certain & enables) != 2'b00)
          fail($sformatf("apb_irq low although enabled events are due (enables %02b, events due %02b)", enables,
                         certain));
      end
    end

    // MASTER
    slot = apb_completed % APB_SLOTS;
    if (!apb_rst_n) begin
      if (apb_phase != 0) begin
        apb_response_lost[slot] = 1'b1;
        apb_response_error[slot] = 1'b0;
        apb_response_data[slot] = '0;
        apb_response_time[slot] = now;
        apb_completed <= apb_completed + 1;
      end
      apb_phase <= 0;
      apb_sel <= 1'b0;
      apb_enable <= 1'b0;
      irq_settle = 4;
      table_shadow = '0;
      table_known = 1'b1;
      table_pending = 1'b0;
    end else begin
      case (apb_phase)
        0: begin
          if (apb_issued != apb_completed) begin
            apb_setup_high = apb_high_cycles;
            apb_sel <= 1'b1;
            apb_enable <= 1'b0;
            apb_write <= apb_request_write[slot];
            apb_addr <= apb_request_addr[slot];
            apb_wdata <= apb_request_write[slot] ? apb_request_data[slot] : sbuf_ref::random32();
            apb_strb <= apb_request_write[slot] ? apb_request_strb[slot] : 4'h0;
            apb_phase <= 1;
          end
        end
        1: begin
          apb_enable <= 1'b1;
          apb_wait <= 0;
          apb_phase <= 2;
        end
        default: begin
          if (apb_ready === 1'b1) begin
            apb_response_data[slot] = apb_rdata;
            apb_response_error[slot] = apb_slverr;
            apb_response_lost[slot] = 1'b0;
            apb_response_time[slot] = now;
            apb_transfers++;
            if (!apb_write && apb_addr == ADDR_STATUS && apb_setup_high >= 4 && apb_wait > 8)
              fail($sformatf("STATUS read held %0d cycles", apb_wait));
            if (apb_write && apb_addr == ADDR_TABLE_INDEX && !table_pending && apb_wait > 0 && core_rst_n &&
                apb_setup_high >= 4)
              fail($sformatf("TABLE_INDEX write held %0d cycles with no table read pending", apb_wait));
            // An entry that arrives unread leaves TABLE_DATA unknown to the bench until it reads the next one.
            if (apb_write && apb_addr == ADDR_TABLE_INDEX && !apb_slverr) begin
              if (table_pending)
                table_known = 1'b0;
              table_pending = 1'b1;
            end
            if (!apb_write && (apb_addr == ADDR_TABLE_DATA0 || apb_addr == ADDR_TABLE_DATA1)) begin
              if (!apb_rdata[31] && apb_addr == ADDR_TABLE_DATA1 && table_known &&
                  apb_rdata[13:0] !== table_shadow[45:32])
                fail($sformatf("TABLE_DATA1 reads %08h before done, the previous entry has %04h", apb_rdata,
                               table_shadow[45:32]));
              if (apb_rdata[31] && apb_addr == ADDR_TABLE_DATA1) begin
                table_pending = 1'b0;
                table_known = 1'b1;
                table_shadow[45:32] = apb_rdata[13:0];
              end
              if (!table_pending && apb_addr == ADDR_TABLE_DATA0)
                table_shadow[31:0] = apb_rdata;
            end
            if (apb_write && !apb_slverr && apb_addr == ADDR_CTRL) begin
              for (int b = 0; b < 4; b++)
                if (apb_strb[b])
                  ctrl_shadow[8 * b +: 8] = apb_wdata[8 * b +: 8];
              ctrl_shadow = ctrl_shadow & 32'h7;
              irq_settle = 3;
            end
            if (apb_write && apb_addr == ADDR_IRQ_STATUS) begin
              sbuf_ref::irq_clear(now, apb_strb[0] ? apb_wdata[1:0] : 2'b00);
              irq_settle = 3;
            end
            apb_sel <= 1'b0;
            apb_enable <= 1'b0;
            apb_phase <= 0;
            apb_completed <= apb_completed + 1;
          end else if (apb_wait >= APB_WAIT_LIMIT) begin
            fail($sformatf("APB transfer to %03h still waiting after %0d cycles", apb_addr, APB_WAIT_LIMIT));
            apb_wait <= 0;
          end else
            apb_wait <= apb_wait + 1;
        end
      endcase
    end
  end

  // ACCESS TASKS

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [31:0] rdata, output bit error, output bit lost, output realtime done);
    int index;
    while (apb_issued - apb_completed >= APB_SLOTS - 1)
      @(negedge apb_clk);
    index = apb_issued;
    apb_request_write[index % APB_SLOTS] = write;
    apb_request_addr[index % APB_SLOTS] = addr;
    apb_request_data[index % APB_SLOTS] = data;
    apb_request_strb[index % APB_SLOTS] = strb;
    apb_issued = index + 1;
    wait (apb_completed > index);
    rdata = apb_response_data[index % APB_SLOTS];
    error = apb_response_error[index % APB_SLOTS];
    lost = apb_response_lost[index % APB_SLOTS];
    done = apb_response_time[index % APB_SLOTS];
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    bit lost;
    realtime done;
    apb_access(1'b0, addr, 32'h0, 4'h0, rdata, error, lost, done);
    if (lost)
      fail($sformatf("APB read of %03h cut by an APB reset", addr));
  endtask

  task automatic apb_write_word(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output bit error);
    logic [31:0] rdata;
    bit lost;
    realtime done;
    apb_access(1'b1, addr, data, strb, rdata, error, lost, done);
    if (lost)
      fail($sformatf("APB write of %03h cut by an APB reset", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input bit expected_error);
    logic [31:0] rdata;
    bit error;
    apb_read(addr, rdata, error);
    if (rdata !== expected || error !== expected_error)
      fail($sformatf("APB read of %03h gives %08h slverr %0b, expected %08h slverr %0b", addr, rdata, error, expected,
                     expected_error));
  endtask

  task automatic apb_write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  input bit expected_error);
    bit error;
    apb_write_word(addr, data, strb, error);
    if (error !== expected_error)
      fail($sformatf("APB write of %08h to %03h gives slverr %0b, expected %0b", data, addr, error, expected_error));
  endtask

  // Writes CTRL and waits until the sample domain has taken write_enable.
  task automatic ctrl_write(input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit lost;
    realtime done;
    apb_access(1'b1, ADDR_CTRL, value, 4'hf, rdata, error, lost, done);
    if (error || lost)
      fail($sformatf("CTRL write gives slverr %0b lost %0b", error, lost));
    if (!value[0])
      sbuf_ref::set_write_enable(1'b0, done);
    #(4.0 * smp_period + 2.0 * apb_period);
    if (value[0])
      sbuf_ref::set_write_enable(1'b1, $realtime);
  endtask

  task automatic status_read(output logic [31:0] value);
    realtime started;
    bit error;
    string message;
    started = $realtime;
    apb_read(ADDR_STATUS, value, error);
    if (error)
      fail("STATUS read gives slverr with the core running");
    if (!sbuf_ref::status_expect(started, value, message))
      fail(message);
  endtask

  task automatic irq_status_check();
    logic [31:0] value;
    bit error;
    bit [1:0] certain;
    bit [1:0] certain_after;
    bit [1:0] possible;
    realtime started;
    started = $realtime;
    sbuf_ref::irq_state(started, certain, possible);
    apb_read(ADDR_IRQ_STATUS, value, error);
    sbuf_ref::irq_state($realtime, certain_after, possible);
    if (error || value[31:2] != 0 || (certain & ~value[1:0]) != 0 || (value[1:0] & ~possible) != 0)
      fail($sformatf("IRQ_STATUS reads %08h slverr %0b, events due %02b, possible %02b", value, error, certain,
                     possible));
  endtask
