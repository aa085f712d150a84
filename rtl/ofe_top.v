module ofe_top (
  input          clk,
  input          rst_n,
  input          axil_clk,
  input          axil_rst_n,

  input  [127:0] s_pix_tdata,
  input          s_pix_tvalid,
  output         s_pix_tready,
  input          s_pix_tlast,
  input          s_pix_tuser,

  input  [127:0] s_prior_tdata,
  input          s_prior_tvalid,
  output         s_prior_tready,
  input          s_prior_tlast,
  input          s_prior_tuser,

  output [127:0] m_post_tdata,
  output         m_post_tvalid,
  input          m_post_tready,
  output         m_post_tlast,
  output         m_post_tuser,

  input  [7:0]   s_axil_awaddr,
  input          s_axil_awvalid,
  output         s_axil_awready,
  input  [31:0]  s_axil_wdata,
  input  [3:0]   s_axil_wstrb,
  input          s_axil_wvalid,
  output         s_axil_wready,
  output [1:0]   s_axil_bresp,
  output         s_axil_bvalid,
  input          s_axil_bready,
  input  [7:0]   s_axil_araddr,
  input          s_axil_arvalid,
  output         s_axil_arready,
  output [31:0]  s_axil_rdata,
  output [1:0]   s_axil_rresp,
  output         s_axil_rvalid,
  input          s_axil_rready,
  output         irq,

  input          test_mode,
  input          scan_en,
  input          scan_clk1,
  input          scan_clk2,
  input          scan_clk3,
  input  [31:0]  scan_in,
  output [31:0]  scan_out
);

  // clocks and resets
  wire       shift_select = test_mode && scan_en;
  wire [3:0] strip_clk;
  wire [3:0] strip_rst_n;
  wire [3:0] core_rst_n;
  wire       axil_unit_rst_n;

  assign strip_clk[0] = clk;

  ofe_clock_mux u_clock_mux1 (
    .clk_func(clk),
    .clk_test(scan_clk1),
    .select_test(shift_select),
    .clk_out(strip_clk[1])
  );

  ofe_clock_mux u_clock_mux2 (
    .clk_func(clk),
    .clk_test(scan_clk2),
    .select_test(shift_select),
    .clk_out(strip_clk[2])
  );

  ofe_clock_mux u_clock_mux3 (
    .clk_func(clk),
    .clk_test(scan_clk3),
    .select_test(shift_select),
    .clk_out(strip_clk[3])
  );

  ofe_reset_ctrl u_reset (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .test_mode(test_mode),
    .strip_rst_n(strip_rst_n),
    .core_rst_n(core_rst_n),
    .axil_unit_rst_n(axil_unit_rst_n)
  );

  // registers
  wire        enable;
  wire [10:0] frame_height;
  wire [18:0] det_threshold;
  wire [18:0] meas_noise;
  wire [18:0] process_noise;
  wire [7:0]  hole_var;
  wire        busy;
  wire [31:0] frame_count;
  wire [31:0] frame_cycles;
  wire        frame_done;
  wire [3:0]  copy_busy;
  wire [3:0]  copy_done_event;
  wire [127:0] stall_counts;

  ofe_regs u_regs (
    .clk(axil_clk),
    .rst_n(axil_unit_rst_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .enable(enable),
    .frame_height(frame_height),
    .det_threshold(det_threshold),
    .meas_noise(meas_noise),
    .process_noise(process_noise),
    .hole_var(hole_var),
    .busy(busy),
    .frame_count(frame_count),
    .frame_cycles(frame_cycles),
    .frame_done_event(frame_done),
    .copy_busy(copy_busy),
    .copy_done_event(copy_done_event),
    .stall_counts(stall_counts)
  );

  // frame control
  wire         pix_write_valid;
  wire         pix_write_ready;
  wire [127:0] pix_write_data;
  wire [7:0]   pix_write_word;
  wire         pix_write_first;
  wire         pix_write_last;
  wire         prior_write_valid;
  wire         prior_write_ready;
  wire [127:0] prior_write_data;
  wire [7:0]   prior_write_word;
  wire         prior_write_first;
  wire         prior_write_last;
  wire         frame_end;
  wire [10:0]  cfg_frame_height;
  wire [18:0]  cfg_det_threshold;
  wire [18:0]  cfg_meas_noise;
  wire [18:0]  cfg_process_noise;
  wire [7:0]   cfg_hole_var;

  ofe_frame_ctrl u_frame (
    .clk(clk),
    .rst_n(core_rst_n[0]),
    .scan_en(scan_en),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tuser(s_pix_tuser),
    .s_prior_tdata(s_prior_tdata),
    .s_prior_tvalid(s_prior_tvalid),
    .s_prior_tready(s_prior_tready),
    .s_prior_tuser(s_prior_tuser),
    .pix_write_valid(pix_write_valid),
    .pix_write_ready(pix_write_ready),
    .pix_write_data(pix_write_data),
    .pix_write_word(pix_write_word),
    .pix_write_first(pix_write_first),
    .pix_write_last(pix_write_last),
    .prior_write_valid(prior_write_valid),
    .prior_write_ready(prior_write_ready),
    .prior_write_data(prior_write_data),
    .prior_write_word(prior_write_word),
    .prior_write_first(prior_write_first),
    .prior_write_last(prior_write_last),
    .frame_end(frame_end),
    .enable(enable),
    .frame_height(frame_height),
    .det_threshold(det_threshold),
    .meas_noise(meas_noise),
    .process_noise(process_noise),
    .hole_var(hole_var),
    .cfg_frame_height(cfg_frame_height),
    .cfg_det_threshold(cfg_det_threshold),
    .cfg_meas_noise(cfg_meas_noise),
    .cfg_process_noise(cfg_process_noise),
    .cfg_hole_var(cfg_hole_var),
    .busy(busy),
    .frame_count(frame_count),
    .frame_cycles(frame_cycles),
    .frame_done(frame_done)
  );

  // distributors
  wire [511:0] pix_data;
  wire [3:0]   pix_valid;
  wire [3:0]   pix_ready;
  wire [3:0]   pix_sof;
  wire [3:0]   pix_eol;
  wire [511:0] prior_data;
  wire [3:0]   prior_valid;
  wire [3:0]   prior_ready;
  wire [3:0]   prior_sof;
  wire [3:0]   prior_eol;

  ofe_row_dist u_rowdist (
    .clk(clk),
    .rst_n(core_rst_n[1]),
    .scan_en(scan_en),
    .write_valid(pix_write_valid),
    .write_ready(pix_write_ready),
    .write_data(pix_write_data),
    .write_word(pix_write_word),
    .write_first(pix_write_first),
    .write_last(pix_write_last),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol)
  );

  ofe_prior_dist u_priordist (
    .clk(clk),
    .rst_n(core_rst_n[2]),
    .scan_en(scan_en),
    .write_valid(prior_write_valid),
    .write_ready(prior_write_ready),
    .write_data(prior_write_data),
    .write_word(prior_write_word),
    .write_first(prior_write_first),
    .write_last(prior_write_last),
    .prior_data(prior_data),
    .prior_valid(prior_valid),
    .prior_ready(prior_ready),
    .prior_sof(prior_sof),
    .prior_eol(prior_eol)
  );

  // posterior merge
  wire [511:0] post_data;
  wire [3:0]   post_valid;
  wire [3:0]   post_ready;

  ofe_post_merge u_postmerge (
    .clk(clk),
    .rst_n(core_rst_n[3]),
    .scan_en(scan_en),
    .frame_height(cfg_frame_height),
    .post_data(post_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .m_post_tdata(m_post_tdata),
    .m_post_tvalid(m_post_tvalid),
    .m_post_tready(m_post_tready),
    .m_post_tlast(m_post_tlast),
    .m_post_tuser(m_post_tuser),
    .frame_end(frame_end)
  );

  // copy status
  wire [3:0] stat_busy;
  wire [3:0] stat_frame_done;
  wire [3:0] stat_stall;

  ofe_copy_status u_copy_status (
    .clk(clk),
    .rst_n(core_rst_n[0]),
    .stat_busy(stat_busy),
    .stat_frame_done(stat_frame_done),
    .stat_stall(stat_stall),
    .copy_busy(copy_busy),
    .copy_done_event(copy_done_event),
    .stall_counts(stall_counts)
  );

  // scatter exchange, copy k on the left of copy k + 1
  wire [215:0] left_tx_data;
  wire [3:0]   left_tx_valid;
  wire [3:0]   left_tx_credit;
  wire [215:0] left_rx_data;
  wire [3:0]   left_rx_valid;
  wire [3:0]   left_rx_credit;
  wire [215:0] right_tx_data;
  wire [3:0]   right_tx_valid;
  wire [3:0]   right_tx_credit;
  wire [215:0] right_rx_data;
  wire [3:0]   right_rx_valid;
  wire [3:0]   right_rx_credit;

  assign left_rx_data[53:0] = 54'd0;
  assign left_rx_valid[0] = 1'b0;
  assign left_tx_credit[0] = 1'b0;
  assign right_rx_data[215:162] = 54'd0;
  assign right_rx_valid[3] = 1'b0;
  assign right_tx_credit[3] = 1'b0;

  ofe_xrelay u_xrelay01 (
    .clk(clk),
    .rst_n(core_rst_n[3]),
    .east_data_in(right_tx_data[53:0]),
    .east_valid_in(right_tx_valid[0]),
    .east_data_out(left_rx_data[107:54]),
    .east_valid_out(left_rx_valid[1]),
    .east_credit_in(left_rx_credit[1]),
    .east_credit_out(right_tx_credit[0]),
    .west_data_in(left_tx_data[107:54]),
    .west_valid_in(left_tx_valid[1]),
    .west_data_out(right_rx_data[53:0]),
    .west_valid_out(right_rx_valid[0]),
    .west_credit_in(right_rx_credit[0]),
    .west_credit_out(left_tx_credit[1])
  );

  ofe_xrelay u_xrelay12 (
    .clk(clk),
    .rst_n(core_rst_n[3]),
    .east_data_in(right_tx_data[107:54]),
    .east_valid_in(right_tx_valid[1]),
    .east_data_out(left_rx_data[161:108]),
    .east_valid_out(left_rx_valid[2]),
    .east_credit_in(left_rx_credit[2]),
    .east_credit_out(right_tx_credit[1]),
    .west_data_in(left_tx_data[161:108]),
    .west_valid_in(left_tx_valid[2]),
    .west_data_out(right_rx_data[107:54]),
    .west_valid_out(right_rx_valid[1]),
    .west_credit_in(right_rx_credit[1]),
    .west_credit_out(left_tx_credit[2])
  );

  ofe_xrelay u_xrelay23 (
    .clk(clk),
    .rst_n(core_rst_n[3]),
    .east_data_in(right_tx_data[161:108]),
    .east_valid_in(right_tx_valid[2]),
    .east_data_out(left_rx_data[215:162]),
    .east_valid_out(left_rx_valid[3]),
    .east_credit_in(left_rx_credit[3]),
    .east_credit_out(right_tx_credit[2]),
    .west_data_in(left_tx_data[215:162]),
    .west_valid_in(left_tx_valid[3]),
    .west_data_out(right_rx_data[161:108]),
    .west_valid_out(right_rx_valid[2]),
    .west_credit_in(right_rx_credit[2]),
    .west_credit_out(left_tx_credit[3])
  );

  // scan heads and tails beside each copy
  wire [27:0] strip_scan_in;
  wire [27:0] strip_scan_out;

  assign scan_out[3:0] = 4'd0;

  ofe_scan_hop u_scan_hop0 (
    .clk(clk),
    .chain_in(scan_in[10:4]),
    .strip_scan_in(strip_scan_in[6:0]),
    .strip_scan_out(strip_scan_out[6:0]),
    .chain_out(scan_out[10:4])
  );

  ofe_scan_hop u_scan_hop1 (
    .clk(clk),
    .chain_in(scan_in[17:11]),
    .strip_scan_in(strip_scan_in[13:7]),
    .strip_scan_out(strip_scan_out[13:7]),
    .chain_out(scan_out[17:11])
  );

  ofe_scan_hop u_scan_hop2 (
    .clk(clk),
    .chain_in(scan_in[24:18]),
    .strip_scan_in(strip_scan_in[20:14]),
    .strip_scan_out(strip_scan_out[20:14]),
    .chain_out(scan_out[24:18])
  );

  ofe_scan_hop u_scan_hop3 (
    .clk(clk),
    .chain_in(scan_in[31:25]),
    .strip_scan_in(strip_scan_in[27:21]),
    .strip_scan_out(strip_scan_out[27:21]),
    .chain_out(scan_out[31:25])
  );

  // strip copies

  ofe_strip u_strip0 (
    .clk(strip_clk[0]),
    .rst_n(strip_rst_n[0]),
    .strip_index(2'd0),
    .scan_en(scan_en),
    .scan_in(strip_scan_in[6:0]),
    .scan_out(strip_scan_out[6:0]),
    .pix_data(pix_data[127:0]),
    .pix_valid(pix_valid[0]),
    .pix_ready(pix_ready[0]),
    .pix_sof(pix_sof[0]),
    .pix_eol(pix_eol[0]),
    .prior_data(prior_data[127:0]),
    .prior_valid(prior_valid[0]),
    .prior_ready(prior_ready[0]),
    .prior_sof(prior_sof[0]),
    .prior_eol(prior_eol[0]),
    .post_data(post_data[127:0]),
    .post_valid(post_valid[0]),
    .post_ready(post_ready[0]),
    .post_sof(),
    .post_eol(),
    .xl_tx_data(left_tx_data[53:0]),
    .xl_tx_valid(left_tx_valid[0]),
    .xl_tx_credit(left_tx_credit[0]),
    .xl_rx_data(left_rx_data[53:0]),
    .xl_rx_valid(left_rx_valid[0]),
    .xl_rx_credit(left_rx_credit[0]),
    .xr_tx_data(right_tx_data[53:0]),
    .xr_tx_valid(right_tx_valid[0]),
    .xr_tx_credit(right_tx_credit[0]),
    .xr_rx_data(right_rx_data[53:0]),
    .xr_rx_valid(right_rx_valid[0]),
    .xr_rx_credit(right_rx_credit[0]),
    .cfg_frame_height(cfg_frame_height),
    .cfg_det_threshold(cfg_det_threshold),
    .cfg_meas_noise(cfg_meas_noise),
    .cfg_process_noise(cfg_process_noise),
    .cfg_hole_var(cfg_hole_var),
    .stat_busy(stat_busy[0]),
    .stat_frame_done(stat_frame_done[0]),
    .stat_stall(stat_stall[0])
  );

  ofe_strip u_strip1 (
    .clk(strip_clk[1]),
    .rst_n(strip_rst_n[1]),
    .strip_index(2'd1),
    .scan_en(scan_en),
    .scan_in(strip_scan_in[13:7]),
    .scan_out(strip_scan_out[13:7]),
    .pix_data(pix_data[255:128]),
    .pix_valid(pix_valid[1]),
    .pix_ready(pix_ready[1]),
    .pix_sof(pix_sof[1]),
    .pix_eol(pix_eol[1]),
    .prior_data(prior_data[255:128]),
    .prior_valid(prior_valid[1]),
    .prior_ready(prior_ready[1]),
    .prior_sof(prior_sof[1]),
    .prior_eol(prior_eol[1]),
    .post_data(post_data[255:128]),
    .post_valid(post_valid[1]),
    .post_ready(post_ready[1]),
    .post_sof(),
    .post_eol(),
    .xl_tx_data(left_tx_data[107:54]),
    .xl_tx_valid(left_tx_valid[1]),
    .xl_tx_credit(left_tx_credit[1]),
    .xl_rx_data(left_rx_data[107:54]),
    .xl_rx_valid(left_rx_valid[1]),
    .xl_rx_credit(left_rx_credit[1]),
    .xr_tx_data(right_tx_data[107:54]),
    .xr_tx_valid(right_tx_valid[1]),
    .xr_tx_credit(right_tx_credit[1]),
    .xr_rx_data(right_rx_data[107:54]),
    .xr_rx_valid(right_rx_valid[1]),
    .xr_rx_credit(right_rx_credit[1]),
    .cfg_frame_height(cfg_frame_height),
    .cfg_det_threshold(cfg_det_threshold),
    .cfg_meas_noise(cfg_meas_noise),
    .cfg_process_noise(cfg_process_noise),
    .cfg_hole_var(cfg_hole_var),
    .stat_busy(stat_busy[1]),
    .stat_frame_done(stat_frame_done[1]),
    .stat_stall(stat_stall[1])
  );

  ofe_strip u_strip2 (
    .clk(strip_clk[2]),
    .rst_n(strip_rst_n[2]),
    .strip_index(2'd2),
    .scan_en(scan_en),
    .scan_in(strip_scan_in[20:14]),
    .scan_out(strip_scan_out[20:14]),
    .pix_data(pix_data[383:256]),
    .pix_valid(pix_valid[2]),
    .pix_ready(pix_ready[2]),
    .pix_sof(pix_sof[2]),
    .pix_eol(pix_eol[2]),
    .prior_data(prior_data[383:256]),
    .prior_valid(prior_valid[2]),
    .prior_ready(prior_ready[2]),
    .prior_sof(prior_sof[2]),
    .prior_eol(prior_eol[2]),
    .post_data(post_data[383:256]),
    .post_valid(post_valid[2]),
    .post_ready(post_ready[2]),
    .post_sof(),
    .post_eol(),
    .xl_tx_data(left_tx_data[161:108]),
    .xl_tx_valid(left_tx_valid[2]),
    .xl_tx_credit(left_tx_credit[2]),
    .xl_rx_data(left_rx_data[161:108]),
    .xl_rx_valid(left_rx_valid[2]),
    .xl_rx_credit(left_rx_credit[2]),
    .xr_tx_data(right_tx_data[161:108]),
    .xr_tx_valid(right_tx_valid[2]),
    .xr_tx_credit(right_tx_credit[2]),
    .xr_rx_data(right_rx_data[161:108]),
    .xr_rx_valid(right_rx_valid[2]),
    .xr_rx_credit(right_rx_credit[2]),
    .cfg_frame_height(cfg_frame_height),
    .cfg_det_threshold(cfg_det_threshold),
    .cfg_meas_noise(cfg_meas_noise),
    .cfg_process_noise(cfg_process_noise),
    .cfg_hole_var(cfg_hole_var),
    .stat_busy(stat_busy[2]),
    .stat_frame_done(stat_frame_done[2]),
    .stat_stall(stat_stall[2])
  );

  ofe_strip u_strip3 (
    .clk(strip_clk[3]),
    .rst_n(strip_rst_n[3]),
    .strip_index(2'd3),
    .scan_en(scan_en),
    .scan_in(strip_scan_in[27:21]),
    .scan_out(strip_scan_out[27:21]),
    .pix_data(pix_data[511:384]),
    .pix_valid(pix_valid[3]),
    .pix_ready(pix_ready[3]),
    .pix_sof(pix_sof[3]),
    .pix_eol(pix_eol[3]),
    .prior_data(prior_data[511:384]),
    .prior_valid(prior_valid[3]),
    .prior_ready(prior_ready[3]),
    .prior_sof(prior_sof[3]),
    .prior_eol(prior_eol[3]),
    .post_data(post_data[511:384]),
    .post_valid(post_valid[3]),
    .post_ready(post_ready[3]),
    .post_sof(),
    .post_eol(),
    .xl_tx_data(left_tx_data[215:162]),
    .xl_tx_valid(left_tx_valid[3]),
    .xl_tx_credit(left_tx_credit[3]),
    .xl_rx_data(left_rx_data[215:162]),
    .xl_rx_valid(left_rx_valid[3]),
    .xl_rx_credit(left_rx_credit[3]),
    .xr_tx_data(right_tx_data[215:162]),
    .xr_tx_valid(right_tx_valid[3]),
    .xr_tx_credit(right_tx_credit[3]),
    .xr_rx_data(right_rx_data[215:162]),
    .xr_rx_valid(right_rx_valid[3]),
    .xr_rx_credit(right_rx_credit[3]),
    .cfg_frame_height(cfg_frame_height),
    .cfg_det_threshold(cfg_det_threshold),
    .cfg_meas_noise(cfg_meas_noise),
    .cfg_process_noise(cfg_process_noise),
    .cfg_hole_var(cfg_hole_var),
    .stat_busy(stat_busy[3]),
    .stat_frame_done(stat_frame_done[3]),
    .stat_stall(stat_stall[3])
  );

endmodule
