// Read arbiter of a bank: two reads a cycle around the macro being written.
module sbuf_bank_arbiter (
  input  [3:0]  request_valid,
  input  [11:0] request_macro,   // reader r: [3*r+2:3*r]
  input  [3:0]  request_first,
  // The lower reader of each pair keeps the pair's age count, so bits with j <= i are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0] request_clear,   // [4*i+j]: no request of reader j is older than the one of reader i
  /* verilator lint_on UNUSEDSIGNAL */
  input         write_valid,
  input  [2:0]  write_macro,
  output [3:0]  grant,
  output [3:0]  grant_port1,     // granted on read port 1, else port 0
  output [3:0]  lead             // eligible, and first among the eligible requests to its macro
);

// lower reader of a pair goes first
function lower_first;
  input first_lower;
  input first_upper;
  input clear;
  lower_first = (first_lower & !first_upper) | (!(first_lower ^ first_upper) & clear);
endfunction

// MACRO COMPARES
wire [3:0]  eligible;
wire [15:0] same_macro;

genvar i;
genvar j;
generate
  for (i = 0; i < 4; i = i + 1) begin : compare
    assign eligible[i] = request_valid[i] & !(write_valid & (request_macro[3*i +: 3] == write_macro));

    for (j = 0; j < 4; j = j + 1) begin : pair
      assign same_macro[4*i+j] = (request_macro[3*i +: 3] == request_macro[3*j +: 3]);
    end
  end
endgenerate

// PRIORITY ORDER
// First requests lead, then the older request, then the lower reader index. The clear bit of
// the lower reader decides age alone, because a tie in arrival leaves both clear bits set.
wire [15:0] above;   // [4*i+j]: reader j is eligible and goes before reader i

generate
  for (i = 0; i < 4; i = i + 1) begin : order
    for (j = 0; j < 4; j = j + 1) begin : pair
      if (i < j) begin : lower
        assign above[4*i+j] = eligible[j] & !lower_first(request_first[i], request_first[j], request_clear[4*i+j]);
      end else if (i > j) begin : higher
        assign above[4*i+j] = eligible[j] & lower_first(request_first[j], request_first[i], request_clear[4*j+i]);
      end else begin : self
        assign above[4*i+j] = 1'b0;
      end
    end
  end
endgenerate

// GRANTS
// A request leads its macro when no eligible request ahead of it shares the macro. It is
// granted when, in addition, the requests ahead of it all share one macro, so that only the
// first of them takes the other port. The macro addresses follow the leads, which settle
// before the grants.
reg [3:0] first_on_macro;
reg [3:0] crowded;
reg [3:0] behind;
integer   a;
integer   b;
integer   c;

always @* begin
  for (a = 0; a < 4; a = a + 1) begin
    first_on_macro[a] = eligible[a];
    crowded[a] = 1'b0;
    behind[a] = 1'b0;
    for (b = 0; b < 4; b = b + 1) begin
      first_on_macro[a] = first_on_macro[a] & !(above[4*a+b] & same_macro[4*a+b]);
      behind[a] = behind[a] | above[4*a+b];
      for (c = b + 1; c < 4; c = c + 1)
        crowded[a] = crowded[a] | (above[4*a+b] & above[4*a+c] & !same_macro[4*b+c]);
    end
  end
end

assign lead = first_on_macro;
assign grant = first_on_macro & ~crowded;
assign grant_port1 = grant & behind;

endmodule
