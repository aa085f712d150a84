module ofe_sf_to_int #(
  parameter SCALE = 0
) (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [18:0] in_value,
  output        out_valid,
  output [11:0] out_value
);

  reg        valid_1;
  reg        valid_2;
  reg        sign_1;
  reg        large_1;
  reg [10:0] whole_1;
  reg        round_1;
  reg        sticky_1;
  reg [11:0] value_2;

  // the scale only moves the exponent, and any overflow of it saturates below anyway
  wire [7:0]  exponent = {1'b0, in_value[17:11]} + SCALE;
  wire [11:0] significand = {1'b1, in_value[10:0]};
  wire        zero = in_value[17:11] == 7'd0;
  wire        tiny = exponent < 8'd61;
  wire [3:0]  shift = 4'd10 - exponent[3:0];
  wire [23:0] shifted = {significand, 12'd0} >> shift;

  always @(posedge clk) begin
    sign_1 <= in_value[18];
    large_1 <= ~zero & (exponent > 8'd73);
    whole_1 <= (zero | tiny) ? 11'd0 : shifted[22:12];
    round_1 <= ~zero & ~tiny & shifted[11];
    sticky_1 <= |shifted[10:0];
  end

  // round to even and saturate
  wire [11:0] rounded = {1'b0, whole_1} + {11'd0, round_1 & (sticky_1 | whole_1[0])};

  always @(posedge clk) begin
    if (large_1)
      value_2 <= sign_1 ? 12'h800 : 12'h7FF;
    else if (sign_1)
      value_2 <= 12'd0 - rounded;
    else if (rounded[11])
      value_2 <= 12'h7FF;
    else
      value_2 <= rounded;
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
