module ofe_tensor (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              rows_valid,
  input      [119:0] rows,
  input              token_out_valid,
  input      [8:0]   token_out_column,
  input              token_out_first,
  input              token_out_last,

  output             tensor_valid,
  output reg [19:0]  tensor_sxx,
  output reg [19:0]  tensor_sxy,
  output reg [19:0]  tensor_syy,
  output reg [19:0]  tensor_sxt,
  output reg [19:0]  tensor_syt,
  output     [8:0]   tensor_x,
  output             tensor_first,
  output             tensor_last
);

  // products of each gradient row; |Ix| and |Iy| are at most 48, so their
  // low seven bits carry them
  reg [64:0] product_xx;
  reg [64:0] product_xy;
  reg [64:0] product_yy;
  reg [69:0] product_xt;
  reg [69:0] product_yt;

  integer k;

  always @(posedge clk) begin
    for (k = 0; k < 5; k = k + 1) begin
      product_xx[13 * k +: 13] <= $signed(rows[24 * k +: 7]) * $signed(rows[24 * k +: 7]);
      product_xy[13 * k +: 13] <= $signed(rows[24 * k +: 7]) * $signed(rows[24 * k + 8 +: 7]);
      product_yy[13 * k +: 13] <= $signed(rows[24 * k + 8 +: 7]) * $signed(rows[24 * k + 8 +: 7]);
      product_xt[14 * k +: 14] <= $signed(rows[24 * k +: 7]) * $signed(rows[24 * k + 16 +: 8]);
      product_yt[14 * k +: 14] <= $signed(rows[24 * k + 8 +: 7]) * $signed(rows[24 * k + 16 +: 8]);
    end
  end

  // column sums over five rows, in two stages: pairs, then the pairs and row 4
  function [27:0] gradient_pairs;
    input [51:0] products;
    begin
      gradient_pairs[13:0] = {products[12], products[12:0]} + {products[25], products[25:13]};
      gradient_pairs[27:14] = {products[38], products[38:26]} + {products[51], products[51:39]};
    end
  endfunction

  function [29:0] temporal_pairs;
    input [55:0] products;
    begin
      temporal_pairs[14:0] = {products[13], products[13:0]} + {products[27], products[27:14]};
      temporal_pairs[29:15] = {products[41], products[41:28]} + {products[55], products[55:42]};
    end
  endfunction

  reg [27:0] pairs_xx;
  reg [27:0] pairs_xy;
  reg [27:0] pairs_yy;
  reg [29:0] pairs_xt;
  reg [29:0] pairs_yt;
  reg [12:0] row4_xx;
  reg [12:0] row4_xy;
  reg [12:0] row4_yy;
  reg [13:0] row4_xt;
  reg [13:0] row4_yt;

  always @(posedge clk) begin
    pairs_xx <= gradient_pairs(product_xx[51:0]);
    pairs_xy <= gradient_pairs(product_xy[51:0]);
    pairs_yy <= gradient_pairs(product_yy[51:0]);
    pairs_xt <= temporal_pairs(product_xt[55:0]);
    pairs_yt <= temporal_pairs(product_yt[55:0]);
    row4_xx <= product_xx[64:52];
    row4_xy <= product_xy[64:52];
    row4_yy <= product_yy[64:52];
    row4_xt <= product_xt[69:56];
    row4_yt <= product_yt[69:56];
  end

  function [15:0] gradient_sum;
    input [27:0] pairs;
    input [12:0] row4;
    begin
      gradient_sum = {{2{pairs[13]}}, pairs[13:0]} + {{2{pairs[27]}}, pairs[27:14]} + {{3{row4[12]}}, row4};
    end
  endfunction

  function [15:0] temporal_sum;
    input [29:0] pairs;
    input [13:0] row4;
    begin
      temporal_sum = {pairs[14], pairs[14:0]} + {pairs[29], pairs[29:15]} + {{2{row4[13]}}, row4};
    end
  endfunction

  reg [15:0] column_xx;
  reg [15:0] column_xy;
  reg [15:0] column_yy;
  reg [15:0] column_xt;
  reg [15:0] column_yt;

  always @(posedge clk) begin
    column_xx <= gradient_sum(pairs_xx, row4_xx);
    column_xy <= gradient_sum(pairs_xy, row4_xy);
    column_yy <= gradient_sum(pairs_yy, row4_yy);
    column_xt <= temporal_sum(pairs_xt, row4_xt);
    column_yt <= temporal_sum(pairs_yt, row4_yt);
  end

  // horizontal sums over the last five columns
  reg [79:0] past0;
  reg [79:0] past1;
  reg [79:0] past2;
  reg [79:0] past3;
  reg [2:0]  valid;

  wire [79:0] columns = {column_yt, column_xt, column_yy, column_xy, column_xx};

  wire past_clock;

  ofe_clock_gate u_gate_past (
    .clk(clk),
    .enable(valid[2]),
    .test_enable(scan_en),
    .gated_clk(past_clock)
  );

  always @(posedge past_clock) begin
    past0 <= columns;
    past1 <= past0;
    past2 <= past1;
    past3 <= past2;
  end

  function [19:0] window_sum;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    input [15:0] d;
    input [15:0] e;
    reg   [18:0] total;
    begin
      total = {{3{a[15]}}, a} + {{3{b[15]}}, b} + {{3{c[15]}}, c} + {{3{d[15]}}, d} + {{3{e[15]}}, e};
      window_sum = {total[18], total};
    end
  endfunction

  always @(posedge clk) begin
    tensor_sxx <= window_sum(column_xx, past0[15:0], past1[15:0], past2[15:0], past3[15:0]);
    tensor_sxy <= window_sum(column_xy, past0[31:16], past1[31:16], past2[31:16], past3[31:16]);
    tensor_syy <= window_sum(column_yy, past0[47:32], past1[47:32], past2[47:32], past3[47:32]);
    tensor_sxt <= window_sum(column_xt, past0[63:48], past1[63:48], past2[63:48], past3[63:48]);
    tensor_syt <= window_sum(column_yt, past0[79:64], past1[79:64], past2[79:64], past3[79:64]);
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 3'b000;
    else
      valid <= {valid[1:0], rows_valid};
  end

  // output labels, nine cycles behind the token
  reg [8:0]  label_valid;
  reg [98:0] label;

  always @(posedge clk) begin
    if (!rst_n)
      label_valid <= 9'd0;
    else
      label_valid <= {label_valid[7:0], token_out_valid};
  end

  always @(posedge clk) begin
    label <= {label[87:0], token_out_column, token_out_first, token_out_last};
  end

  assign tensor_valid = label_valid[8];
  assign tensor_x = label[98:90];
  assign tensor_first = label[89] & label_valid[8];
  assign tensor_last = label[88] & label_valid[8];

endmodule
