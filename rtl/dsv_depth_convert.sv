module dsv_depth_convert
  import dsv_pkg::*;
(
  input  logic [31:0] word,
  input  format_t     format,
  input  logic        stencil,
  output logic [31:0] value
);

  // normalize d by halving steps, collecting the leading zero count
  logic [23:0] depth;
  logic [4:0] leading_zeros;
  logic [23:0] shift16;
  logic [23:0] shift8;
  logic [23:0] shift4;
  logic [23:0] shift2;
  logic [22:1] normalized;

  assign depth = word[23:0];
  assign leading_zeros[4] = depth[23:8] == 16'd0;
  assign shift16 = leading_zeros[4] ? {depth[7:0], 16'd0} : depth;
  assign leading_zeros[3] = shift16[23:16] == 8'd0;
  assign shift8 = leading_zeros[3] ? {shift16[15:0], 8'd0} : shift16;
  assign leading_zeros[2] = shift8[23:20] == 4'd0;
  assign shift4 = leading_zeros[2] ? {shift8[19:0], 4'd0} : shift8;
  assign leading_zeros[1] = shift4[23:22] == 2'd0;
  assign shift2 = leading_zeros[1] ? {shift4[21:0], 2'd0} : shift4;
  assign leading_zeros[0] = !shift2[23];
  assign normalized = leading_zeros[0] ? shift2[21:0] : shift2[22:1];

  // d / (2^24 - 1) repeats d in its binary expansion, so rounding always adds one. After a
  // shift the low bit is zero and the one is a plain bit, so only the unshifted case carries.
  logic [7:0] exponent;
  logic [22:0] incremented;
  logic [22:0] fraction;
  logic [31:0] widened;

  assign exponent = 8'd126 - {3'd0, leading_zeros};
  assign incremented = depth[22:0] + 23'd1;
  assign fraction = leading_zeros == 5'd0 ? incremented : {normalized, 1'b1};

  always_comb begin
    if (depth == 24'd0) begin
      widened = 32'd0;
    end else if (depth == 24'hFFFFFF) begin
      widened = 32'h3F800000;
    end else begin
      widened = {1'b0, exponent, fraction};
    end
  end

  // plane and format
  always_comb begin
    if (stencil) begin
      value = {24'd0, word[31:24]};
    end else if (format == FMT_D24S8 || format == FMT_D24X8) begin
      value = widened;
    end else begin
      value = word;
    end
  end

endmodule
