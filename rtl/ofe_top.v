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

endmodule
