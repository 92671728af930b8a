// Return queue of one reader in a bank: two head registers on the pins and clock-gated slots behind them.
module sbuf_bank_return_queue #(
  parameter DEPTH = 6
) (
  input          core_clk,
  input          reset,
  input          scan_en,
  input          grant,         // read granted, the macro captures its address at this edge
  input          grant_port1,
  input  [127:0] port0_word,
  input  [127:0] port1_word,
  input          rt_pop,
  output reg     rt_valid,
  output [127:0] rt_data,
  output reg     rt_fill        // high while a word is on its way into the queue
);

localparam SLOTS = DEPTH - 1;
localparam [SLOTS-1:0] FIRST_SLOT = 1;

// ARRIVALS
// A slot is taken at the grant edge and written at the next one, when the word leaves the
// macro. Every arriving word is written into its slot, also when it goes straight on to the
// head register, so that no slot enable waits for rt_pop. rt_fill is a copy of the OR of the
// load flops, so that the pin is driven by a register.
reg [SLOTS-1:0] tail;
reg [SLOTS-1:0] load;
reg [SLOTS-1:0] write_slot;     // slot of the next arriving word
reg             write_phase;    // toggles each time the slots wrap
reg             from_port1;
wire            arriving = |load;

always @(posedge core_clk) begin
  if (reset) begin
    tail <= FIRST_SLOT;
    load <= {SLOTS{1'b0}};
    rt_fill <= 1'b0;
    write_slot <= FIRST_SLOT;
    write_phase <= 1'b0;
  end else begin
    load <= {SLOTS{grant}} & tail;
    rt_fill <= grant;
    if (grant)
      tail <= {tail[SLOTS-2:0], tail[SLOTS-1]};
    if (arriving) begin
      write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      write_phase <= write_phase ^ write_slot[SLOTS-1];
    end
  end
end

always @(posedge core_clk) begin
  from_port1 <= grant_port1;
end

// SLOTS
reg  [SLOTS-1:0]     read_slot;      // oldest word not yet in the head register
reg                  read_phase;
wire [127:0]         arriving_word = from_port1 ? port1_word : port0_word;
wire [128*SLOTS-1:0] slot_terms;
reg  [127:0]         stored_word;
integer              e;

// Each slot has one clock gate for every 16 bits of its word. A slot's bits lie along
// the whole logic band, next to the macro pins and return pins that they serve, so one
// gate for all 128 bits spread its clock net over about 180 um and the routed leaves
// reached 490 ps of slew. Each gate stands among its own 16 flops.
genvar k, g;
generate
  for (k = 0; k < SLOTS; k = k + 1) begin : slot
    reg [127:0] word;

    for (g = 0; g < 8; g = g + 1) begin : group
      wire gated_clk;

      sbuf_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (load[k]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        word[16*g +: 16] <= arriving_word[16*g +: 16];
      end
    end

    assign slot_terms[128*k +: 128] = {128{read_slot[k]}} & word;
  end
endgenerate

always @* begin
  stored_word = 128'd0;
  for (e = 0; e < SLOTS; e = e + 1)
    stored_word = stored_word | slot_terms[128*e +: 128];
end

// HEAD
// Two head registers take turns at the pins, and rt_data is taken from the front one. A pop
// only toggles the select and clears the front's valid flag, so that rt_pop, which leaves
// the top late in the cycle, reaches a few flops instead of all 128 bits of a word. A word
// is loaded into the front when both are empty, or into the back when only the front holds
// one, and the read slot moves on with each load. No load waits for rt_pop, so a popped
// register is refilled one cycle later, while the other one is at the pins.
wire        stored_valid = (read_slot != write_slot) | (read_phase != write_phase);
wire        available = stored_valid | arriving;
wire [127:0] next_word = stored_valid ? stored_word : arriving_word;
reg         front;           // head register at the pins, 0 for a and 1 for b
reg         valid_a;
reg         valid_b;
reg [127:0] word_a;
reg [127:0] word_b;
wire        load_a = available & !valid_a & (!front | valid_b);
wire        load_b = available & !valid_b & (front | valid_a);
wire        pop = rt_pop & rt_valid;
wire        next_front = front ^ pop;
wire        next_valid_a = load_a | (valid_a & !(pop & !front));
wire        next_valid_b = load_b | (valid_b & !(pop & front));

always @(posedge core_clk) begin
  if (reset) begin
    front <= 1'b0;
    valid_a <= 1'b0;
    valid_b <= 1'b0;
    rt_valid <= 1'b0;
    read_slot <= FIRST_SLOT;
    read_phase <= 1'b0;
  end else begin
    front <= next_front;
    valid_a <= next_valid_a;
    valid_b <= next_valid_b;
    rt_valid <= next_front ? next_valid_b : next_valid_a;
    if (load_a | load_b) begin
      read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      read_phase <= read_phase ^ read_slot[SLOTS-1];
    end
  end
end

always @(posedge core_clk) begin
  if (load_a)
    word_a <= next_word;
  if (load_b)
    word_b <= next_word;
end

// The select is kept as one copy for each byte of rt_data, beside that byte's
// multiplexers, so that no buffer tree stands between the copy and the pins.
// With one copy for each 32-bit quarter, the tree took 100 ps of the 300 ps
// from the clock to the pins.
genvar lane;
generate
  for (lane = 0; lane < 16; lane = lane + 1) begin : front_copy
    reg select;

    (* keep *) always @(posedge core_clk) begin
      if (reset)
        select <= 1'b0;
      else
        select <= next_front;
    end

    assign rt_data[8*lane +: 8] = select ? word_b[8*lane +: 8] : word_a[8*lane +: 8];
  end
endgenerate

endmodule
