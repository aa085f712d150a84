module ofe_frame_ctrl (
  input          clk,
  input          rst_n,
  input          scan_en,

  input  [127:0] s_pix_tdata,
  input          s_pix_tvalid,
  output         s_pix_tready,
  input          s_pix_tuser,

  input  [127:0] s_prior_tdata,
  input          s_prior_tvalid,
  output         s_prior_tready,
  input          s_prior_tuser,

  output         pix_write_valid,
  input          pix_write_ready,
  output [127:0] pix_write_data,
  output [7:0]   pix_write_word,
  output         pix_write_first,
  output         pix_write_last,

  output         prior_write_valid,
  input          prior_write_ready,
  output [127:0] prior_write_data,
  output [7:0]   prior_write_word,
  output         prior_write_first,
  output         prior_write_last,

  input          frame_end,

  input          enable,
  input  [10:0]  frame_height,
  input  [18:0]  det_threshold,
  input  [18:0]  meas_noise,
  input  [18:0]  process_noise,
  input  [7:0]   hole_var,

  output reg [10:0] cfg_frame_height,
  output reg [18:0] cfg_det_threshold,
  output reg [18:0] cfg_meas_noise,
  output reg [18:0] cfg_process_noise,
  output reg [7:0]  cfg_hole_var,

  output         busy,
  output [31:0]  frame_count,
  output [31:0]  frame_cycles,
  output         frame_done
);

  // inputs wait while the copies write their prediction rings empty after a core reset
  reg [8:0] init_count;

  always @(posedge clk) begin
    if (!rst_n)
      init_count <= 9'd0;
    else if (!init_count[8])
      init_count <= init_count + 9'd1;
  end

  wire allow = init_count[8];

  // input registers
  wire         pix_head_valid;
  wire         pix_head_user;
  wire         pix_pop;
  wire         prior_head_valid;
  wire         prior_head_user;
  wire         prior_pop;

  ofe_stream_in u_pix_in (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allow(allow),
    .tdata(s_pix_tdata),
    .tvalid(s_pix_tvalid),
    .tuser(s_pix_tuser),
    .tready(s_pix_tready),
    .head_valid(pix_head_valid),
    .head_user(pix_head_user),
    .head_data(pix_write_data),
    .pop(pix_pop)
  );

  ofe_stream_in u_prior_in (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allow(allow),
    .tdata(s_prior_tdata),
    .tvalid(s_prior_tvalid),
    .tuser(s_prior_tuser),
    .tready(s_prior_tready),
    .head_valid(prior_head_valid),
    .head_user(prior_head_user),
    .head_data(prior_write_data),
    .pop(prior_pop)
  );

  // frame start
  reg frame_active;
  reg pix_active;
  reg prior_active;

  wire start = !frame_active && enable && pix_head_valid && pix_head_user && prior_head_valid && prior_head_user && pix_write_ready && prior_write_ready;
  wire pix_take = pix_active && pix_head_valid && pix_write_ready;
  wire prior_take = prior_active && prior_head_valid && prior_write_ready;

  // beats without tuser are dropped between frames
  wire pix_drop = !frame_active && pix_head_valid && !pix_head_user;
  wire prior_drop = !frame_active && prior_head_valid && !prior_head_user;

  assign pix_write_valid = start || pix_take;
  assign prior_write_valid = start || prior_take;
  assign pix_pop = pix_write_valid || pix_drop;
  assign prior_pop = prior_write_valid || prior_drop;

  // stream positions
  reg  [7:0]  pix_word;
  reg  [10:0] pix_row;
  reg  [7:0]  prior_word;
  reg  [9:0]  prior_row;

  wire pix_row_end = pix_word == 8'd239;
  wire prior_row_end = prior_word == 8'd239;
  wire pix_stream_end = pix_row_end && pix_row == cfg_frame_height + 11'd5;
  wire prior_stream_end = prior_row_end && prior_row == cfg_frame_height[10:1] - 10'd1;

  assign pix_write_word = pix_word;
  assign pix_write_first = pix_row == 11'd0;
  assign pix_write_last = pix_row_end;
  assign prior_write_word = prior_word;
  assign prior_write_first = prior_row == 10'd0;
  assign prior_write_last = prior_row_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      pix_word <= 8'd0;
      pix_row <= 11'd0;
      pix_active <= 1'b0;
    end else begin
      if (start)
        pix_active <= 1'b1;
      if (pix_write_valid) begin
        pix_word <= pix_row_end ? 8'd0 : pix_word + 8'd1;
        if (pix_row_end)
          pix_row <= pix_stream_end ? 11'd0 : pix_row + 11'd1;
        if (pix_stream_end)
          pix_active <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      prior_word <= 8'd0;
      prior_row <= 10'd0;
      prior_active <= 1'b0;
    end else begin
      if (start)
        prior_active <= 1'b1;
      if (prior_write_valid) begin
        prior_word <= prior_row_end ? 8'd0 : prior_word + 8'd1;
        if (prior_row_end)
          prior_row <= prior_stream_end ? 10'd0 : prior_row + 10'd1;
        if (prior_stream_end)
          prior_active <= 1'b0;
      end
    end
  end

  // shadows
  wire [10:0] height_even = {frame_height[10:1], 1'b0};
  wire [10:0] height_limited = height_even < 11'd8 ? 11'd8 : (height_even > 11'd1080 ? 11'd1080 : height_even);

  always @(posedge clk) begin
    if (!rst_n)
      cfg_frame_height <= 11'd1080;
    else if (start)
      cfg_frame_height <= height_limited;
  end

  wire shadow_clock;

  ofe_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(shadow_clock)
  );

  always @(posedge shadow_clock) begin
    cfg_det_threshold <= det_threshold;
    cfg_meas_noise <= meas_noise;
    cfg_process_noise <= process_noise;
    cfg_hole_var <= hole_var;
  end

  // frame status
  reg [31:0] cycle_count;
  reg [31:0] finished_count;
  reg [31:0] finished_cycles;
  reg        done_first;
  reg        done_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      cycle_count <= 32'd0;
      finished_count <= 32'd0;
      finished_cycles <= 32'd0;
      done_first <= 1'b0;
      done_second <= 1'b0;
    end else begin
      if (start)
        frame_active <= 1'b1;
      else if (frame_end)
        frame_active <= 1'b0;
      if (start)
        cycle_count <= 32'd1;
      else if (frame_active && !frame_end)
        cycle_count <= cycle_count + 32'd1;
      if (frame_end) begin
        finished_count <= finished_count + 32'd1;
        finished_cycles <= cycle_count;
      end
      done_first <= frame_end;
      done_second <= done_first;
    end
  end

  assign busy = frame_active;
  assign frame_count = finished_count;
  assign frame_cycles = finished_cycles;

  // two core cycles long, so that one register clock edge sees it
  assign frame_done = done_first || done_second;

endmodule
