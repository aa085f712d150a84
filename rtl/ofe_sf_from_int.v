module ofe_sf_from_int (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [19:0] in_value,
  output        out_valid,
  output [18:0] out_value
);

  function [4:0] leading_zeros;
    input [19:0] bits;
    integer i;
    begin
      leading_zeros = 5'd20;
      for (i = 0; i < 20; i = i + 1) begin
        if (bits[i])
          leading_zeros = 5'd19 - i[4:0];
      end
    end
  endfunction

  reg        valid_1;
  reg        valid_2;
  reg        sign_1;
  reg [19:0] magnitude_1;
  reg [4:0]  shift_1;
  reg [18:0] value_2;

  // magnitude and leading zeros
  wire [19:0] magnitude = in_value[19] ? (20'd0 - in_value) : in_value;

  always @(posedge clk) begin
    sign_1 <= in_value[19];
    magnitude_1 <= magnitude;
    shift_1 <= leading_zeros(magnitude);
  end

  // normalize and round
  wire [19:0]       normal = magnitude_1 << shift_1;
  wire signed [9:0] exponent = 10'sd82 - $signed({5'd0, shift_1});
  wire [18:0]       packed_value;

  ofe_sf_pack u_pack (
    .sign(sign_1),
    .zero(shift_1 == 5'd20),
    .exponent(exponent),
    .significand(normal[19:8]),
    .round_bit(normal[7]),
    .sticky(|normal[6:0]),
    .value(packed_value)
  );

  always @(posedge clk) begin
    value_2 <= packed_value;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
    end
  end

  assign out_valid = valid_2;
  assign out_value = value_2;

endmodule
