module ofe_sf_mul (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [18:0] in_a,
  input  [18:0] in_b,
  output        out_valid,
  output [18:0] out_value
);

  reg              valid_1;
  reg              valid_2;
  reg              valid_3;
  reg              sign_1;
  reg              sign_2;
  reg              zero_1;
  reg              zero_2;
  reg signed [9:0] exponent_1;
  reg signed [9:0] exponent_2;
  reg [17:0]       low_1;
  reg [17:0]       high_1;
  reg [23:0]       product_2;
  reg [18:0]       value_3;

  // significand times each half of the other
  wire [11:0] significand_a = {1'b1, in_a[10:0]};
  wire [11:0] significand_b = {1'b1, in_b[10:0]};

  always @(posedge clk) begin
    sign_1 <= in_a[18] ^ in_b[18];
    zero_1 <= (in_a[17:11] == 7'd0) | (in_b[17:11] == 7'd0);
    exponent_1 <= $signed({3'd0, in_a[17:11]}) + $signed({3'd0, in_b[17:11]}) - 10'sd63;
    low_1 <= significand_a * significand_b[5:0];
    high_1 <= significand_a * significand_b[11:6];
  end

  // full product
  always @(posedge clk) begin
    sign_2 <= sign_1;
    zero_2 <= zero_1;
    exponent_2 <= exponent_1;
    product_2 <= {high_1, 6'd0} + {6'd0, low_1};
  end

  // normalize by one place, round and range
  wire              high = product_2[23];
  wire signed [9:0] exponent = exponent_2 + {9'd0, high};
  wire [11:0]       significand = high ? product_2[23:12] : product_2[22:11];
  wire              round_bit = high ? product_2[11] : product_2[10];
  wire              sticky = (|product_2[9:0]) | (high & product_2[10]);
  wire [18:0]       packed_value;

  ofe_sf_pack u_pack (
    .sign(sign_2),
    .zero(zero_2),
    .exponent(exponent),
    .significand(significand),
    .round_bit(round_bit),
    .sticky(sticky),
    .value(packed_value)
  );

  always @(posedge clk) begin
    value_3 <= packed_value;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  assign out_valid = valid_3;
  assign out_value = value_3;

endmodule
