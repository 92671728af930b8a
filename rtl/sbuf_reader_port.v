// East-column command register and output buffer of one reader engine.
module sbuf_reader_port (
  input             core_clk,
  input             rst_n,

  // COMMAND PINS
  input             cmd_valid,
  output reg        cmd_ready,
  input      [7:0]  cmd_tag,
  input      [11:0] cmd_offset,
  input      [12:0] cmd_length,

  // DATA PINS
  output reg        data_valid,
  input             data_ready,
  output reg [63:0] data,
  output reg [3:0]  data_count,
  output reg        data_last,
  output reg        data_error,

  // TO THE SPINE
  input             allow_idle,        // acceptance conditions of the spine
  input             allow_behind,
  input      [2:0]  allow_beats,
  output            command_accept,    // a command is accepted at this edge
  output reg [7:0]  command_tag,
  output reg [11:0] command_offset,
  output reg [12:0] command_length,
  input             beat_valid,
  input      [63:0] beat_data,
  input      [3:0]  beat_count,
  input             beat_last,
  input             beat_error
);

  // COMMAND REGISTER
  // The fields hold until the next acceptance, which the spine allows only after the lookup.
  wire accept = cmd_valid & cmd_ready;

  always @(posedge core_clk) begin
    if (accept) begin
      command_tag <= cmd_tag;
      command_offset <= cmd_offset;
      command_length <= cmd_length;
    end
  end

  // OUTPUT BUFFER
  // The spine takes a beat only while the spare entry is empty. It keeps its own copy of the
  // two valid flops for that, and its beat_valid leaves out the space term, which the spare
  // valid flop adds here.
  reg        spare_valid;
  reg        spare_last;
  reg [63:0] spare_data;
  reg [3:0]  spare_count;
  reg        spare_error;

  wire load = ~data_valid | data_ready;
  wire arrive = beat_valid & ~spare_valid;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_count <= 4'd0;
      data_last <= 1'b0;
      data_error <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load) begin
      spare_valid <= 1'b0;
      if (spare_valid) begin
        data_valid <= 1'b1;
        data_count <= spare_count;
        data_last <= spare_last;
        data_error <= spare_error;
      end else begin
        data_valid <= beat_valid;
        data_count <= beat_valid ? beat_count : 4'd0;
        data_last <= beat_valid & beat_last;
        data_error <= beat_valid & beat_error;
      end
    end else if (arrive) begin
      spare_valid <= 1'b1;
    end
  end

  // The beat is the latest input, so it enters the data register through the last gate alone.
  // The kept nets hold everything else ahead of that gate.
  (* keep *) wire        beat_taken = rst_n & load & ~spare_valid & beat_valid;
  (* keep *) wire [63:0] data_other = {64{rst_n}} & (load ? {64{spare_valid}} & spare_data : data);

  always @(posedge core_clk)
    data <= ({64{beat_taken}} & beat_data) | data_other;

  always @(posedge core_clk) begin
    if (arrive & ~load) begin
      spare_data <= beat_data;
      spare_count <= beat_count;
      spare_last <= beat_last;
      spare_error <= beat_error;
    end
  end

  // ACCEPTANCE
  // Beats still in the output buffer count against the nine-beat rule, and a finished
  // command's last beat in the buffer is one more command held.
  wire [1:0] buffered = {1'b0, data_valid} + {1'b0, spare_valid};
  wire [1:0] finished = {1'b0, data_valid & data_last} + {1'b0, spare_valid & spare_last};
  wire       beats_fit = (buffered == 2'd0) ? allow_beats[2] : (buffered == 2'd1) ? allow_beats[1] : allow_beats[0];
  // The acceptance conditions are kept as one net, so that synthesis leaves cmd_valid on the
  // last gate before cmd_ready instead of carrying it into the spine and back.
  (* keep *) wire allow = (allow_idle & (finished <= 2'd1)) | (allow_behind & (finished == 2'd0) & beats_fit);

  (* keep *) always @(posedge core_clk) begin
    if (!rst_n)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= allow & ~accept;
  end

  // The spine's copy of the acceptance is formed from a twin of cmd_ready, so that its long
  // wire does not load the net of the last gate before cmd_ready.
  reg ready_twin;

  (* keep *) always @(posedge core_clk) begin
    if (!rst_n)
      ready_twin <= 1'b0;
    else
      ready_twin <= allow & ~accept;
  end

  assign command_accept = cmd_valid & ready_twin;

endmodule
