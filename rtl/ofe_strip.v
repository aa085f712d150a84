module ofe_strip (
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

endmodule
