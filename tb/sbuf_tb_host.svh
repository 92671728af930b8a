  // HOST BUS

  localparam int HOST_OFF = 0;
  localparam int HOST_RESET = 1;
  localparam int HOST_RELEASE = 2;
  localparam int HOST_RUN = 3;

  localparam int HOST_RANDOM = 0;
  localparam int HOST_PATTERNS = 1;

  int           host_mode = HOST_RANDOM;
  int           host_valid_percent = 50;
  int           host_ready_percent = 50;
  int           host_state = HOST_OFF;
  int           host_release_cycles = 0;
  int           host_pattern = 0;
  longint       host_transfers = 0;

  // expected pipeline registers and the inputs sampled one and two edges back
  logic         host_s1_valid = 1'b0;
  logic         host_s2_valid = 1'b0;
  logic [255:0] host_s1_data = '0;
  logic [255:0] host_s2_data = '0;
  logic         host_r1 = 1'b0;
  logic         host_r2 = 1'b0;
  logic [255:0] host_sampled_1 = '0;
  logic [255:0] host_sampled_2 = '0;

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32 * k +: 32] = sbuf_ref::random32();
    return value;
  endfunction

  function automatic logic [255:0] host_pattern_data(int index);
    logic [255:0] one;
    one = 256'b1;
    if (index < 256)
      return one << index;
    if (index < 512)
      return ~(one << (index - 256));
    if (index < 520)
      return index % 2 ? '1 : '0;
    return random_wide();
  endfunction

  function automatic void host_compare();
    if (host_out_valid !== host_s2_valid || host_in_ready !== host_r2 || host_out_data !== host_s2_data)
      fail($sformatf("host bus: out_valid %0b in_ready %0b, expected %0b %0b; out_data %064h expected %064h",
                     host_out_valid, host_in_ready, host_s2_valid, host_r2, host_out_data, host_s2_data));
  endfunction

  always @(posedge core_clk) begin : host_bus
    // CHECKS
    case (host_state)
      HOST_OFF: begin
        if (!core_rst_n && core_low_cycles >= 3)
          host_state = HOST_RESET;
      end
      HOST_RESET: begin
        if (core_low_cycles >= 3 && (host_out_valid !== 1'b0 || host_in_ready !== 1'b0 || host_out_data !== '0))
          fail($sformatf("host bus not idle in reset: out_valid %0b in_ready %0b out_data %064h", host_out_valid,
                         host_in_ready, host_out_data));
        if (core_rst_n) begin
          host_state = HOST_RELEASE;
          host_release_cycles = 0;
        end
      end
      HOST_RELEASE: begin
        // Inputs are held valid and ready here, so the first output shows the first edge out of reset.
        if (!core_rst_n) begin
          host_state = HOST_RESET;
        end else if (host_out_valid === 1'b0 && host_in_ready === 1'b0) begin
          if (host_out_data !== '0)
            fail($sformatf("host_out_data %064h before any transfer after reset", host_out_data));
          host_release_cycles++;
          if (host_release_cycles > 8)
            fail("host bus still idle 8 core cycles after core_rst_n rose");
        end else begin
          if (host_out_valid !== 1'b1 || host_in_ready !== 1'b1)
            fail($sformatf("host bus stages leave reset apart: out_valid %0b in_ready %0b", host_out_valid,
                           host_in_ready));
          host_s2_valid = 1'b1;
          host_s2_data = host_sampled_2;
          host_s1_valid = 1'b1;
          host_s1_data = host_sampled_1;
          host_r2 = 1'b1;
          host_r1 = 1'b1;
          host_state = HOST_RUN;
          host_compare();
        end
      end
      default: begin
        if (!core_rst_n) begin
          if (core_low_cycles >= 3)
            host_state = HOST_RESET;
        end else
          host_compare();
      end
    endcase

    // EXPECTED PIPELINE
    if (host_state == HOST_RUN || (host_state == HOST_RESET && core_low_cycles >= 3 && !core_rst_n)) begin
      if (host_state == HOST_RESET) begin
        host_s1_valid = 1'b0;
        host_s2_valid = 1'b0;
        host_s1_data = '0;
        host_s2_data = '0;
        host_r1 = 1'b0;
        host_r2 = 1'b0;
      end else begin
        host_s2_valid = host_s1_valid;
        if (host_s1_valid)
          host_s2_data = host_s1_data;
        host_s1_valid = host_in_valid;
        if (host_in_valid)
          host_s1_data = host_in_data;
        host_r2 = host_r1;
        host_r1 = host_out_ready;
        if (host_in_valid)
          host_transfers++;
      end
    end
    host_sampled_2 = host_sampled_1;
    host_sampled_1 = host_in_data;

    // DRIVE
    if (host_state == HOST_RELEASE || (host_state == HOST_RESET && core_rst_n)) begin
      host_in_valid <= 1'b1;
      host_out_ready <= 1'b1;
      host_in_data <= random_wide();
    end else if (host_mode == HOST_PATTERNS) begin
      if (sbuf_ref::random_below(100) < host_valid_percent) begin
        host_in_valid <= 1'b1;
        host_in_data <= host_pattern_data(host_pattern);
        host_pattern++;
      end else begin
        host_in_valid <= 1'b0;
        host_in_data <= random_wide();
      end
      host_out_ready <= (core_cycle % 7 < 3) ^ (host_pattern % 2 == 1);
    end else begin
      host_in_valid <= sbuf_ref::random_below(100) < host_valid_percent;
      host_in_data <= random_wide();
      host_out_ready <= sbuf_ref::random_below(100) < host_ready_percent;
    end
  end
