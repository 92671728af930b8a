// Core-side end of the APB crossings: status and table read responder, interrupt event senders.
module sbuf_apb_core (
  input         core_clk,
  input         core_reset,
  input         apb_rst_n,            // raw pin

  // HANDSHAKE WITH THE APB DOMAIN
  input         request,
  input         request_table,        // held with request
  input  [4:0]  request_index,        // held with request
  output        acknowledge,
  output [45:0] response,
  input  [1:0]  event_ack,
  output [1:0]  event_toggle,

  // DESCRIPTOR MANAGER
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

  // SYNCHRONIZERS
  wire apb_rst_n_core;
  wire request_seen;
  wire [1:0] event_ack_seen;

  sbuf_sync2 #(.WIDTH(1)) u_apb_reset_sync (
    .clk (core_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_core)
  );

  sbuf_sync2 #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  sbuf_sync2 #(.WIDTH(2)) u_event_ack_sync (
    .clk (core_clk),
    .d   (event_ack),
    .q   (event_ack_seen)
  );

  wire apb_reset_seen = ~apb_rst_n_core;
  wire handshake_reset = core_reset | apb_reset_seen;

  // RESPONDER
  localparam IDLE = 2'd0;
  localparam LOOKUP = 2'd1;
  localparam CAPTURE = 2'd2;
  localparam DONE = 2'd3;

  reg [1:0]  state;
  reg        ack;
  reg [4:0]  index;
  reg [45:0] answer;

  always @(posedge core_clk) begin
    if (handshake_reset) begin
      state <= IDLE;
      ack <= 1'b0;
      index <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen && request_table) begin
            index <= request_index;
            state <= LOOKUP;
          end else if (request_seen) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        LOOKUP: begin
          if (lk_grant)
            state <= CAPTURE;
        end
        CAPTURE: begin
          if (lk_valid) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The answer register has no reset, which keeps the reset off its 46 load enables.
  always @(posedge core_clk) begin
    if (state == IDLE && request_seen && !request_table)
      answer <= {24'd0, status_wr_word, status_open, status_next_tag};
    else if (state == CAPTURE && lk_valid)
      answer <= lk_data;
  end

  assign acknowledge = ack;
  assign response = answer;
  assign lk_req = (state == LOOKUP);
  assign lk_index = index;

  // EVENT SENDERS
  // An event toggles its line only after the APB side has echoed the previous toggle, and
  // events that meet a toggle in flight are merged. A bare toggle would lose an even number of
  // closes between two apb_clk edges. The senders follow the APB reset only, since clearing
  // a toggle on a core reset would be seen as an event.
  reg [1:0] toggle;
  reg [1:0] pending;

  wire [1:0] raised = pending | {event_error, event_closed};
  wire [1:0] in_flight = toggle ^ event_ack_seen;
  wire [1:0] send = raised & ~in_flight;

  always @(posedge core_clk) begin
    if (apb_reset_seen) begin
      toggle <= 2'd0;
      pending <= 2'd0;
    end else begin
      toggle <= toggle ^ send;
      pending <= raised & ~send;
    end
  end

  assign event_toggle = toggle;

endmodule
