module ofe_bilinear (
  input        clk,
  input  [7:0] sample_00,
  input  [7:0] sample_10,
  input  [7:0] sample_01,
  input  [7:0] sample_11,
  input  [5:0] sample_fx,
  input  [5:0] sample_fy,
  input  [7:0] pixel,
  output [7:0] temporal
);

  // horizontal interpolation as 64 a + fx (b - a), without the weight 64 - fx
  reg [13:0] upper;
  reg [13:0] lower;
  reg [5:0]  fy;

  always @(posedge clk) begin
    upper <= {sample_00, 6'd0} + sample_fx * sample_10 - sample_fx * sample_00;
    lower <= {sample_01, 6'd0} + sample_fx * sample_11 - sample_fx * sample_01;
    fy <= sample_fy;
  end

  // vertical weights
  reg [19:0] top;
  reg [19:0] bottom;
  reg [7:0]  current;

  always @(posedge clk) begin
    top <= {upper, 6'd0} - fy * upper;
    bottom <= fy * lower;
    current <= pixel;
  end

  // temporal difference, rounded once and saturated
  wire [8:0]  rounded = {1'b0, current} + 9'd1;
  wire [21:0] difference = {1'b0, rounded, 12'd0} - {2'b00, top} - {2'b00, bottom};
  wire [8:0]  shifted = difference[21:13];
  reg  [7:0]  result;

  always @(posedge clk) begin
    if (~shifted[8] & shifted[7])
      result <= 8'd127;
    else if (shifted[8] & ~shifted[7])
      result <= 8'h80;
    else
      result <= shifted[7:0];
  end

  assign temporal = result;

endmodule
