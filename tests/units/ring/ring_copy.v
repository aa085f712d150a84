module ring_copy #(
  parameter QUEUE_DEPTH = 8,
  parameter LINK_DEPTH = 8
) (
  input                clk,
  input                rst_n,
  input  [1:0]         strip_index,
  input  [10:0]        cfg_frame_height,

  input  [127:0]       prior_data,
  input                prior_valid,
  output               prior_ready,

  output [53:0]        xl_tx_data,
  output               xl_tx_valid,
  input                xl_tx_credit,
  input  [53:0]        xl_rx_data,
  input                xl_rx_valid,
  output               xl_rx_credit,
  output [53:0]        xr_tx_data,
  output               xr_tx_valid,
  input                xr_tx_credit,
  input  [53:0]        xr_rx_data,
  input                xr_rx_valid,
  output               xr_rx_credit,

  output [127:0]       warp_data,
  output               warp_valid,
  input                warp_ready,
  output [127:0]       kal_data,
  output               kal_valid,
  input                kal_ready,

  output               ring_busy,
  output signed [10:0] period,
  output               frame_restart
);

  wire [9:0]  gate_row;
  wire [15:0] open_limit;
  wire        walks_done;
  wire [10:0] first_walks;
  wire [10:0] left_markers;
  wire [10:0] right_markers;
  wire        own_first_pending;
  wire        own_row_pending;
  wire        left_row_pending;
  wire        right_row_pending;

  wire        left_send_valid;
  wire [53:0] left_send_data;
  wire        left_send_full;
  wire        right_send_valid;
  wire [53:0] right_send_data;
  wire        right_send_full;

  wire        own0_valid;
  wire [50:0] own0_entry;
  wire        own0_accept;
  wire        own1_valid;
  wire [50:0] own1_entry;
  wire        own1_accept;
  wire        left0_valid;
  wire [50:0] left0_entry;
  wire        left0_accept;
  wire        left1_valid;
  wire [50:0] left1_entry;
  wire        left1_accept;
  wire        right0_valid;
  wire [50:0] right0_entry;
  wire        right0_accept;
  wire        right1_valid;
  wire [50:0] right1_entry;
  wire        right1_accept;

  ofe_scatter #(
    .SCATTER_QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_scatter (
    .clk(clk),
    .rst_n(rst_n),
    .strip_index(strip_index),
    .cfg_frame_height(cfg_frame_height),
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

  ofe_xlink #(
    .DEPTH(LINK_DEPTH)
  ) u_xl (
    .clk(clk),
    .rst_n(rst_n),
    .strip_index(strip_index),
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

  ofe_xlink #(
    .DEPTH(LINK_DEPTH)
  ) u_xr (
    .clk(clk),
    .rst_n(rst_n),
    .strip_index(strip_index),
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
    .rst_n(rst_n),
    .strip_index(strip_index),
    .cfg_frame_height(cfg_frame_height),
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

endmodule
