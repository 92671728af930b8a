// Bank partition of the sample store: eight SRAM macros shared by one writer and four readers.
module sbuf_bank #(parameter RETURN_DEPTH = 6) (
  input          core_clk,
  input          rst_n,          // synchronous, registered once inside
  input          scan_en,
  // Scan chains are stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]   scan_out,       // tied low in RTL
  input          wr_valid,
  input  [10:0]  wr_addr,
  input  [127:0] wr_data,
  input  [3:0]   rq_valid,       // one request per reader per cycle
  input  [43:0]  rq_addr,        // reader r: rq_addr[11*r+10:11*r]
  input  [3:0]   rq_first,       // first request of a command
  output [3:0]   rt_valid,       // head of reader r's return queue holds a word
  output [511:0] rt_data,        // reader r's head word: rt_data[128*r+127:128*r]
  input  [3:0]   rt_pop,         // reader r takes its head word this cycle
  output [3:0]   rt_fill         // a word enters reader r's return queue at the next edge
);

localparam COUNT_WIDTH = $clog2(RETURN_DEPTH + 1);

// RESET AND TEST
// The one register stage here is part of the core reset pipeline that brings every core
// register out of reset in the same cycle.
reg reset;

always @(posedge core_clk) begin
  reset <= !rst_n;
end

assign scan_out = 4'b0000;

// WRITE INPUT REGISTER
reg         write_valid;
reg [10:0]  write_address;
reg [127:0] write_data;

always @(posedge core_clk) begin
  if (reset)
    write_valid <= 1'b0;
  else
    write_valid <= wr_valid;
end

always @(posedge core_clk) begin
  write_address <= wr_addr;
  write_data <= wr_data;
end

// REQUEST QUEUES
wire [3:0]               grant;
wire [3:0]               grant_port1;
wire [3:0]               lead;
wire [3:0]               held;
wire [4*COUNT_WIDTH-1:0] queued;
wire [3:0]               candidate_valid;
wire [43:0]              candidate_address;
wire [3:0]               candidate_first;
wire [15:0]              candidate_clear;
wire [11:0]              candidate_macro;
wire [31:0]              candidate_decode;

genvar r;
generate
  for (r = 0; r < 4; r = r + 1) begin : reader
    sbuf_bank_request_queue #(
      .DEPTH       (RETURN_DEPTH),
      .READER      (r),
      .COUNT_WIDTH (COUNT_WIDTH)
    ) u_request_queue (
      .core_clk          (core_clk),
      .reset             (reset),
      .rq_valid          (rq_valid[r]),
      .rq_addr           (rq_addr[11*r +: 11]),
      .rq_first          (rq_first[r]),
      .grant             (grant),
      .reader_held       (held),
      .reader_queued     (queued),
      .candidate_valid   (candidate_valid[r]),
      .candidate_address (candidate_address[11*r +: 11]),
      .candidate_first   (candidate_first[r]),
      .candidate_clear   (candidate_clear[4*r +: 4]),
      .held              (held[r]),
      .queued            (queued[COUNT_WIDTH*r +: COUNT_WIDTH])
    );

    assign candidate_macro[3*r +: 3] = candidate_address[11*r +: 3];
    assign candidate_decode[8*r +: 8] = 8'b00000001 << candidate_address[11*r +: 3];
  end
endgenerate

// ARBITER
sbuf_bank_arbiter u_arbiter (
  .request_valid (candidate_valid),
  .request_macro (candidate_macro),
  .request_first (candidate_first),
  .request_clear (candidate_clear),
  .write_valid   (write_valid),
  .write_macro   (write_address[2:0]),
  .grant         (grant),
  .grant_port1   (grant_port1),
  .lead          (lead)
);

// MACRO SELECT
// A macro takes the address of the request that leads it, granted or not, because its chip
// enable alone decides whether it reads. This keeps the grants off the 64 address bits. No
// read leads the macro being written, so the write address needs no priority.
wire [7:0]  write_decode = 8'b00000001 << write_address[2:0];
reg [7:0]   write_select;
reg [31:0]  read_select;     // [8*r+m]: reader r reads macro m
reg [7:0]   port0_next;
reg [7:0]   port1_next;
reg [7:0]   ram_ce;
reg [63:0]  ram_address;
integer     m;
integer     n;

always @* begin
  for (m = 0; m < 8; m = m + 1) begin
    write_select[m] = write_valid & write_decode[m];
    ram_ce[m] = write_select[m];
    ram_address[8*m +: 8] = {8{write_select[m]}} & write_address[10:3];
    port0_next[m] = 1'b0;
    port1_next[m] = 1'b0;
    for (n = 0; n < 4; n = n + 1) begin
      read_select[8*n+m] = grant[n] & candidate_decode[8*n+m];
      ram_ce[m] = ram_ce[m] | read_select[8*n+m];
      ram_address[8*m +: 8] = ram_address[8*m +: 8] | ({8{lead[n] & candidate_decode[8*n+m]}} & candidate_address[11*n+3 +: 8]);
      port0_next[m] = port0_next[m] | (read_select[8*n+m] & !grant_port1[n]);
      port1_next[m] = port1_next[m] | (read_select[8*n+m] & grant_port1[n]);
    end
  end
end

// MACROS
wire [1023:0] ram_read;

sbuf_ram_256x128 u_ram0 (
  .clk     (core_clk),
  .ce_in   (ram_ce[0]),
  .we_in   (write_select[0]),
  .addr_in (ram_address[7:0]),
  .wd_in   (write_data),
  .rd_out  (ram_read[127:0])
);

sbuf_ram_256x128 u_ram1 (
  .clk     (core_clk),
  .ce_in   (ram_ce[1]),
  .we_in   (write_select[1]),
  .addr_in (ram_address[15:8]),
  .wd_in   (write_data),
  .rd_out  (ram_read[255:128])
);

sbuf_ram_256x128 u_ram2 (
  .clk     (core_clk),
  .ce_in   (ram_ce[2]),
  .we_in   (write_select[2]),
  .addr_in (ram_address[23:16]),
  .wd_in   (write_data),
  .rd_out  (ram_read[383:256])
);

sbuf_ram_256x128 u_ram3 (
  .clk     (core_clk),
  .ce_in   (ram_ce[3]),
  .we_in   (write_select[3]),
  .addr_in (ram_address[31:24]),
  .wd_in   (write_data),
  .rd_out  (ram_read[511:384])
);

sbuf_ram_256x128 u_ram4 (
  .clk     (core_clk),
  .ce_in   (ram_ce[4]),
  .we_in   (write_select[4]),
  .addr_in (ram_address[39:32]),
  .wd_in   (write_data),
  .rd_out  (ram_read[639:512])
);

sbuf_ram_256x128 u_ram5 (
  .clk     (core_clk),
  .ce_in   (ram_ce[5]),
  .we_in   (write_select[5]),
  .addr_in (ram_address[47:40]),
  .wd_in   (write_data),
  .rd_out  (ram_read[767:640])
);

sbuf_ram_256x128 u_ram6 (
  .clk     (core_clk),
  .ce_in   (ram_ce[6]),
  .we_in   (write_select[6]),
  .addr_in (ram_address[55:48]),
  .wd_in   (write_data),
  .rd_out  (ram_read[895:768])
);

sbuf_ram_256x128 u_ram7 (
  .clk     (core_clk),
  .ce_in   (ram_ce[7]),
  .we_in   (write_select[7]),
  .addr_in (ram_address[63:56]),
  .wd_in   (write_data),
  .rd_out  (ram_read[1023:896])
);

// READ PORTS
// The port selects are registered at the grant edge, so the 8:1 multiplexers wait only for
// the macro outputs. A macro that was not read drives unknown data, which the select masks.
// Each pair's select and each side's merge is a module that synthesis keeps. Left flat, the
// multiplexer was mapped with macros from both ends of the row in one gate, which took every
// macro output across the band under the macros. Kept, only the two sides' words cross the
// middle.
reg [7:0]   port0_select;
reg [7:0]   port1_select;

always @(posedge core_clk) begin
  port0_select <= port0_next;
  port1_select <= port1_next;
end

wire [511:0] pair_port0;
wire [511:0] pair_port1;
wire [255:0] half_port0;
wire [255:0] half_port1;

genvar pair;
generate
  for (pair = 0; pair < 4; pair = pair + 1) begin : read_pair
    sbuf_bank_pair_select u_select (
      .port0_select (port0_select[2*pair +: 2]),
      .port1_select (port1_select[2*pair +: 2]),
      .even_word    (ram_read[256*pair +: 128]),
      .odd_word     (ram_read[256*pair+128 +: 128]),
      .port0_word   (pair_port0[128*pair +: 128]),
      .port1_word   (pair_port1[128*pair +: 128])
    );
  end
endgenerate

// West side pairs 0 and 1, east side pairs 3 and 2
genvar half;
generate
  for (half = 0; half < 2; half = half + 1) begin : read_half
    sbuf_bank_half_merge u_merge (
      .port0_outer (pair_port0[384*half +: 128]),
      .port0_inner (pair_port0[128*(1+half) +: 128]),
      .port1_outer (pair_port1[384*half +: 128]),
      .port1_inner (pair_port1[128*(1+half) +: 128]),
      .port0_word  (half_port0[128*half +: 128]),
      .port1_word  (half_port1[128*half +: 128])
    );
  end
endgenerate

wire [127:0] port0_word = half_port0[127:0] | half_port0[255:128];
wire [127:0] port1_word = half_port1[127:0] | half_port1[255:128];

// RETURN QUEUES
generate
  for (r = 0; r < 4; r = r + 1) begin : returned
    sbuf_bank_return_queue #(
      .DEPTH (RETURN_DEPTH)
    ) u_return_queue (
      .core_clk    (core_clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .grant       (grant[r]),
      .grant_port1 (grant_port1[r]),
      .port0_word  (port0_word),
      .port1_word  (port1_word),
      .rt_pop      (rt_pop[r]),
      .rt_valid    (rt_valid[r]),
      .rt_data     (rt_data[128*r +: 128]),
      .rt_fill     (rt_fill[r])
    );
  end
endgenerate

endmodule
