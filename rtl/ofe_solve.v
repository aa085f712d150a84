module ofe_solve (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [19:0] in_sxx,
  input  [19:0] in_sxy,
  input  [19:0] in_syy,
  input  [19:0] in_sxt,
  input  [19:0] in_syt,
  input  [8:0]  in_x,
  input         in_first,
  input         in_last,
  input  [18:0] cfg_det_threshold,
  input  [18:0] cfg_meas_noise,
  output        out_valid,
  output [18:0] out_du,
  output [18:0] out_dv,
  output [18:0] out_r,
  output        out_reliable,
  output [8:0]  out_x,
  output        out_first,
  output        out_last
);

  // conversions, ready at 2
  wire        valid_2;
  wire [18:0] sxx;
  wire [18:0] sxy;
  wire [18:0] syy;
  wire [18:0] sxt;
  wire [18:0] syt;

  ofe_sf_from_int u_from_sxx (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_value(in_sxx), .out_valid(valid_2), .out_value(sxx));
  ofe_sf_from_int u_from_sxy (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_value(in_sxy), .out_valid(), .out_value(sxy));
  ofe_sf_from_int u_from_syy (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_value(in_syy), .out_valid(), .out_value(syy));
  ofe_sf_from_int u_from_sxt (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_value(in_sxt), .out_valid(), .out_value(sxt));
  ofe_sf_from_int u_from_syt (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_value(in_syt), .out_valid(), .out_value(syt));

  // products, ready at 5, and trace, ready at 6
  wire        valid_5;
  wire        valid_6;
  wire [18:0] xx_yy;
  wire [18:0] xy_xy;
  wire [18:0] xy_yt;
  wire [18:0] yy_xt;
  wire [18:0] xy_xt;
  wire [18:0] xx_yt;
  wire [18:0] trace;

  ofe_sf_mul u_mul_xx_yy (.clk(clk), .rst_n(rst_n), .in_valid(valid_2), .in_a(sxx), .in_b(syy), .out_valid(valid_5), .out_value(xx_yy));
  ofe_sf_mul u_mul_xy_xy (.clk(clk), .rst_n(rst_n), .in_valid(valid_2), .in_a(sxy), .in_b(sxy), .out_valid(), .out_value(xy_xy));
  ofe_sf_mul u_mul_xy_yt (.clk(clk), .rst_n(rst_n), .in_valid(valid_2), .in_a(sxy), .in_b(syt), .out_valid(), .out_value(xy_yt));
  ofe_sf_mul u_mul_yy_xt (.clk(clk), .rst_n(rst_n), .in_valid(valid_2), .in_a(syy), .in_b(sxt), .out_valid(), .out_value(yy_xt));
  ofe_sf_mul u_mul_xy_xt (.clk(clk), .rst_n(rst_n), .in_valid(valid_2), .in_a(sxy), .in_b(sxt), .out_valid(), .out_value(xy_xt));
  ofe_sf_mul u_mul_xx_yt (.clk(clk), .rst_n(rst_n), .in_valid(valid_2), .in_a(sxx), .in_b(syt), .out_valid(), .out_value(xx_yt));
  ofe_sf_add u_add_trace (.clk(clk), .rst_n(rst_n), .in_valid(valid_2), .in_a(sxx), .in_b(syy), .out_valid(valid_6), .out_value(trace));

  // determinant and numerators, ready at 9
  wire        valid_9;
  wire [18:0] det;
  wire [18:0] nu;
  wire [18:0] nv;
  wire [18:0] noise_trace;

  ofe_sf_add #(.SUBTRACT(1)) u_sub_det (.clk(clk), .rst_n(rst_n), .in_valid(valid_5), .in_a(xx_yy), .in_b(xy_xy), .out_valid(valid_9), .out_value(det));
  ofe_sf_add #(.SUBTRACT(1)) u_sub_nu (.clk(clk), .rst_n(rst_n), .in_valid(valid_5), .in_a(xy_yt), .in_b(yy_xt), .out_valid(), .out_value(nu));
  ofe_sf_add #(.SUBTRACT(1)) u_sub_nv (.clk(clk), .rst_n(rst_n), .in_valid(valid_5), .in_a(xy_xt), .in_b(xx_yt), .out_valid(), .out_value(nv));
  ofe_sf_mul u_mul_noise (.clk(clk), .rst_n(rst_n), .in_valid(valid_6), .in_a(cfg_meas_noise), .in_b(trace), .out_valid(), .out_value(noise_trace));

  // determinant test: positive and not below the threshold
  wire threshold_low = cfg_det_threshold[18] | (cfg_det_threshold[17:11] == 7'd0);
  wire det_positive = ~det[18] & (det[17:11] != 7'd0);
  wire reliable = det_positive & (threshold_low | (det[17:0] >= cfg_det_threshold[17:0]));

  // quotients, ready at 17
  wire valid_17;

  ofe_sf_div u_div_du (.clk(clk), .rst_n(rst_n), .in_valid(valid_9), .in_a(nu), .in_b(det), .out_valid(valid_17), .out_value(out_du));
  ofe_sf_div u_div_dv (.clk(clk), .rst_n(rst_n), .in_valid(valid_9), .in_a(nv), .in_b(det), .out_valid(), .out_value(out_dv));
  ofe_sf_div u_div_r (.clk(clk), .rst_n(rst_n), .in_valid(valid_9), .in_a(noise_trace), .in_b(det), .out_valid(), .out_value(out_r));

  ofe_delay #(.WIDTH(1), .DEPTH(8)) u_delay_reliable (.clk(clk), .in_data(reliable), .out_data(out_reliable));
  ofe_delay #(.WIDTH(11), .DEPTH(17)) u_delay_position (.clk(clk), .in_data({in_x, in_first, in_last}), .out_data({out_x, out_first, out_last}));

  assign out_valid = valid_17;

endmodule
