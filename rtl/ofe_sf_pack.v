module ofe_sf_pack (
  input               sign,
  input               zero,
  input  signed [9:0] exponent,
  input  [11:0]       significand,
  input               round_bit,
  input               sticky,
  output [18:0]       value
);

  // round to nearest even
  wire        round_up = round_bit & (sticky | significand[0]);
  wire [12:0] rounded = {1'b0, significand} + {12'd0, round_up};
  wire        carry = rounded[12];
  wire [10:0] fraction = carry ? 11'd0 : rounded[10:0];

  // range after rounding, both exponents decided in parallel
  wire        underflow = carry ? (exponent < 10'sd0) : (exponent < 10'sd1);
  wire        overflow = carry ? (exponent > 10'sd126) : (exponent > 10'sd127);
  wire [6:0]  exponent_low = exponent[6:0] + {6'd0, carry};

  assign value = (zero | underflow) ? {sign, 18'd0} :
                 overflow ? {sign, 18'h3FFFF} :
                 {sign, exponent_low, fraction};

endmodule
