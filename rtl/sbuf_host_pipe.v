// Host buffer bus feedthrough with two core_clk register stages in each direction.
module sbuf_host_pipe (
  input          core_clk,
  input          reset,
  input          scan_en,
  input  [255:0] host_in_data,
  input          host_in_valid,
  output         host_in_ready,
  output [255:0] host_out_data,
  output         host_out_valid,
  input          host_out_ready
);

  // FIRST STAGE, WEST COLUMN
  wire         first_clk;
  reg          first_valid;
  reg  [255:0] first_data;

  sbuf_clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (host_in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge core_clk) begin
    if (reset)
      first_valid <= 1'b0;
    else
      first_valid <= host_in_valid;
  end

  always @(posedge first_clk) begin
    if (reset)
      first_data <= 256'd0;
    else
      first_data <= host_in_data;
  end

  // SECOND STAGE, NORTH-EAST STRIP
  wire         second_clk;
  reg          second_valid;
  reg  [255:0] second_data;

  sbuf_clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (first_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge core_clk) begin
    if (reset)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always @(posedge second_clk) begin
    if (reset)
      second_data <= 256'd0;
    else
      second_data <= first_data;
  end

  assign host_out_valid = second_valid;
  assign host_out_data = second_data;

  // READY, EAST TO WEST
  reg ready_east;
  reg ready_west;

  always @(posedge core_clk) begin
    if (reset) begin
      ready_east <= 1'b0;
      ready_west <= 1'b0;
    end else begin
      ready_east <= host_out_ready;
      ready_west <= ready_east;
    end
  end

  assign host_in_ready = ready_west;

endmodule
