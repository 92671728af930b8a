// Read arbiter of a bank: two reads a cycle around the macro being written.
module sbuf_bank_arbiter (
  input  [3:0]  request_valid,
  input  [3:0]  request_held,    // candidate of reader r is its head register, else its input register
  input  [11:0] head_macro,      // reader r: [3*r+2:3*r]
  input  [11:0] incoming_macro,
  input  [3:0]  request_first,
  input  [15:0] request_clear,   // [4*i+j]: no request of reader j is older than the one of reader i
  input         write_valid,
  input  [2:0]  write_macro,
  output [3:0]  grant,
  output [3:0]  grant_port1      // granted on read port 1, else port 0
);

// MACRO COMPARES
// Head and input register are compared separately and selected afterwards, which keeps the
// wide candidate select out of the grant path.
wire [3:0]  eligible;
wire [15:0] same_macro;

genvar i;
genvar j;
generate
  for (i = 0; i < 4; i = i + 1) begin : compare
    wire head_hit = (head_macro[3*i +: 3] == write_macro);
    wire incoming_hit = (incoming_macro[3*i +: 3] == write_macro);
    wire write_hit = request_held[i] ? head_hit : incoming_hit;

    assign eligible[i] = request_valid[i] & !(write_valid & write_hit);

    for (j = 0; j < 4; j = j + 1) begin : pair
      wire head_head = (head_macro[3*i +: 3] == head_macro[3*j +: 3]);
      wire head_incoming = (head_macro[3*i +: 3] == incoming_macro[3*j +: 3]);
      wire incoming_head = (incoming_macro[3*i +: 3] == head_macro[3*j +: 3]);
      wire incoming_incoming = (incoming_macro[3*i +: 3] == incoming_macro[3*j +: 3]);
      wire from_head = request_held[j] ? head_head : head_incoming;
      wire from_incoming = request_held[j] ? incoming_head : incoming_incoming;

      assign same_macro[4*i+j] = request_held[i] ? from_head : from_incoming;
    end
  end
endgenerate

// PRIORITY ORDER
// First requests lead, then the older request, then the lower reader index. The clear bit of
// the lower reader decides age alone, because a tie in arrival leaves both clear bits set.
wire [15:0] ahead;   // [4*i+j]: reader i goes before reader j

generate
  for (i = 0; i < 4; i = i + 1) begin : order
    for (j = 0; j < 4; j = j + 1) begin : pair
      if (i < j) begin : lower
        assign ahead[4*i+j] = (request_first[i] & !request_first[j]) | (!(request_first[i] ^ request_first[j]) & request_clear[4*i+j]);
      end else if (i > j) begin : higher
        assign ahead[4*i+j] = !ahead[4*j+i];
      end else begin : self
        assign ahead[4*i+j] = 1'b1;
      end
    end
  end
endgenerate

// GRANTS
// Both grants are found in one step: a request is granted when no eligible request ahead of it
// shares its macro and all those ahead share one macro, so that only the first of them wins.
wire [15:0] above;   // [4*i+j]: reader j is eligible and goes before reader i
reg  [3:0]  winner;
reg  [3:0]  behind;
integer     a;
integer     b;
integer     c;

generate
  for (i = 0; i < 4; i = i + 1) begin : rank
    for (j = 0; j < 4; j = j + 1) begin : pair
      if (i != j) begin : other
        assign above[4*i+j] = eligible[j] & ahead[4*j+i];
      end else begin : self
        assign above[4*i+j] = 1'b0;
      end
    end
  end
endgenerate

always @* begin
  for (a = 0; a < 4; a = a + 1) begin
    winner[a] = eligible[a];
    behind[a] = 1'b0;
    for (b = 0; b < 4; b = b + 1) begin
      winner[a] = winner[a] & !(above[4*a+b] & same_macro[4*a+b]);
      behind[a] = behind[a] | above[4*a+b];
      for (c = b + 1; c < 4; c = c + 1)
        winner[a] = winner[a] & !(above[4*a+b] & above[4*a+c] & !same_macro[4*b+c]);
    end
  end
end

assign grant = winner;
assign grant_port1 = winner & behind;

endmodule
