// Input register and in-order request queue of one reader in a bank.
module sbuf_bank_request_queue #(
  parameter DEPTH       = 4,
  parameter READER      = 0,
  parameter COUNT_WIDTH = 3
) (
  input                      core_clk,
  input                      reset,
  input                      rq_valid,
  input  [10:0]              rq_addr,
  input                      rq_first,
  input  [3:0]               grant,            // candidate of reader r granted this cycle
  // Only higher-numbered readers are counted, so the bits of reader 0 are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]               reader_held,      // head register of reader r occupied
  input  [4*COUNT_WIDTH-1:0] reader_queued,    // requests of reader r in head and slots
  /* verilator lint_on UNUSEDSIGNAL */
  output reg                 candidate_valid,
  output reg [10:0]          candidate_address,
  output reg                 candidate_first,
  output [3:0]               candidate_clear,  // no request of reader r is older
  output                     held,
  output [COUNT_WIDTH-1:0]   queued
);

localparam SLOTS = DEPTH - 1;
localparam [COUNT_WIDTH-1:0] COUNT_ONE = 1;

function [COUNT_WIDTH-1:0] lowered;
  input [COUNT_WIDTH-1:0] count;
  begin
    if (count == {COUNT_WIDTH{1'b0}})
      lowered = count;
    else
      lowered = count - COUNT_ONE;
  end
endfunction

// INPUT REGISTER
reg        incoming_valid;
reg [10:0] incoming_address;
reg        incoming_first;

always @(posedge core_clk) begin
  if (reset)
    incoming_valid <= 1'b0;
  else
    incoming_valid <= rq_valid;
end

always @(posedge core_clk) begin
  incoming_address <= rq_addr;
  incoming_first <= rq_first;
end

// HEAD AND SLOTS
// The candidate register holds the head request while the head is occupied, and otherwise a
// copy of the input register, so a request can be granted straight from the input register
// and the arbiter still starts from flops. The slots behind the head are empty whenever the
// head is. Every next state is prepared for both outcomes and the grant, which settles late
// in the cycle, only selects between them.
reg                     head_valid;
reg [COUNT_WIDTH-1:0]   queued_count;
reg [SLOTS-1:0]         slot_read;
reg [SLOTS-1:0]         slot_write;
reg [11*SLOTS-1:0]      slot_address;
reg [SLOTS-1:0]         slot_first;
reg [10:0]              selected_address;
reg                     selected_first;
integer                 e;
integer                 s;

wire own_grant = grant[READER];
wire slots_empty = (queued_count < 2);

assign held = head_valid;
assign queued = queued_count;

always @* begin
  selected_address = 11'd0;
  selected_first = 1'b0;
  for (e = 0; e < SLOTS; e = e + 1) begin
    selected_address = selected_address | ({11{slot_read[e]}} & slot_address[11*e +: 11]);
    selected_first = selected_first | (slot_read[e] & slot_first[e]);
  end
end

// next state if granted, and if not
wire [10:0]            refill_address = slots_empty ? incoming_address : selected_address;
wire                   refill_first = slots_empty ? incoming_first : selected_first;
wire                   refill_valid = head_valid & (incoming_valid | !slots_empty);
wire [COUNT_WIDTH-1:0] refill_queued = queued_count - {{(COUNT_WIDTH-1){1'b0}}, head_valid & !incoming_valid};
wire                   refill_read = head_valid & !slots_empty;
wire                   refill_write = head_valid & incoming_valid & !slots_empty;
wire                   kept_write = head_valid & incoming_valid;
wire [COUNT_WIDTH-1:0] kept_queued = queued_count + {{(COUNT_WIDTH-1){1'b0}}, incoming_valid};

always @(posedge core_clk) begin
  if (reset) begin
    head_valid <= 1'b0;
    queued_count <= {COUNT_WIDTH{1'b0}};
    slot_read <= {{(SLOTS-1){1'b0}}, 1'b1};
    slot_write <= {{(SLOTS-1){1'b0}}, 1'b1};
  end else if (own_grant) begin
    head_valid <= refill_valid;
    queued_count <= refill_queued;
    if (refill_read)
      slot_read <= {slot_read[SLOTS-2:0], slot_read[SLOTS-1]};
    if (refill_write)
      slot_write <= {slot_write[SLOTS-2:0], slot_write[SLOTS-1]};
  end else begin
    head_valid <= head_valid | incoming_valid;
    queued_count <= kept_queued;
    if (kept_write)
      slot_write <= {slot_write[SLOTS-2:0], slot_write[SLOTS-1]};
  end
end

// next candidate, the head if it stays occupied and else the request at the pins
wire        head_next_valid = own_grant ? refill_valid : candidate_valid;
wire [10:0] head_next_address = own_grant ? refill_address : candidate_address;
wire        head_next_first = own_grant ? refill_first : candidate_first;

always @(posedge core_clk) begin
  if (reset)
    candidate_valid <= 1'b0;
  else
    candidate_valid <= head_next_valid | rq_valid;
end

always @(posedge core_clk) begin
  candidate_address <= head_next_valid ? head_next_address : rq_addr;
  candidate_first <= head_next_valid ? head_next_first : rq_first;
end

wire [SLOTS-1:0] slot_load = slot_write & {SLOTS{kept_write & (!own_grant | !slots_empty)}};

always @(posedge core_clk) begin
  for (s = 0; s < SLOTS; s = s + 1) begin
    if (slot_load[s]) begin
      slot_address[11*s +: 11] <= incoming_address;
      slot_first[s] <= incoming_first;
    end
  end
end

// AGE COUNTS
// Each queued request counts the pending requests of every higher-numbered reader that arrived
// before it, and a count never exceeds DEPTH because a reader has at most DEPTH requests here.
genvar r;
generate
  for (r = 0; r < 4; r = r + 1) begin : age
    if (r > READER) begin : counted
      reg  [COUNT_WIDTH-1:0]       head_count;
      reg  [COUNT_WIDTH*SLOTS-1:0] slot_count;
      reg  [COUNT_WIDTH*SLOTS-1:0] slot_next;
      reg  [COUNT_WIDTH-1:0]       selected_count;
      wire [COUNT_WIDTH-1:0]       other_queued = reader_queued[COUNT_WIDTH*r +: COUNT_WIDTH];
      wire [COUNT_WIDTH-1:0]       incoming_count = grant[r] ? lowered(other_queued) : other_queued;
      wire [COUNT_WIDTH-1:0]       refill_count = slots_empty ? other_queued : selected_count;
      wire [COUNT_WIDTH-1:0]       kept_count = head_valid ? head_count : other_queued;
      integer                      k;

      // equal arrival leaves the count at zero, so the lower reader goes first
      assign candidate_clear[r] = head_valid ? (head_count == {COUNT_WIDTH{1'b0}}) : !reader_held[r];

      always @* begin
        selected_count = {COUNT_WIDTH{1'b0}};
        for (k = 0; k < SLOTS; k = k + 1)
          selected_count = selected_count | ({COUNT_WIDTH{slot_read[k]}} & slot_count[COUNT_WIDTH*k +: COUNT_WIDTH]);
      end

      // A count drops when the other reader's head is granted, but never below zero, because
      // that head can be younger and win while this one is blocked by the write or a conflict.
      always @* begin
        for (k = 0; k < SLOTS; k = k + 1) begin
          if (slot_load[k])
            slot_next[COUNT_WIDTH*k +: COUNT_WIDTH] = incoming_count;
          else if (grant[r])
            slot_next[COUNT_WIDTH*k +: COUNT_WIDTH] = lowered(slot_count[COUNT_WIDTH*k +: COUNT_WIDTH]);
          else
            slot_next[COUNT_WIDTH*k +: COUNT_WIDTH] = slot_count[COUNT_WIDTH*k +: COUNT_WIDTH];
        end
      end

      always @(posedge core_clk) begin
        if (own_grant)
          head_count <= grant[r] ? lowered(refill_count) : refill_count;
        else
          head_count <= grant[r] ? lowered(kept_count) : kept_count;
      end

      always @(posedge core_clk) begin
        slot_count <= slot_next;
      end
    end else begin : uncounted
      assign candidate_clear[r] = 1'b1;
    end
  end
endgenerate

endmodule
