module ofe_strip #(
  parameter SCATTER_QUEUE_DEPTH = 8
) (
  input          clk,
  input          rst_n,
  input  [1:0]   strip_index,
  input          scan_en,
  input  [6:0]   scan_in,
  output [6:0]   scan_out,

  input  [127:0] pix_data,
  input          pix_valid,
  output         pix_ready,
  input          pix_sof,
  input          pix_eol,

  input  [127:0] prior_data,
  input          prior_valid,
  output         prior_ready,
  input          prior_sof,
  input          prior_eol,

  output [127:0] post_data,
  output         post_valid,
  input          post_ready,
  output         post_sof,
  output         post_eol,

  output [53:0]  xl_tx_data,
  output         xl_tx_valid,
  input          xl_tx_credit,
  input  [53:0]  xl_rx_data,
  input          xl_rx_valid,
  output         xl_rx_credit,

  output [53:0]  xr_tx_data,
  output         xr_tx_valid,
  input          xr_tx_credit,
  input  [53:0]  xr_rx_data,
  input          xr_rx_valid,
  output         xr_rx_credit,

  input  [10:0]  cfg_frame_height,
  input  [18:0]  cfg_det_threshold,
  input  [18:0]  cfg_meas_noise,
  input  [18:0]  cfg_process_noise,
  input  [7:0]   cfg_hole_var,
  output         stat_busy,
  output         stat_frame_done,
  output         stat_stall
);

  // scan chains are stitched in the layout
  assign scan_out = 7'd0;

  // reset at the pin, then one flop per unit
  reg rst_pin;
  reg rst_input;
  reg rst_ctrl;
  reg rst_linebuf;
  reg rst_frontend;
  reg rst_prevwin;
  reg rst_tensor;
  reg rst_solve;
  reg rst_kalman;
  reg rst_reduce;
  reg rst_ring;
  reg rst_scatter;
  reg rst_left;
  reg rst_right;
  reg rst_status;

  always @(posedge clk) begin
    rst_pin <= rst_n;
    rst_input <= rst_pin;
    rst_ctrl <= rst_pin;
    rst_linebuf <= rst_pin;
    rst_frontend <= rst_pin;
    rst_prevwin <= rst_pin;
    rst_tensor <= rst_pin;
    rst_solve <= rst_pin;
    rst_kalman <= rst_pin;
    rst_reduce <= rst_pin;
    rst_ring <= rst_pin;
    rst_scatter <= rst_pin;
    rst_left <= rst_pin;
    rst_right <= rst_pin;
    rst_status <= rst_pin;
  end

  // register fields, constant within a frame
  reg [10:0] frame_height;
  reg [18:0] det_threshold;
  reg [18:0] meas_noise;
  reg [18:0] process_noise;
  reg [7:0]  hole_var;

  always @(posedge clk) begin
    frame_height <= cfg_frame_height;
    det_threshold <= cfg_det_threshold;
    meas_noise <= cfg_meas_noise;
    process_noise <= cfg_process_noise;
    hole_var <= cfg_hole_var;
  end

  // strip position, one flop for each unit that decodes it
  reg [1:0] strip_scatter;
  reg [1:0] strip_left;
  reg [1:0] strip_right;
  reg [1:0] strip_ring;

  always @(posedge clk) begin
    strip_scatter <= strip_index;
    strip_left <= strip_index;
    strip_right <= strip_index;
    strip_ring <= strip_index;
  end

  // window stream
  wire         ring_busy;
  wire [127:0] beat_data;
  wire         beat_sof;
  wire         beat_valid;
  wire         beat_pop;

  ofe_input_buffer #(
    .WIDTH(129)
  ) u_pix (
    .clk(clk),
    .rst_n(rst_input),
    .scan_en(scan_en),
    .hold(ring_busy),
    .in_data({pix_sof, pix_data}),
    .in_valid(pix_valid),
    .in_ready(pix_ready),
    .out_data({beat_sof, beat_data}),
    .out_valid(beat_valid),
    .out_pop(beat_pop)
  );

  // issue gate and frame counters
  wire        row_write_valid;
  wire [3:0]  row_write_row;
  wire [5:0]  row_write_beat;
  wire [63:0] row_write_data;
  wire        row_write_ready;
  wire        fetch_ready;
  wire        fetch_take;
  wire        plan_open;
  wire        frame_start;
  wire [10:0] frame_rows;
  wire        kal_avail;
  wire        kal_claim;
  wire        out_avail;
  wire        out_claim;
  wire        token_valid;
  wire [8:0]  token_column;
  wire [7:0]  token_pixel;
  wire        token_access;
  wire        token_top_pixel;
  wire        token_bottom_pixel;
  wire        token_top_gradient;
  wire        token_bottom_gradient;
  wire        token_out_valid;
  wire [8:0]  token_out_column;
  wire        token_out_first;
  wire        token_out_last;
  wire        ctrl_busy;
  wire        ctrl_stall;

  ofe_strip_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_ctrl),
    .cfg_frame_height(frame_height),
    .ring_busy(ring_busy),
    .beat_data(beat_data),
    .beat_sof(beat_sof),
    .beat_valid(beat_valid),
    .beat_pop(beat_pop),
    .row_write_valid(row_write_valid),
    .row_write_row(row_write_row),
    .row_write_beat(row_write_beat),
    .row_write_data(row_write_data),
    .row_write_ready(row_write_ready),
    .fetch_ready(fetch_ready),
    .fetch_take(fetch_take),
    .plan_open(plan_open),
    .frame_start(frame_start),
    .frame_height(frame_rows),
    .kal_avail(kal_avail),
    .kal_claim(kal_claim),
    .out_avail(out_avail),
    .out_claim(out_claim),
    .token_valid(token_valid),
    .token_column(token_column),
    .token_pixel(token_pixel),
    .token_access(token_access),
    .token_top_pixel(token_top_pixel),
    .token_bottom_pixel(token_bottom_pixel),
    .token_top_gradient(token_top_gradient),
    .token_bottom_gradient(token_bottom_gradient),
    .token_out_valid(token_out_valid),
    .token_out_column(token_out_column),
    .token_out_first(token_out_first),
    .token_out_last(token_out_last),
    .busy(ctrl_busy),
    .stall(ctrl_stall)
  );

  // previous window and bilinear fetch
  wire [127:0] warp_data;
  wire         warp_valid;
  wire         warp_ready;
  wire [7:0]   sample_00;
  wire [7:0]   sample_10;
  wire [7:0]   sample_01;
  wire [7:0]   sample_11;
  wire [5:0]   sample_fx;
  wire [5:0]   sample_fy;

  ofe_prevwin u_prevwin (
    .clk(clk),
    .rst_n(rst_prevwin),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_height(frame_rows),
    .row_write_valid(row_write_valid),
    .row_write_row(row_write_row),
    .row_write_beat(row_write_beat),
    .row_write_data(row_write_data),
    .row_write_ready(row_write_ready),
    .warp_data(warp_data),
    .warp_valid(warp_valid),
    .warp_ready(warp_ready),
    .plan_open(plan_open),
    .fetch_ready(fetch_ready),
    .fetch_take(fetch_take),
    .sample_00(sample_00),
    .sample_10(sample_10),
    .sample_01(sample_01),
    .sample_11(sample_11),
    .sample_fx(sample_fx),
    .sample_fy(sample_fy)
  );

  // line buffer and kernels
  wire [127:0] line_word;
  wire         line_write_valid;
  wire [8:0]   line_write_column;
  wire [127:0] line_write_word;
  wire [7:0]   gradient_pixel;
  wire [7:0]   temporal;
  wire         rows_valid;
  wire [119:0] rows;

  ofe_linebuf u_linebuf (
    .clk(clk),
    .rst_n(rst_linebuf),
    .scan_en(scan_en),
    .read_valid(token_valid & token_access),
    .read_column(token_column),
    .read_word(line_word),
    .write_valid(line_write_valid),
    .write_column(line_write_column),
    .write_word(line_write_word)
  );

  ofe_frontend u_frontend (
    .clk(clk),
    .rst_n(rst_frontend),
    .scan_en(scan_en),
    .token_valid(token_valid),
    .token_column(token_column),
    .token_pixel(token_pixel),
    .token_access(token_access),
    .token_top_pixel(token_top_pixel),
    .token_bottom_pixel(token_bottom_pixel),
    .token_top_gradient(token_top_gradient),
    .token_bottom_gradient(token_bottom_gradient),
    .line_word(line_word),
    .gradient_pixel(gradient_pixel),
    .temporal(temporal),
    .line_write_valid(line_write_valid),
    .line_write_column(line_write_column),
    .line_write_word(line_write_word),
    .rows_valid(rows_valid),
    .rows(rows)
  );

  ofe_bilinear u_bilinear (
    .clk(clk),
    .sample_00(sample_00),
    .sample_10(sample_10),
    .sample_01(sample_01),
    .sample_11(sample_11),
    .sample_fx(sample_fx),
    .sample_fy(sample_fy),
    .pixel(gradient_pixel),
    .temporal(temporal)
  );

  // tensor stream
  wire        tensor_valid;
  wire [19:0] tensor_sxx;
  wire [19:0] tensor_sxy;
  wire [19:0] tensor_syy;
  wire [19:0] tensor_sxt;
  wire [19:0] tensor_syt;
  wire [8:0]  tensor_x;
  wire        tensor_first;
  wire        tensor_last;

  ofe_tensor u_tensor (
    .clk(clk),
    .rst_n(rst_tensor),
    .scan_en(scan_en),
    .rows_valid(rows_valid),
    .rows(rows),
    .token_out_valid(token_out_valid),
    .token_out_column(token_out_column),
    .token_out_first(token_out_first),
    .token_out_last(token_out_last),
    .tensor_valid(tensor_valid),
    .tensor_sxx(tensor_sxx),
    .tensor_sxy(tensor_sxy),
    .tensor_syy(tensor_syy),
    .tensor_sxt(tensor_sxt),
    .tensor_syt(tensor_syt),
    .tensor_x(tensor_x),
    .tensor_first(tensor_first),
    .tensor_last(tensor_last)
  );

  // solve, Kalman update and reduction
  wire        solve_valid;
  wire [18:0] solve_du;
  wire [18:0] solve_dv;
  wire [18:0] solve_r;
  wire        solve_reliable;
  wire [8:0]  solve_x;
  wire        solve_first;
  wire        solve_last;

  ofe_solve u_solve (
    .clk(clk),
    .rst_n(rst_solve),
    .in_valid(tensor_valid),
    .in_sxx(tensor_sxx),
    .in_sxy(tensor_sxy),
    .in_syy(tensor_syy),
    .in_sxt(tensor_sxt),
    .in_syt(tensor_syt),
    .in_x(tensor_x),
    .in_first(tensor_first),
    .in_last(tensor_last),
    .cfg_det_threshold(det_threshold),
    .cfg_meas_noise(meas_noise),
    .out_valid(solve_valid),
    .out_du(solve_du),
    .out_dv(solve_dv),
    .out_r(solve_r),
    .out_reliable(solve_reliable),
    .out_x(solve_x),
    .out_first(solve_first),
    .out_last(solve_last)
  );

  wire [127:0] kal_data;
  wire         kal_valid;
  wire         kal_ready;
  wire         kalman_valid;
  wire [11:0]  kalman_u;
  wire [11:0]  kalman_v;
  wire [7:0]   kalman_code;
  wire [8:0]   kalman_x;
  wire         kalman_first;
  wire         kalman_last;

  ofe_kalman u_kalman (
    .clk(clk),
    .rst_n(rst_kalman),
    .scan_en(scan_en),
    .in_valid(solve_valid),
    .in_du(solve_du),
    .in_dv(solve_dv),
    .in_r(solve_r),
    .in_reliable(solve_reliable),
    .in_x(solve_x),
    .in_first(solve_first),
    .in_last(solve_last),
    .kal_data(kal_data),
    .kal_valid(kal_valid),
    .kal_ready(kal_ready),
    .kal_claim(kal_claim),
    .kal_avail(kal_avail),
    .cfg_process_noise(process_noise),
    .cfg_hole_var(hole_var),
    .out_valid(kalman_valid),
    .out_u(kalman_u),
    .out_v(kalman_v),
    .out_code(kalman_code),
    .out_x(kalman_x),
    .out_first(kalman_first),
    .out_last(kalman_last)
  );

  wire frame_done;

  ofe_reduce u_reduce (
    .clk(clk),
    .rst_n(rst_reduce),
    .scan_en(scan_en),
    .in_valid(kalman_valid),
    .in_u(kalman_u),
    .in_v(kalman_v),
    .in_code(kalman_code),
    .in_x(kalman_x),
    .in_first(kalman_first),
    .in_last(kalman_last),
    .out_claim(out_claim),
    .out_avail(out_avail),
    .post_data(post_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_sof(post_sof),
    .post_eol(post_eol),
    .frame_done(frame_done)
  );

  // prediction ring, scatter and exchange links
  wire signed [10:0] period;
  wire [9:0]         gate_row;
  wire [15:0]        open_limit;
  wire               frame_restart;
  wire               walks_done;
  wire [10:0]        first_walks;
  wire [10:0]        left_markers;
  wire [10:0]        right_markers;
  wire               own_first_pending;
  wire               own_row_pending;
  wire               left_row_pending;
  wire               right_row_pending;
  wire               left_send_valid;
  wire [53:0]        left_send_data;
  wire               left_send_full;
  wire               right_send_valid;
  wire [53:0]        right_send_data;
  wire               right_send_full;
  wire               own0_valid;
  wire [50:0]        own0_entry;
  wire               own0_accept;
  wire               own1_valid;
  wire [50:0]        own1_entry;
  wire               own1_accept;
  wire               left0_valid;
  wire [50:0]        left0_entry;
  wire               left0_accept;
  wire               left1_valid;
  wire [50:0]        left1_entry;
  wire               left1_accept;
  wire               right0_valid;
  wire [50:0]        right0_entry;
  wire               right0_accept;
  wire               right1_valid;
  wire [50:0]        right1_entry;
  wire               right1_accept;

  ofe_scatter #(
    .SCATTER_QUEUE_DEPTH(SCATTER_QUEUE_DEPTH)
  ) u_scatter (
    .clk(clk),
    .rst_n(rst_scatter),
    .strip_index(strip_scatter),
    .cfg_frame_height(frame_height),
    .ring_busy(ring_busy),
    .period(period),
    .frame_restart(frame_restart),
    .first_walks(first_walks),
    .walks_done(walks_done),
    .prior_data(prior_data),
    .prior_valid(prior_valid),
    .prior_ready(prior_ready),
    .left_send_valid(left_send_valid),
    .left_send_data(left_send_data),
    .left_send_full(left_send_full),
    .right_send_valid(right_send_valid),
    .right_send_data(right_send_data),
    .right_send_full(right_send_full),
    .open_limit(open_limit),
    .gate_row(gate_row),
    .first_pending(own_first_pending),
    .row_pending(own_row_pending),
    .offer0_valid(own0_valid),
    .offer0_entry(own0_entry),
    .accept0(own0_accept),
    .offer1_valid(own1_valid),
    .offer1_entry(own1_entry),
    .accept1(own1_accept)
  );

  ofe_xlink u_xl (
    .clk(clk),
    .rst_n(rst_left),
    .strip_index(strip_left),
    .frame_restart(frame_restart),
    .send_valid(left_send_valid),
    .send_data(left_send_data),
    .send_full(left_send_full),
    .tx_data(xl_tx_data),
    .tx_valid(xl_tx_valid),
    .tx_credit(xl_tx_credit),
    .rx_data(xl_rx_data),
    .rx_valid(xl_rx_valid),
    .rx_credit(xl_rx_credit),
    .first_markers(left_markers),
    .open_limit(open_limit),
    .gate_row(gate_row),
    .row_pending(left_row_pending),
    .offer0_valid(left0_valid),
    .offer0_entry(left0_entry),
    .accept0(left0_accept),
    .offer1_valid(left1_valid),
    .offer1_entry(left1_entry),
    .accept1(left1_accept)
  );

  ofe_xlink u_xr (
    .clk(clk),
    .rst_n(rst_right),
    .strip_index(strip_right),
    .frame_restart(frame_restart),
    .send_valid(right_send_valid),
    .send_data(right_send_data),
    .send_full(right_send_full),
    .tx_data(xr_tx_data),
    .tx_valid(xr_tx_valid),
    .tx_credit(xr_tx_credit),
    .rx_data(xr_rx_data),
    .rx_valid(xr_rx_valid),
    .rx_credit(xr_rx_credit),
    .first_markers(right_markers),
    .open_limit(open_limit),
    .gate_row(gate_row),
    .row_pending(right_row_pending),
    .offer0_valid(right0_valid),
    .offer0_entry(right0_entry),
    .accept0(right0_accept),
    .offer1_valid(right1_valid),
    .offer1_entry(right1_entry),
    .accept1(right1_accept)
  );

  ofe_ring u_ring (
    .clk(clk),
    .rst_n(rst_ring),
    .strip_index(strip_ring),
    .cfg_frame_height(frame_height),
    .ring_busy(ring_busy),
    .period(period),
    .gate_row(gate_row),
    .open_limit(open_limit),
    .frame_restart(frame_restart),
    .walks_done(walks_done),
    .first_walks(first_walks),
    .left_markers(left_markers),
    .right_markers(right_markers),
    .own_first_pending(own_first_pending),
    .own_row_pending(own_row_pending),
    .left_row_pending(left_row_pending),
    .right_row_pending(right_row_pending),
    .own0_valid(own0_valid),
    .own0_entry(own0_entry),
    .own0_accept(own0_accept),
    .own1_valid(own1_valid),
    .own1_entry(own1_entry),
    .own1_accept(own1_accept),
    .left0_valid(left0_valid),
    .left0_entry(left0_entry),
    .left0_accept(left0_accept),
    .left1_valid(left1_valid),
    .left1_entry(left1_entry),
    .left1_accept(left1_accept),
    .right0_valid(right0_valid),
    .right0_entry(right0_entry),
    .right0_accept(right0_accept),
    .right1_valid(right1_valid),
    .right1_entry(right1_entry),
    .right1_accept(right1_accept),
    .warp_data(warp_data),
    .warp_valid(warp_valid),
    .warp_ready(warp_ready),
    .kal_data(kal_data),
    .kal_valid(kal_valid),
    .kal_ready(kal_ready)
  );

  // status flops at the pins
  reg busy;
  reg done;
  reg stall;

  always @(posedge clk) begin
    if (!rst_status) begin
      busy <= 1'b0;
      done <= 1'b0;
      stall <= 1'b0;
    end else begin
      busy <= ctrl_busy | (busy & ~frame_done);
      done <= frame_done;
      stall <= ctrl_stall;
    end
  end

  assign stat_busy = busy;
  assign stat_frame_done = done;
  assign stat_stall = stall;

endmodule
