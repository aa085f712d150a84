module ofe_kalman #(
  parameter DEPTH = 8
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          in_valid,
  input  [18:0]  in_du,
  input  [18:0]  in_dv,
  input  [18:0]  in_r,
  input          in_reliable,
  input  [8:0]   in_x,
  input          in_first,
  input          in_last,
  input  [127:0] kal_data,
  input          kal_valid,
  output         kal_ready,
  input          kal_claim,
  output         kal_avail,
  input  [18:0]  cfg_process_noise,
  input  [7:0]   cfg_hole_var,
  output         out_valid,
  output [11:0]  out_u,
  output [11:0]  out_v,
  output [7:0]   out_code,
  output [8:0]   out_x,
  output         out_first,
  output         out_last
);

  localparam POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam COUNT = $clog2(DEPTH + 1);
  localparam [POINTER-1:0] LAST = DEPTH - 1;
  localparam [COUNT-1:0] FULL = DEPTH;

  // prediction word fifo, popped after the last column of each group
  reg [POINTER-1:0] write_pointer;
  reg [POINTER-1:0] read_pointer;
  reg [COUNT-1:0]   count;
  reg [COUNT-1:0]   unclaimed;
  reg               avail;
  wire [127:0]      word;

  wire push = kal_valid & (count != FULL);
  wire pop = in_valid & (in_x[2:0] == 3'd7);
  wire [COUNT-1:0] unclaimed_next = unclaimed + {{(COUNT-1){1'b0}}, push} - {{(COUNT-1){1'b0}}, kal_claim};

  ofe_word_store #(.WIDTH(128), .DEPTH(DEPTH), .INDEX(POINTER)) u_words (
    .clk(clk),
    .scan_en(scan_en),
    .write(push),
    .write_index(write_pointer),
    .write_data(kal_data),
    .read_index(read_pointer),
    .read_data(word)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER{1'b0}};
      read_pointer <= {POINTER{1'b0}};
      count <= {COUNT{1'b0}};
      unclaimed <= {COUNT{1'b0}};
      avail <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST) ? {POINTER{1'b0}} : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST) ? {POINTER{1'b0}} : read_pointer + 1'b1;
      count <= count + {{(COUNT-1){1'b0}}, push} - {{(COUNT-1){1'b0}}, pop};
      unclaimed <= unclaimed_next;
      avail <= unclaimed_next != {COUNT{1'b0}};
    end
  end

  assign kal_ready = count != FULL;
  assign kal_avail = avail;

  // block of the pixel, a hole reads as zero motion with the hole variance
  wire [31:0] block = word[32*in_x[2:1] +: 32];
  wire        hole = block[31:24] == 8'hFF;
  reg  [23:0] motion_1;
  reg  [7:0]  code_1;
  reg         valid_1;

  always @(posedge clk) begin
    motion_1 <= hole ? 24'd0 : block[23:0];
    code_1 <= hole ? cfg_hole_var : block[31:24];
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= in_valid;
  end

  // prior variance p, ready at 5
  wire [18:0] prior_variance;
  wire [18:0] p;
  wire        valid_5;

  ofe_var_to_sf u_var (.code(code_1), .value(prior_variance));
  ofe_sf_add u_add_p (.clk(clk), .rst_n(rst_n), .in_valid(valid_1), .in_a(prior_variance), .in_b(cfg_process_noise), .out_valid(valid_5), .out_value(p));

  // gain, ready at 17
  wire [18:0] r_5;
  wire [18:0] p_9;
  wire [18:0] p_r;
  wire        valid_9;
  wire [18:0] gain;
  wire        valid_17;

  ofe_delay #(.WIDTH(19), .DEPTH(5)) u_delay_r_5 (.clk(clk), .in_data(in_r), .out_data(r_5));
  ofe_sf_add u_add_p_r (.clk(clk), .rst_n(rst_n), .in_valid(valid_5), .in_a(p), .in_b(r_5), .out_valid(valid_9), .out_value(p_r));
  ofe_delay #(.WIDTH(19), .DEPTH(4)) u_delay_p_9 (.clk(clk), .in_data(p), .out_data(p_9));
  ofe_sf_div u_div_gain (.clk(clk), .rst_n(rst_n), .in_valid(valid_9), .in_a(p_9), .in_b(p_r), .out_valid(valid_17), .out_value(gain));

  // gain products, ready at 20
  wire [18:0] du_17;
  wire [18:0] dv_17;
  wire [18:0] r_17;
  wire [18:0] gain_du;
  wire [18:0] gain_dv;
  wire [18:0] posterior_variance;
  wire        valid_20;

  ofe_delay #(.WIDTH(38), .DEPTH(17)) u_delay_d_17 (.clk(clk), .in_data({in_du, in_dv}), .out_data({du_17, dv_17}));
  ofe_delay #(.WIDTH(19), .DEPTH(12)) u_delay_r_17 (.clk(clk), .in_data(r_5), .out_data(r_17));
  ofe_sf_mul u_mul_du (.clk(clk), .rst_n(rst_n), .in_valid(valid_17), .in_a(gain), .in_b(du_17), .out_valid(valid_20), .out_value(gain_du));
  ofe_sf_mul u_mul_dv (.clk(clk), .rst_n(rst_n), .in_valid(valid_17), .in_a(gain), .in_b(dv_17), .out_valid(), .out_value(gain_dv));
  ofe_sf_mul u_mul_r (.clk(clk), .rst_n(rst_n), .in_valid(valid_17), .in_a(gain), .in_b(r_17), .out_valid(), .out_value(posterior_variance));

  // increments in 1/64 pixel, ready at 22
  wire [11:0] step_u;
  wire [11:0] step_v;
  wire        valid_22;

  ofe_sf_to_int #(.SCALE(6)) u_int_u (.clk(clk), .rst_n(rst_n), .in_valid(valid_20), .in_value(gain_du), .out_valid(valid_22), .out_value(step_u));
  ofe_sf_to_int #(.SCALE(6)) u_int_v (.clk(clk), .rst_n(rst_n), .in_valid(valid_20), .in_value(gain_dv), .out_valid(), .out_value(step_v));

  // variance code; the code of p is taken early, so that eight bits wait instead of nineteen
  wire [7:0] prior_code;
  wire [7:0] posterior_code;
  wire [7:0] prior_code_20;
  wire       reliable_20;
  wire       reliable_22;
  reg  [7:0] prior_code_6;
  reg  [7:0] code_21;
  wire [7:0] code_23;

  ofe_sf_to_code u_code_p (.value(p), .code(prior_code));

  always @(posedge clk) begin
    prior_code_6 <= prior_code;
  end

  ofe_delay #(.WIDTH(8), .DEPTH(14)) u_delay_code_20 (.clk(clk), .in_data(prior_code_6), .out_data(prior_code_20));
  ofe_delay #(.WIDTH(1), .DEPTH(20)) u_delay_reliable_20 (.clk(clk), .in_data(in_reliable), .out_data(reliable_20));
  ofe_delay #(.WIDTH(1), .DEPTH(2)) u_delay_reliable_22 (.clk(clk), .in_data(reliable_20), .out_data(reliable_22));
  ofe_sf_to_code u_code_pv (.value(posterior_variance), .code(posterior_code));

  always @(posedge clk) begin
    code_21 <= reliable_20 ? posterior_code : prior_code_20;
  end

  ofe_delay #(.WIDTH(8), .DEPTH(2)) u_delay_code_23 (.clk(clk), .in_data(code_21), .out_data(code_23));

  // posterior motion, ready at 23
  wire [23:0] motion_22;
  wire [12:0] sum_u = {motion_22[11], motion_22[11:0]} + {step_u[11], step_u};
  wire [12:0] sum_v = {motion_22[23], motion_22[23:12]} + {step_v[11], step_v};
  reg  [11:0] u_23;
  reg  [11:0] v_23;
  reg         valid_23;

  ofe_delay #(.WIDTH(24), .DEPTH(21)) u_delay_motion (.clk(clk), .in_data(motion_1), .out_data(motion_22));

  function [11:0] saturate;
    input [12:0] value;
    begin
      if (value[12] != value[11])
        saturate = value[12] ? 12'h800 : 12'h7FF;
      else
        saturate = value[11:0];
    end
  endfunction

  always @(posedge clk) begin
    u_23 <= reliable_22 ? saturate(sum_u) : motion_22[11:0];
    v_23 <= reliable_22 ? saturate(sum_v) : motion_22[23:12];
  end

  always @(posedge clk) begin
    if (!rst_n)
      valid_23 <= 1'b0;
    else
      valid_23 <= valid_22;
  end

  ofe_delay #(.WIDTH(11), .DEPTH(23)) u_delay_position (.clk(clk), .in_data({in_x, in_first, in_last}), .out_data({out_x, out_first, out_last}));

  assign out_valid = valid_23;
  assign out_u = u_23;
  assign out_v = v_23;
  assign out_code = code_23;

endmodule
