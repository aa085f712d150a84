module ofe_sf_to_code (
  input  [18:0] value,
  output [7:0]  code
);

  wire [10:0] fraction = value[10:0];
  wire [3:0]  step = {3'd0, fraction >= 11'd91} +
                     {3'd0, fraction >= 11'd284} +
                     {3'd0, fraction >= 11'd495} +
                     {3'd0, fraction >= 11'd726} +
                     {3'd0, fraction >= 11'd977} +
                     {3'd0, fraction >= 11'd1250} +
                     {3'd0, fraction >= 11'd1549} +
                     {3'd0, fraction >= 11'd1874};

  // 128 + 8 * (e - 63) + step is 8 * e - 376 + step
  wire signed [11:0] full = $signed({2'd0, value[17:11], 3'd0}) - 12'sd376 + $signed({8'd0, step});
  wire               none = value[18] | (value[17:11] == 7'd0);

  assign code = (none | full < 12'sd0) ? 8'd0 :
                (full > 12'sd254) ? 8'd254 :
                full[7:0];

endmodule
