module ofe_sf_add #(
  parameter SUBTRACT = 0
) (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [18:0] in_a,
  input  [18:0] in_b,
  output        out_valid,
  output [18:0] out_value
);

  function [4:0] leading_zeros;
    input [15:0] bits;
    integer i;
    begin
      leading_zeros = 5'd16;
      for (i = 0; i < 16; i = i + 1) begin
        if (bits[i])
          leading_zeros = 5'd15 - i[4:0];
      end
    end
  endfunction

  reg              valid_1;
  reg              valid_2;
  reg              valid_3;
  reg              valid_4;
  reg              sign_1;
  reg [6:0]        exponent_1;
  reg [11:0]       large_1;
  reg [11:0]       small_1;
  reg [6:0]        distance_1;
  reg              difference_1;
  reg              sign_2;
  reg [6:0]        exponent_2;
  reg [15:0]       sum_2;
  reg              sign_3;
  reg              zero_3;
  reg signed [9:0] exponent_3;
  reg [15:0]       normal_3;
  reg [18:0]       value_4;

  // order by magnitude
  wire        sign_a = in_a[18];
  wire        sign_b = in_b[18] ^ (SUBTRACT != 0);
  wire [6:0]  exponent_a = in_a[17:11];
  wire [6:0]  exponent_b = in_b[17:11];
  wire [11:0] significand_a = (exponent_a == 7'd0) ? 12'd0 : {1'b1, in_a[10:0]};
  wire [11:0] significand_b = (exponent_b == 7'd0) ? 12'd0 : {1'b1, in_b[10:0]};
  wire        swap = {exponent_b, significand_b} > {exponent_a, significand_a};

  always @(posedge clk) begin
    sign_1 <= swap ? sign_b : sign_a;
    exponent_1 <= swap ? exponent_b : exponent_a;
    large_1 <= swap ? significand_b : significand_a;
    small_1 <= swap ? significand_a : significand_b;
    distance_1 <= swap ? (exponent_b - exponent_a) : (exponent_a - exponent_b);
    difference_1 <= sign_a ^ sign_b;
  end

  // align with guard, round and sticky, then add
  wire [14:0] shifted = {small_1, 3'd0} >> distance_1;
  wire [26:0] lost = {small_1, 15'd0} >> distance_1;
  wire        sticky = (distance_1 > 7'd14) ? (|small_1) : (|lost[11:0]);
  wire [14:0] aligned = {shifted[14:1], shifted[0] | sticky};
  wire [15:0] sum = difference_1 ? ({1'b0, large_1, 3'd0} - {1'b0, aligned}) : ({1'b0, large_1, 3'd0} + {1'b0, aligned});

  always @(posedge clk) begin
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    sum_2 <= sum;
  end

  // normalize
  wire [4:0] shift = leading_zeros(sum_2);

  always @(posedge clk) begin
    sign_3 <= sign_2;
    zero_3 <= shift == 5'd16;
    exponent_3 <= $signed({3'd0, exponent_2}) + 10'sd1 - $signed({5'd0, shift});
    normal_3 <= sum_2 << shift;
  end

  // round and range, an exact zero is positive
  wire [18:0] packed_value;

  ofe_sf_pack u_pack (
    .sign(sign_3 & ~zero_3),
    .zero(zero_3),
    .exponent(exponent_3),
    .significand(normal_3[15:4]),
    .round_bit(normal_3[3]),
    .sticky(|normal_3[2:0]),
    .value(packed_value)
  );

  always @(posedge clk) begin
    value_4 <= packed_value;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  assign out_valid = valid_4;
  assign out_value = value_4;

endmodule
