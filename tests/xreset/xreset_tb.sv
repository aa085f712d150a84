`timescale 1ns/1ps

module xreset_tb;

  localparam int ROW_BEATS = 240;
  localparam int DEPTH = 16384;
  localparam int RESET_CYCLES = 48;
  localparam int IDLE_CYCLES = 64;
  localparam int TAIL_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;

  // clocks, axil_clk at half rate with rising edges on those of clk
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  longint cycle = 0;

  initial
    forever begin
      #0.472;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.471;
      clk = 1'b0;
    end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design under test
  logic          rst_n = 1'b0;
  logic          axil_rst_n = 1'b0;
  logic [127:0]  s_pix_tdata = '0;
  logic          s_pix_tvalid = 1'b0;
  logic          s_pix_tlast = 1'b0;
  logic          s_pix_tuser = 1'b0;
  wire           s_pix_tready;
  logic [127:0]  s_prior_tdata = '0;
  logic          s_prior_tvalid = 1'b0;
  logic          s_prior_tlast = 1'b0;
  logic          s_prior_tuser = 1'b0;
  wire           s_prior_tready;
  wire  [127:0]  m_post_tdata;
  wire           m_post_tvalid;
  logic          m_post_tready = 1'b1;
  wire           m_post_tlast;
  wire           m_post_tuser;
  logic [7:0]    s_axil_awaddr = '0;
  logic          s_axil_awvalid = 1'b0;
  wire           s_axil_awready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = 4'hF;
  logic          s_axil_wvalid = 1'b0;
  wire           s_axil_wready;
  wire  [1:0]    s_axil_bresp;
  wire           s_axil_bvalid;
  logic          s_axil_bready = 1'b1;
  logic [7:0]    s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  wire           s_axil_arready;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  wire           s_axil_rvalid;
  logic          s_axil_rready = 1'b1;
  wire           irq;
  wire  [31:0]   scan_out;

  ofe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tuser(s_pix_tuser),
    .s_prior_tdata(s_prior_tdata),
    .s_prior_tvalid(s_prior_tvalid),
    .s_prior_tready(s_prior_tready),
    .s_prior_tlast(s_prior_tlast),
    .s_prior_tuser(s_prior_tuser),
    .m_post_tdata(m_post_tdata),
    .m_post_tvalid(m_post_tvalid),
    .m_post_tready(m_post_tready),
    .m_post_tlast(m_post_tlast),
    .m_post_tuser(m_post_tuser),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk1(1'b0),
    .scan_clk2(1'b0),
    .scan_clk3(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // case files
  string case_name;
  logic [31:0]  cfg_words [0:15];
  logic [131:0] pix_mem [0:DEPTH - 1];
  logic [131:0] prior_mem [0:DEPTH - 1];
  logic [131:0] post_mem [0:DEPTH - 1];
  int height;
  int pix_count;
  int block_count;
  int errors = 0;

  task automatic load_case();
    string folder;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "small";
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "cfg.hex"}, cfg_words);
    if ($isunknown(cfg_words[0]) || cfg_words[0] < 1 || $isunknown(cfg_words[1]))
      $fatal(1, "XRESET FAIL: %scfg.hex is missing or unreadable", folder);
    height = int'(cfg_words[1]);
    pix_count = (height + 6) * ROW_BEATS;
    block_count = (height / 2) * ROW_BEATS;
    if (pix_count > DEPTH)
      $fatal(1, "XRESET FAIL: case %s is too tall for this bench", case_name);
    $readmemh({folder, "pix.hex"}, pix_mem, 0, pix_count - 1);
    $readmemh({folder, "prior.hex"}, prior_mem, 0, block_count - 1);
    $readmemh({folder, "post.hex"}, post_mem, 0, block_count - 1);
    if ($isunknown(pix_mem[pix_count - 1]) || $isunknown(prior_mem[block_count - 1])
        || $isunknown(post_mem[block_count - 1]))
      $fatal(1, "XRESET FAIL: case %s has fewer beats than its height needs", case_name);
  endtask

  // unknown-value monitor, sampled in the middle of each clk cycle
  bit checking = 0;
  longint check_from = 16;
  longint checked_cycles = 0;
  int unknown_count = 0;
  longint first_unknown = -1;

  int unknown_samples [string];
  longint unknown_first [string];
  longint unknown_last [string];

  function automatic void unknown(string name, logic [127:0] value);
    unknown_count++;
    if (first_unknown < 0)
      first_unknown = cycle;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      unknown_first[name] = cycle;
    end
    unknown_samples[name]++;
    unknown_last[name] = cycle;
    if (unknown_count <= REPORT_LIMIT)
      $display("XRESET unknown: cycle %0d, %s = %h", cycle, name, value);
  endfunction

  function automatic void summary();
    $display("XRESET case %s: %0d cycles checked from cycle %0d, %0d unknown samples, %0d other errors",
             case_name, checked_cycles, check_from, unknown_count, errors);
    foreach (unknown_samples[name])
      $display("XRESET %s unknown in %0d samples, cycles %0d to %0d", name, unknown_samples[name],
               unknown_first[name], unknown_last[name]);
  endfunction

  function automatic void check_top();
    if ($isunknown(s_pix_tready))
      unknown("s_pix_tready", s_pix_tready);
    if ($isunknown(s_prior_tready))
      unknown("s_prior_tready", s_prior_tready);
    if ($isunknown(m_post_tvalid))
      unknown("m_post_tvalid", m_post_tvalid);
    if ($isunknown(m_post_tlast))
      unknown("m_post_tlast", m_post_tlast);
    if ($isunknown(m_post_tuser))
      unknown("m_post_tuser", m_post_tuser);
    if (m_post_tvalid === 1'b1 && $isunknown(m_post_tdata))
      unknown("m_post_tdata", m_post_tdata);
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready}))
      unknown("s_axil_awready, wready, arready", {s_axil_awready, s_axil_wready, s_axil_arready});
    if ($isunknown({s_axil_bvalid, s_axil_bresp}))
      unknown("s_axil_bvalid, bresp", {s_axil_bvalid, s_axil_bresp});
    if ($isunknown({s_axil_rvalid, s_axil_rresp}))
      unknown("s_axil_rvalid, rresp", {s_axil_rvalid, s_axil_rresp});
    if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
      unknown("s_axil_rdata", s_axil_rdata);
    if ($isunknown(irq))
      unknown("irq", irq);
    if ($isunknown(scan_out))
      unknown("scan_out", scan_out);
  endfunction

  function automatic void check_copy(int k, logic pix_ready, logic prior_ready, logic post_valid,
                                     logic [129:0] post_beat, logic xl_tx_valid, logic [53:0] xl_tx_data,
                                     logic xl_rx_credit, logic xr_tx_valid, logic [53:0] xr_tx_data,
                                     logic xr_rx_credit, logic [2:0] stat);
    string copy;
    copy = $sformatf("u_strip%0d.", k);
    if ($isunknown(pix_ready))
      unknown({copy, "pix_ready"}, pix_ready);
    if ($isunknown(prior_ready))
      unknown({copy, "prior_ready"}, prior_ready);
    if ($isunknown(post_valid))
      unknown({copy, "post_valid"}, post_valid);
    if (post_valid === 1'b1 && $isunknown(post_beat))
      unknown({copy, "post_data, sof, eol"}, post_beat[127:0]);
    if ($isunknown(xl_tx_valid))
      unknown({copy, "xl_tx_valid"}, xl_tx_valid);
    if (xl_tx_valid === 1'b1 && $isunknown(xl_tx_data))
      unknown({copy, "xl_tx_data"}, xl_tx_data);
    if ($isunknown(xl_rx_credit))
      unknown({copy, "xl_rx_credit"}, xl_rx_credit);
    if ($isunknown(xr_tx_valid))
      unknown({copy, "xr_tx_valid"}, xr_tx_valid);
    if (xr_tx_valid === 1'b1 && $isunknown(xr_tx_data))
      unknown({copy, "xr_tx_data"}, xr_tx_data);
    if ($isunknown(xr_rx_credit))
      unknown({copy, "xr_rx_credit"}, xr_rx_credit);
    if ($isunknown(stat))
      unknown({copy, "stat_busy, stat_frame_done, stat_stall"}, stat);
  endfunction

  always @(negedge clk)
    if (checking && cycle >= check_from) begin
      checked_cycles++;
      check_top();
      check_copy(0, dut.u_strip0.pix_ready, dut.u_strip0.prior_ready, dut.u_strip0.post_valid,
                 {dut.u_strip0.post_sof, dut.u_strip0.post_eol, dut.u_strip0.post_data},
                 dut.u_strip0.xl_tx_valid, dut.u_strip0.xl_tx_data, dut.u_strip0.xl_rx_credit,
                 dut.u_strip0.xr_tx_valid, dut.u_strip0.xr_tx_data, dut.u_strip0.xr_rx_credit,
                 {dut.u_strip0.stat_busy, dut.u_strip0.stat_frame_done, dut.u_strip0.stat_stall});
      check_copy(1, dut.u_strip1.pix_ready, dut.u_strip1.prior_ready, dut.u_strip1.post_valid,
                 {dut.u_strip1.post_sof, dut.u_strip1.post_eol, dut.u_strip1.post_data},
                 dut.u_strip1.xl_tx_valid, dut.u_strip1.xl_tx_data, dut.u_strip1.xl_rx_credit,
                 dut.u_strip1.xr_tx_valid, dut.u_strip1.xr_tx_data, dut.u_strip1.xr_rx_credit,
                 {dut.u_strip1.stat_busy, dut.u_strip1.stat_frame_done, dut.u_strip1.stat_stall});
      check_copy(2, dut.u_strip2.pix_ready, dut.u_strip2.prior_ready, dut.u_strip2.post_valid,
                 {dut.u_strip2.post_sof, dut.u_strip2.post_eol, dut.u_strip2.post_data},
                 dut.u_strip2.xl_tx_valid, dut.u_strip2.xl_tx_data, dut.u_strip2.xl_rx_credit,
                 dut.u_strip2.xr_tx_valid, dut.u_strip2.xr_tx_data, dut.u_strip2.xr_rx_credit,
                 {dut.u_strip2.stat_busy, dut.u_strip2.stat_frame_done, dut.u_strip2.stat_stall});
      check_copy(3, dut.u_strip3.pix_ready, dut.u_strip3.prior_ready, dut.u_strip3.post_valid,
                 {dut.u_strip3.post_sof, dut.u_strip3.post_eol, dut.u_strip3.post_data},
                 dut.u_strip3.xl_tx_valid, dut.u_strip3.xl_tx_data, dut.u_strip3.xl_rx_credit,
                 dut.u_strip3.xr_tx_valid, dut.u_strip3.xr_tx_data, dut.u_strip3.xr_rx_credit,
                 {dut.u_strip3.stat_busy, dut.u_strip3.stat_frame_done, dut.u_strip3.stat_stall});
    end

  // input streams, driven between edges
  bit streaming = 0;
  int pix_taken = 0;
  int prior_taken = 0;

  always @(posedge clk) begin
    if (s_pix_tvalid && s_pix_tready === 1'b1)
      pix_taken <= pix_taken + 1;
    if (s_prior_tvalid && s_prior_tready === 1'b1)
      prior_taken <= prior_taken + 1;
  end

  always @(negedge clk) begin
    s_pix_tvalid = streaming && pix_taken < pix_count;
    {s_pix_tuser, s_pix_tlast, s_pix_tdata} = s_pix_tvalid ? pix_mem[pix_taken][129:0] : '0;
    s_prior_tvalid = streaming && prior_taken < block_count;
    {s_prior_tuser, s_prior_tlast, s_prior_tdata} = s_prior_tvalid ? prior_mem[prior_taken][129:0] : '0;
  end

  // posterior stream, compared beat by beat, with random stops
  int post_seen = 0;

  always @(negedge clk)
    m_post_tready = $urandom_range(0, 4) != 0;

  always @(posedge clk)
    if (m_post_tvalid === 1'b1 && m_post_tready) begin
      if (post_seen >= block_count) begin
        errors++;
        $display("XRESET error: posterior beat %0d beyond the frame", post_seen);
      end else if ({m_post_tuser, m_post_tlast, m_post_tdata} !== post_mem[post_seen][129:0]) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("XRESET error: posterior beat %0d is %h, expected %h", post_seen,
                   {m_post_tuser, m_post_tlast, m_post_tdata}, post_mem[post_seen][129:0]);
      end
      post_seen <= post_seen + 1;
    end

  // register access, one request at a time
  task automatic axil_step();
    do
      @(negedge clk);
    while (axil_clk !== 1'b0);
  endtask

  task automatic axil_write(logic [7:0] address, logic [31:0] data);
    int waited;
    axil_step();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) begin
      axil_step();
      waited++;
      if (waited > 100)
        $fatal(1, "XRESET FAIL: write to 0x%h not accepted", address);
    end
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1) begin
      axil_step();
      waited++;
      if (waited > 100)
        $fatal(1, "XRESET FAIL: no response to the write to 0x%h", address);
    end
  endtask

  task automatic axil_read(logic [7:0] address, output logic [31:0] data);
    int waited;
    axil_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      axil_step();
      waited++;
      if (waited > 100)
        $fatal(1, "XRESET FAIL: read of 0x%h not accepted", address);
    end
    axil_step();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) begin
      axil_step();
      waited++;
      if (waited > 100)
        $fatal(1, "XRESET FAIL: no response to the read of 0x%h", address);
    end
    data = s_axil_rdata;
  endtask

  // watchdog
  longint budget;

  always @(posedge clk)
    if (budget > 0 && cycle > budget) begin
      summary();
      $fatal(1, "XRESET FAIL: the frame did not finish by cycle %0d (%0d of %0d posterior beats)",
             budget, post_seen, block_count);
    end

  // four-state probe: never driven, so unknown only where the simulator has four states
  logic probe;

  logic [31:0] frame_count;

  initial begin
    load_case();
    if (!$isunknown(probe))
      $fatal(1, "XRESET FAIL: this simulator has two states, so unknown values cannot be seen");
    void'($value$plusargs("check_from=%d", check_from));
    budget = RESET_CYCLES + IDLE_CYCLES + 2000 + 1000 * (height + 8);
    checking = 1;

    // both resets with the clocks running
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    axil_step();
    axil_rst_n = 1'b1;
    repeat (IDLE_CYCLES)
      @(negedge clk);

    // registers, then the frame while the rings may still be clearing
    axil_write(8'h08, cfg_words[1]);
    axil_write(8'h0C, cfg_words[2]);
    axil_write(8'h10, cfg_words[3]);
    axil_write(8'h14, cfg_words[4]);
    axil_write(8'h18, cfg_words[5]);
    axil_write(8'h00, 32'h1);
    $display("XRESET frame presented at cycle %0d", cycle);
    streaming = 1;

    wait (post_seen == block_count);
    $display("XRESET last posterior beat at cycle %0d", cycle);
    repeat (TAIL_CYCLES)
      @(negedge clk);
    axil_read(8'h1C, frame_count);
    if (frame_count !== 32'd1) begin
      errors++;
      $display("XRESET error: FRAME_COUNT reads %h after the frame", frame_count);
    end
    if (pix_taken != pix_count || prior_taken != block_count) begin
      errors++;
      $display("XRESET error: %0d of %0d pixel beats and %0d of %0d prior beats taken",
               pix_taken, pix_count, prior_taken, block_count);
    end

    summary();
    if (unknown_count > 0)
      $fatal(1, "XRESET FAIL: first unknown output at cycle %0d", first_unknown);
    if (errors > 0)
      $fatal(1, "XRESET FAIL");
    $display("XRESET PASS");
    $finish;
  end

endmodule
