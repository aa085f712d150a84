module ofe_frontend (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              token_valid,
  input      [8:0]   token_column,
  input      [7:0]   token_pixel,
  input              token_access,
  input              token_top_pixel,
  input              token_bottom_pixel,
  input              token_top_gradient,
  input              token_bottom_gradient,

  input      [127:0] line_word,
  output     [7:0]   gradient_pixel,
  input      [7:0]   temporal,

  output reg         line_write_valid,
  output reg [8:0]   line_write_column,
  output reg [127:0] line_write_word,
  output reg         rows_valid,
  output reg [119:0] rows
);

  // token to the line buffer read data
  reg       valid2;
  reg       valid3;
  reg [8:0] column2;
  reg [8:0] column3;
  reg [7:0] pixel2;
  reg [7:0] pixel3;
  reg [1:0] access;
  reg [1:0] top_pixel;
  reg [1:0] bottom_pixel;
  reg [1:0] top_gradient;
  reg [1:0] bottom_gradient;

  always @(posedge clk) begin
    column2 <= token_column;
    column3 <= column2;
    pixel2 <= token_pixel;
    pixel3 <= pixel2;
    access <= {access[0], token_access};
    top_pixel <= {top_pixel[0], token_top_pixel};
    bottom_pixel <= {bottom_pixel[0], token_bottom_pixel};
    top_gradient <= {top_gradient[0], token_top_gradient};
    bottom_gradient <= {bottom_gradient[0], token_bottom_gradient};
  end

  // image rows yin - 4 to yin; passes below the frame repeat row H - 1
  wire [7:0] stored0 = line_word[7:0];
  wire [7:0] stored1 = line_word[15:8];
  wire [7:0] stored2 = line_word[23:16];
  wire [7:0] stored3 = line_word[31:24];
  wire [7:0] newest = bottom_pixel[1] ? stored3 : pixel3;

  assign gradient_pixel = stored2;

  // vertical kernels; the first pass makes no gradient row, so only its write
  // repeats row 0
  wire [11:0] smooth_inner = {2'd0, stored1, 2'd0} + {1'b0, stored2, 2'd0} + {2'd0, stored2, 1'b0} + {2'd0, stored3, 2'd0};
  wire [8:0]  smooth_outer = {1'b0, stored0} + {1'b0, newest};
  wire [10:0] derive = {3'd0, newest} + {2'd0, stored3, 1'b0} - {2'd0, stored1, 1'b0} - {3'd0, stored0};

  reg        valid4;
  reg [8:0]  column4;
  reg        access4;
  reg        top_gradient4;
  reg        bottom_gradient4;
  reg [11:0] smooth_inner4;
  reg [8:0]  smooth_outer4;
  reg [10:0] derive4;
  reg [31:0] pixels4;
  reg [95:0] gradients4;

  always @(posedge clk) begin
    column4 <= column3;
    access4 <= access[1];
    top_gradient4 <= top_gradient[1];
    bottom_gradient4 <= bottom_gradient[1];
    smooth_inner4 <= smooth_inner;
    smooth_outer4 <= smooth_outer;
    derive4 <= derive;
    pixels4 <= top_pixel[1] ? {4{pixel3}} : {newest, stored3, stored2, stored1};
    gradients4 <= line_word[127:32];
  end

  // horizontal kernels over columns c - 4 to c give the gradients of column c - 2;
  // the terms of the four past columns are summed as the window shifts, so only
  // the newest column is added in the cycle of the gradient
  wire [11:0] smooth4 = smooth_inner4 + {3'd0, smooth_outer4};
  reg  [11:0] smooth_past0;
  reg  [11:0] smooth_past1;
  reg  [11:0] smooth_past2;
  reg  [10:0] derive_past0;
  reg  [10:0] derive_past1;
  reg  [10:0] derive_past2;
  reg  [15:0] gx_rest;
  reg  [15:0] gy_rest;

  wire kernel_clock;

  ofe_clock_gate u_gate_kernel (
    .clk(clk),
    .enable(valid4),
    .test_enable(scan_en),
    .gated_clk(kernel_clock)
  );

  always @(posedge kernel_clock) begin
    smooth_past0 <= smooth4;
    smooth_past1 <= smooth_past0;
    smooth_past2 <= smooth_past1;
    derive_past0 <= derive4;
    derive_past1 <= derive_past0;
    derive_past2 <= derive_past1;
    gx_rest <= {3'd0, smooth_inner4, 1'b0} + {6'd0, smooth_outer4, 1'b0} - {3'd0, smooth_past1, 1'b0} - {4'd0, smooth_past2}
             + 16'd128;
    gy_rest <= {{3{derive4[10]}}, derive4, 2'd0} + {{3{derive_past0[10]}}, derive_past0, 2'd0}
             + {{4{derive_past0[10]}}, derive_past0, 1'b0} + {{3{derive_past1[10]}}, derive_past1, 2'd0}
             + {{5{derive_past2[10]}}, derive_past2} + 16'd128;
  end

  wire [15:0] gx = {4'd0, smooth_inner4} + {7'd0, smooth_outer4} + gx_rest;
  wire [15:0] gy = {{5{derive4[10]}}, derive4} + gy_rest;

  // |gx| and |gy| stay below 12,300, so the stored values never saturate
  reg        valid5;
  reg [8:0]  column5;
  reg        access5;
  reg        top_gradient5;
  reg        bottom_gradient5;
  reg [7:0]  ix5;
  reg [7:0]  iy5;
  reg [31:0] pixels5;
  reg [95:0] gradients5;

  always @(posedge clk) begin
    column5 <= column4;
    access5 <= access4;
    top_gradient5 <= top_gradient4;
    bottom_gradient5 <= bottom_gradient4;
    ix5 <= gx[15:8];
    iy5 <= gy[15:8];
    pixels5 <= pixels4;
    gradients5 <= gradients4;
  end

  // temporal differences of the last two columns
  reg [7:0] temporal_past0;
  reg [7:0] temporal_past1;

  wire temporal_clock;

  ofe_clock_gate u_gate_temporal (
    .clk(clk),
    .enable(valid5),
    .test_enable(scan_en),
    .gated_clk(temporal_clock)
  );

  always @(posedge temporal_clock) begin
    temporal_past0 <= temporal;
    temporal_past1 <= temporal_past0;
  end

  // the word of column c keeps the gradient rows of column c - 2, which are
  // complete when column c is read, so one read serves both kernels
  wire [23:0] fresh = bottom_gradient5 ? gradients5[95:72] : {temporal_past1, iy5, ix5};
  wire [23:0] old0 = top_gradient5 ? fresh : gradients5[23:0];
  wire [23:0] old1 = top_gradient5 ? fresh : gradients5[47:24];
  wire [23:0] old2 = top_gradient5 ? fresh : gradients5[71:48];
  wire [23:0] old3 = top_gradient5 ? fresh : gradients5[95:72];

  always @(posedge clk) begin
    line_write_column <= column5;
    line_write_word <= {fresh, old3, old2, old1, pixels5};
    rows <= {fresh, old3, old2, old1, old0};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      line_write_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      valid2 <= token_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      line_write_valid <= valid5 & access5;
      rows_valid <= valid5;
    end
  end

endmodule
