module ofe_tensor (
  input              clk,
  input              rst_n,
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

  // products of each gradient row
  reg [79:0] product_xx;
  reg [79:0] product_xy;
  reg [79:0] product_yy;
  reg [79:0] product_xt;
  reg [79:0] product_yt;

  integer k;

  always @(posedge clk) begin
    for (k = 0; k < 5; k = k + 1) begin
      product_xx[16 * k +: 16] <= $signed(rows[24 * k +: 8]) * $signed(rows[24 * k +: 8]);
      product_xy[16 * k +: 16] <= $signed(rows[24 * k +: 8]) * $signed(rows[24 * k + 8 +: 8]);
      product_yy[16 * k +: 16] <= $signed(rows[24 * k + 8 +: 8]) * $signed(rows[24 * k + 8 +: 8]);
      product_xt[16 * k +: 16] <= $signed(rows[24 * k +: 8]) * $signed(rows[24 * k + 16 +: 8]);
      product_yt[16 * k +: 16] <= $signed(rows[24 * k + 8 +: 8]) * $signed(rows[24 * k + 16 +: 8]);
    end
  end

  // column sums over five rows
  function [18:0] column_sum;
    input [79:0] products;
    begin
      column_sum = {{3{products[15]}}, products[15:0]} + {{3{products[31]}}, products[31:16]}
                 + {{3{products[47]}}, products[47:32]} + {{3{products[63]}}, products[63:48]}
                 + {{3{products[79]}}, products[79:64]};
    end
  endfunction

  reg [18:0] column_xx;
  reg [18:0] column_xy;
  reg [18:0] column_yy;
  reg [18:0] column_xt;
  reg [18:0] column_yt;

  always @(posedge clk) begin
    column_xx <= column_sum(product_xx);
    column_xy <= column_sum(product_xy);
    column_yy <= column_sum(product_yy);
    column_xt <= column_sum(product_xt);
    column_yt <= column_sum(product_yt);
  end

  // horizontal sums over the last five columns
  reg [94:0] past0;
  reg [94:0] past1;
  reg [94:0] past2;
  reg [94:0] past3;
  reg [1:0]  valid;

  wire [94:0] columns = {column_yt, column_xt, column_yy, column_xy, column_xx};

  always @(posedge clk) begin
    if (valid[1]) begin
      past0 <= columns;
      past1 <= past0;
      past2 <= past1;
      past3 <= past2;
    end
  end

  function [19:0] window_sum;
    input [18:0] a;
    input [18:0] b;
    input [18:0] c;
    input [18:0] d;
    input [18:0] e;
    begin
      window_sum = {a[18], a} + {b[18], b} + {c[18], c} + {d[18], d} + {e[18], e};
    end
  endfunction

  always @(posedge clk) begin
    tensor_sxx <= window_sum(column_xx, past0[18:0], past1[18:0], past2[18:0], past3[18:0]);
    tensor_sxy <= window_sum(column_xy, past0[37:19], past1[37:19], past2[37:19], past3[37:19]);
    tensor_syy <= window_sum(column_yy, past0[56:38], past1[56:38], past2[56:38], past3[56:38]);
    tensor_sxt <= window_sum(column_xt, past0[75:57], past1[75:57], past2[75:57], past3[75:57]);
    tensor_syt <= window_sum(column_yt, past0[94:76], past1[94:76], past2[94:76], past3[94:76]);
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
