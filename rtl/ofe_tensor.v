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

  // column sums over five rows
  function [15:0] gradient_sum;
    input [64:0] products;
    begin
      gradient_sum = {{3{products[12]}}, products[12:0]} + {{3{products[25]}}, products[25:13]}
                   + {{3{products[38]}}, products[38:26]} + {{3{products[51]}}, products[51:39]}
                   + {{3{products[64]}}, products[64:52]};
    end
  endfunction

  function [15:0] temporal_sum;
    input [69:0] products;
    begin
      temporal_sum = {{2{products[13]}}, products[13:0]} + {{2{products[27]}}, products[27:14]}
                   + {{2{products[41]}}, products[41:28]} + {{2{products[55]}}, products[55:42]}
                   + {{2{products[69]}}, products[69:56]};
    end
  endfunction

  reg [15:0] column_xx;
  reg [15:0] column_xy;
  reg [15:0] column_yy;
  reg [15:0] column_xt;
  reg [15:0] column_yt;

  always @(posedge clk) begin
    column_xx <= gradient_sum(product_xx);
    column_xy <= gradient_sum(product_xy);
    column_yy <= gradient_sum(product_yy);
    column_xt <= temporal_sum(product_xt);
    column_yt <= temporal_sum(product_yt);
  end

  // horizontal sums over the last five columns
  reg [79:0] past0;
  reg [79:0] past1;
  reg [79:0] past2;
  reg [79:0] past3;
  reg [1:0]  valid;

  wire [79:0] columns = {column_yt, column_xt, column_yy, column_xy, column_xx};

  wire past_clock;

  ofe_clock_gate u_gate_past (
    .clk(clk),
    .enable(valid[1]),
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
      valid <= 2'b00;
    else
      valid <= {valid[0], rows_valid};
  end

  // output labels, eight cycles behind the token
  reg [7:0]  label_valid;
  reg [87:0] label;

  always @(posedge clk) begin
    if (!rst_n)
      label_valid <= 8'd0;
    else
      label_valid <= {label_valid[6:0], token_out_valid};
  end

  always @(posedge clk) begin
    label <= {label[76:0], token_out_column, token_out_first, token_out_last};
  end

  assign tensor_valid = label_valid[7];
  assign tensor_x = label[87:79];
  assign tensor_first = label[78] & label_valid[7];
  assign tensor_last = label[77] & label_valid[7];

endmodule
