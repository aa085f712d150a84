module ofe_scatter #(
  parameter SCATTER_QUEUE_DEPTH = 8
) (
  input                clk,
  input                rst_n,
  input  [1:0]         strip_index,
  input  [10:0]        cfg_frame_height,
  input                ring_busy,
  input  signed [10:0] period,
  input                frame_restart,
  output reg [10:0]    first_walks,
  output reg           walks_done,

  input  [127:0]       prior_data,
  input                prior_valid,
  output reg           prior_ready,

  output               left_send_valid,
  output [53:0]        left_send_data,
  input                left_send_full,
  output               right_send_valid,
  output [53:0]        right_send_data,
  input                right_send_full,

  input  [15:0]        open_limit,
  input  [9:0]         gate_row,
  output               first_pending,
  output               row_pending,
  output               offer0_valid,
  output [50:0]        offer0_entry,
  input                accept0,
  output               offer1_valid,
  output [50:0]        offer1_entry,
  input                accept1
);

  wire [9:0] rows = cfg_frame_height[10:1];
  wire       has_left = strip_index != 2'd0;
  wire       has_right = strip_index != 2'd3;

  reg [127:0] pin_beat;
  reg         pin_valid;
  reg [127:0] beat;
  reg         beat_valid;

  reg [9:0]   walk_row;
  reg         walk_second;
  reg [5:0]   walk_beat;
  reg [1:0]   walk_lane;
  reg         marker_due;
  reg         frame_end;

  reg         e1_valid;
  reg         e1_marker;
  reg         e1_second;
  reg [9:0]   e1_row;
  reg [7:0]   e1_source;
  reg [31:0]  e1_block;
  reg         e1_live;
  reg [3:0]   e1_step_x;
  reg [2:0]   e1_step_y;

  reg         e2_valid;
  reg         e2_marker;
  reg         e2_second;
  reg [9:0]   e2_row;
  reg         e2_own;
  reg         e2_left;
  reg         e2_right;
  reg [7:0]   e2_block_index;
  reg [9:0]   e2_column;
  reg [31:0]  e2_block;

  wire        queue_full;
  wire        move;
  wire        push;
  wire        walk_open;
  wire        take_block;
  wire        take_marker;
  wire        beat_done;
  wire        pin_move;

  // the block pipeline moves as one when its last stage can push
  assign push = e2_valid
              & ~(e2_own & queue_full)
              & ~(e2_left & left_send_full)
              & ~(e2_right & right_send_full);
  assign move = ~e2_valid | push;

  // the first walk of source row s waits for period s - 4
  assign walk_open = walk_second
                   | (walk_beat != 6'd0)
                   | (walk_lane != 2'd0)
                   | ($signed(period) + 11'sd4 >= $signed({1'b0, walk_row}));
  assign take_marker = move & marker_due;
  assign take_block = move & ~marker_due & beat_valid & walk_open & ~frame_end;
  assign beat_done = take_block & (walk_lane == 2'd3);
  assign pin_move = pin_valid & (~beat_valid | beat_done);

  // a beat is taken at most every other cycle, so ready can come from a flop
  // and the pin register never holds a beat that it cannot pass on
  always @(posedge clk) begin
    if (!rst_n) begin
      prior_ready <= 1'b0;
      pin_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      prior_ready <= ~ring_busy & ~prior_ready & ~(pin_valid & ~pin_move);
      if (prior_ready) begin
        pin_valid <= prior_valid;
      end else if (pin_move) begin
        pin_valid <= 1'b0;
      end
      if (pin_move) begin
        beat_valid <= 1'b1;
      end else if (beat_done) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (prior_ready) begin
      pin_beat <= prior_data;
    end
    if (pin_move) begin
      beat <= pin_beat;
    end
  end

  // walk counters
  always @(posedge clk) begin
    if (!rst_n) begin
      walk_row <= 10'd0;
      walk_second <= 1'b0;
      walk_beat <= 6'd0;
      walk_lane <= 2'd0;
      marker_due <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      if (take_block) begin
        walk_lane <= walk_lane + 2'd1;
        if (walk_lane == 2'd3) begin
          if (walk_beat == 6'd59) begin
            walk_beat <= 6'd0;
            marker_due <= 1'b1;
          end else begin
            walk_beat <= walk_beat + 6'd1;
          end
        end
      end
      if (take_marker) begin
        marker_due <= 1'b0;
        walk_second <= ~walk_second;
        if (walk_second) begin
          if (walk_row == rows - 10'd1) begin
            walk_row <= 10'd0;
            frame_end <= 1'b1;
          end else begin
            walk_row <= walk_row + 10'd1;
          end
        end
      end
      if (frame_restart) begin
        frame_end <= 1'b0;
      end
    end
  end

  // saturation and steps
  reg  [31:0]        lane_block;
  reg  signed [11:0] lane_u;
  reg  signed [11:0] lane_v;
  reg  signed [11:0] sat_u;
  reg  signed [11:0] sat_v;
  reg  [11:0]        shifted_u;
  reg  [11:0]        shifted_v;

  always @* begin
    lane_block = beat[32 * walk_lane +: 32];
    lane_u = lane_block[11:0];
    lane_v = lane_block[23:12];
    if (lane_u > 12'sd512) begin
      sat_u = 12'sd512;
    end else if (lane_u < -12'sd512) begin
      sat_u = -12'sd512;
    end else begin
      sat_u = lane_u;
    end
    if (lane_v > 12'sd384) begin
      sat_v = 12'sd384;
    end else if (lane_v < -12'sd384) begin
      sat_v = -12'sd384;
    end else begin
      sat_v = lane_v;
    end
    shifted_u = sat_u + 12'sd64;
    shifted_v = sat_v + 12'sd64;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else if (move) begin
      e1_valid <= take_block | take_marker;
    end
  end

  always @(posedge clk) begin
    if (move) begin
      e1_marker <= marker_due;
      e1_second <= walk_second;
      e1_row <= walk_row;
      e1_source <= {walk_beat, walk_lane} + 8'd8;
      e1_block <= {lane_block[31:24], sat_v, sat_u};
      e1_live <= lane_block[31:24] != 8'hFF;
      e1_step_x <= shifted_u[10:7];
      e1_step_y <= shifted_v[9:7];
    end
  end

  // destination and routing
  wire signed [2:0]  step_y = e1_step_y;
  wire [7:0]         dest_block = e1_source + {{4{e1_step_x[3]}}, e1_step_x};
  wire signed [11:0] dest_row = $signed({2'b00, e1_row}) + step_y;
  wire [9:0]         window_origin = {strip_index, 8'd0} - {2'b00, strip_index, 4'd0} - 10'd8;
  wire               row_inside = (dest_row >= 12'sd0) & (dest_row < $signed({2'b00, rows}));
  wire               column_inside = (has_left | (dest_block >= 8'd8)) & (has_right | (dest_block <= 8'd247));
  wire               walk_match = e1_second ? (step_y == 3'sd3) : (step_y != 3'sd3);
  wire               keep = e1_live & row_inside & column_inside & walk_match;

  always @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else if (move) begin
      e2_valid <= e1_valid;
    end
  end

  always @(posedge clk) begin
    if (move) begin
      e2_marker <= e1_marker;
      e2_second <= e1_second;
      e2_row <= e1_marker ? e1_row : dest_row[9:0];
      e2_own <= ~e1_marker & keep;
      e2_left <= has_left & (e1_marker | (keep & (dest_block <= 8'd15)));
      e2_right <= has_right & (e1_marker | (keep & (dest_block >= 8'd240)));
      e2_block_index <= dest_block;
      e2_column <= window_origin + {2'b00, dest_block};
      e2_block <= e1_block;
    end
  end

  // walk progress as seen by the ring
  always @(posedge clk) begin
    if (!rst_n) begin
      first_walks <= 11'd0;
      walks_done <= 1'b0;
    end else if (frame_restart) begin
      first_walks <= 11'd0;
      walks_done <= 1'b0;
    end else if (push && e2_marker) begin
      if (!e2_second) begin
        first_walks <= {1'b0, e2_row} + 11'd1;
      end
      if (e2_second && (e2_row == rows - 10'd1)) begin
        walks_done <= 1'b1;
      end
    end
  end

  wire [53:0] send_data = e2_marker
                        ? {1'b1, e2_second, e2_row, 42'd0}
                        : {2'b01, e2_row, e2_column, e2_block};

  assign left_send_valid = push & e2_left;
  assign left_send_data = send_data;
  assign right_send_valid = push & e2_right;
  assign right_send_data = send_data;

  ofe_entry_pool #(
    .DEPTH(SCATTER_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .insert_valid(push & e2_own),
    .insert_entry({~e2_second, e2_row, e2_block_index, e2_block}),
    .full(queue_full),
    .open_limit(open_limit),
    .gate_row(gate_row),
    .first_pending(first_pending),
    .row_pending(row_pending),
    .offer0_valid(offer0_valid),
    .offer0_entry(offer0_entry),
    .accept0(accept0),
    .offer1_valid(offer1_valid),
    .offer1_entry(offer1_entry),
    .accept1(accept1)
  );

endmodule
