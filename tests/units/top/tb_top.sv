module tb_top;

  localparam integer HEIGHT = 8;
  localparam integer FRAMES = 2;
  localparam integer PIX_BEATS = (HEIGHT + 6) * 240;
  localparam integer PRIOR_BEATS = HEIGHT / 2 * 240;
  localparam integer POST_BEATS = HEIGHT / 2 * 240;

  reg          clk = 1'b0;
  reg          axil_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          axil_rst_n = 1'b0;
  reg  [127:0] s_pix_tdata = 128'd0;
  reg          s_pix_tvalid = 1'b0;
  reg          s_pix_tuser = 1'b0;
  reg  [127:0] s_prior_tdata = 128'd0;
  reg          s_prior_tvalid = 1'b0;
  reg          s_prior_tuser = 1'b0;
  reg          m_post_tready = 1'b0;
  reg  [7:0]   awaddr = 8'd0;
  reg          awvalid = 1'b0;
  reg  [31:0]  wdata = 32'd0;
  reg  [3:0]   wstrb = 4'd0;
  reg          wvalid = 1'b0;
  reg          bready = 1'b0;
  reg  [7:0]   araddr = 8'd0;
  reg          arvalid = 1'b0;
  reg          rready = 1'b0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg          scan_clk1 = 1'b0;
  reg          scan_clk2 = 1'b0;
  reg          scan_clk3 = 1'b0;
  reg  [31:0]  scan_in = 32'd0;

  wire         s_pix_tready;
  wire         s_prior_tready;
  wire [127:0] m_post_tdata;
  wire         m_post_tvalid;
  wire         m_post_tlast;
  wire         m_post_tuser;
  wire         awready;
  wire         wready;
  wire [1:0]   bresp;
  wire         bvalid;
  wire         arready;
  wire [31:0]  rdata;
  wire [1:0]   rresp;
  wire         rvalid;
  wire         irq;
  wire [31:0]  scan_out;

  // the register clock is the core clock divided by two, with aligned rising edges
  always #1 clk = !clk;

  initial begin
    #1;
    forever begin
      axil_clk = 1'b1;
      #2;
      axil_clk = 1'b0;
      #2;
    end
  end

  ofe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tlast(1'b0),
    .s_pix_tuser(s_pix_tuser),
    .s_prior_tdata(s_prior_tdata),
    .s_prior_tvalid(s_prior_tvalid),
    .s_prior_tready(s_prior_tready),
    .s_prior_tlast(1'b0),
    .s_prior_tuser(s_prior_tuser),
    .m_post_tdata(m_post_tdata),
    .m_post_tvalid(m_post_tvalid),
    .m_post_tready(m_post_tready),
    .m_post_tlast(m_post_tlast),
    .m_post_tuser(m_post_tuser),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_bresp(bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer errors = 0;

  task automatic fail(input [8*64-1:0] what, input integer got, input integer want);
    begin
      errors = errors + 1;
      $display("FAIL %0s: got %0d, expected %0d at %0t", what, got, want, $time);
    end
  endtask

  // stream contents
  function automatic [7:0] pixel(input integer frame, input integer row, input integer column, input integer lane);
    pixel = (frame * 71 + row * 37 + column * 11 + lane * 151 + column / 256) % 256;
  endfunction

  function automatic [127:0] pixel_word(input integer frame, input integer row, input integer word);
    integer j;
    begin
      for (j = 0; j < 8; j = j + 1) begin
        pixel_word[8 * j +: 8] = pixel(frame, row, 8 * word + j, 0);
        pixel_word[64 + 8 * j +: 8] = pixel(frame, row, 8 * word + j, 1);
      end
    end
  endfunction

  function automatic [127:0] prior_word(input integer frame, input integer row, input integer word);
    prior_word = {frame[7:0], row[11:0], word[11:0], 32'h13572468 * (row + 3) + word * 977 + frame, 32'hFEDC0000 + row * 240 + word, 32'h0BADF00D ^ (word << 7)};
  endfunction

  function automatic integer signed12(input [11:0] value);
    signed12 = value[11] ? value - 4096 : value;
  endfunction

  function automatic integer floor_half(input integer sum);
    floor_half = (sum - (sum & 1)) / 2;
  endfunction

  function automatic [31:0] block_mean(input [31:0] upper, input [31:0] lower);
    integer u;
    integer v;
    integer code;
    begin
      u = floor_half(signed12(upper[11:0]) + signed12(lower[11:0]));
      v = floor_half(signed12(upper[23:12]) + signed12(lower[23:12]));
      code = (upper[31:24] + lower[31:24]) / 2;
      block_mean = {code[7:0], v[11:0], u[11:0]};
    end
  endfunction

  // the model copy sends its current-row pixel word XOR its prior word
  function automatic [127:0] copy_word(input integer frame, input integer row, input integer word);
    copy_word = pixel_word(frame, row + 6, word) ^ prior_word(frame, row / 2, word);
  endfunction

  function automatic [127:0] expected_beat(input integer frame, input integer block_row, input integer word);
    integer j;
    reg [127:0] upper;
    reg [127:0] lower;
    begin
      upper = copy_word(frame, 2 * block_row, word);
      lower = copy_word(frame, 2 * block_row + 1, word);
      for (j = 0; j < 4; j = j + 1)
        expected_beat[32 * j +: 32] = block_mean(upper[32 * j +: 32], lower[32 * j +: 32]);
    end
  endfunction

  // sources, with beats ahead of the first tuser that must be dropped
  integer pix_sent = -37;
  integer prior_sent = -5;
  integer pix_total = PIX_BEATS * FRAMES;
  integer prior_total = PRIOR_BEATS * FRAMES;
  reg     pix_taken = 1'b1;
  reg     prior_taken = 1'b1;

  always @(posedge clk) begin
    pix_taken = !s_pix_tvalid || s_pix_tready;
    prior_taken = !s_prior_tvalid || s_prior_tready;
    if (s_pix_tvalid && s_pix_tready)
      pix_sent = pix_sent + 1;
    if (s_prior_tvalid && s_prior_tready)
      prior_sent = prior_sent + 1;
  end

  always @(negedge clk) begin
    if (pix_taken) begin
      s_pix_tvalid = pix_sent < pix_total && ($urandom % 100) < 80;
      s_pix_tuser = pix_sent >= 0 && pix_sent % PIX_BEATS == 0;
      s_pix_tdata = pix_sent < 0 ? {4{32'hDEADBEEF}} : pixel_word(pix_sent / PIX_BEATS, pix_sent % PIX_BEATS / 240, pix_sent % 240);
    end
    if (prior_taken) begin
      s_prior_tvalid = prior_sent < prior_total && ($urandom % 100) < 80;
      s_prior_tuser = prior_sent >= 0 && prior_sent % PRIOR_BEATS == 0;
      s_prior_tdata = prior_sent < 0 ? {4{32'hDEADBEEF}} : prior_word(prior_sent / PRIOR_BEATS, prior_sent % PRIOR_BEATS / 240, prior_sent % 240);
    end
  end

  // posterior sink with a long stall
  integer received = 0;
  integer stall_until = 0;

  always @(negedge clk)
    m_post_tready = $time / 2 >= stall_until && ($urandom % 100) < 70;

  always @(posedge clk) begin
    if (m_post_tvalid && m_post_tready) begin
      if (received >= POST_BEATS * FRAMES)
        fail("extra posterior beat", received, POST_BEATS * FRAMES);
      else if (m_post_tdata !== expected_beat(received / POST_BEATS, received % POST_BEATS / 240, received % 240))
        fail("posterior beat", received, received);
      if (m_post_tuser !== (received % POST_BEATS == 0) || m_post_tlast !== (received % 240 == 239))
        fail("posterior flags", received, received);
      received = received + 1;
    end
  end

  // exchange relays take one cycle, and the outer links stay quiet
  integer since_reset = 0;

  always @(posedge clk)
    since_reset = rst_n ? since_reset + 1 : 0;

  always @(posedge clk) begin
    if (since_reset > 8 && (dut.u_strip0.xl_rx_valid !== 1'b0 || dut.u_strip3.xr_rx_valid !== 1'b0))
      fail("outer link valid", 1, 0);
  end

  reg [3:0] right_tx_before = 4'd0;

  always @(posedge clk) begin
    if (since_reset > 8 && (dut.u_strip1.xl_rx_valid !== right_tx_before[0] || dut.u_strip2.xl_rx_valid !== right_tx_before[1] || dut.u_strip3.xl_rx_valid !== right_tx_before[2]))
      fail("relay latency", 0, 1);
    right_tx_before = {1'b0, dut.u_strip2.xr_tx_valid, dut.u_strip1.xr_tx_valid, dut.u_strip0.xr_tx_valid};
  end

  // register access on the register clock
  task automatic axi_write(input [7:0] address, input [31:0] data);
    begin
      @(negedge axil_clk);
      awaddr = address;
      wdata = data;
      wstrb = 4'hF;
      awvalid = 1'b1;
      wvalid = 1'b1;
      @(posedge axil_clk);
      while (!awready)
        @(posedge axil_clk);
      @(negedge axil_clk);
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b1;
      while (!bvalid)
        @(negedge axil_clk);
      @(negedge axil_clk);
      bready = 1'b0;
    end
  endtask

  integer read_cycle = 0;

  task automatic axi_read(input [7:0] address, output [31:0] data);
    begin
      @(negedge axil_clk);
      araddr = address;
      arvalid = 1'b1;
      @(posedge axil_clk);
      while (!arready)
        @(posedge axil_clk);
      read_cycle = $time / 2;
      @(negedge axil_clk);
      arvalid = 1'b0;
      rready = 1'b1;
      while (!rvalid)
        @(negedge axil_clk);
      data = rdata;
      @(negedge axil_clk);
      rready = 1'b0;
    end
  endtask

  // copy status against STATUS and FRAME_COUNT, read in turn while the
  // frames run; the bench holds copy 3's last column of frame 1 back
  localparam integer COPY_START_CYCLES = 240;
  localparam integer HELD_COLUMNS = 1500;

  integer start_floor [0:FRAMES-1];
  integer rises [0:3];
  reg [3:0] previous_busy = 4'd0;
  reg [3:0] armed = 4'd0;
  integer copies_done = 0;
  integer last_frame_read = -1;
  integer copy3_late_reads = 0;
  integer copy3_done_cycle = -1;
  reg [31:0] stall3_at_end;

  task automatic watch_copies;
    reg [31:0] status;
    reg [31:0] count;
    reg [31:0] copies;
    reg [31:0] stall3;
    integer k;
    integer tries;
    integer status_cycle;
    begin
      for (k = 0; k < 4; k = k + 1)
        rises[k] = 0;
      for (k = 1; k < FRAMES; k = k + 1)
        start_floor[k] = 0;
      tries = 0;
      while (copies_done < FRAMES && tries < 20000) begin
        tries = tries + 1;
        axi_read(8'h04, status);
        status_cycle = read_cycle;
        axi_read(8'h1C, count);
        if (count + 1 < FRAMES)
          start_floor[count + 1] = read_cycle;
        if (count == FRAMES && last_frame_read < 0) begin
          last_frame_read = read_cycle;
          axi_read(8'h38, stall3_at_end);
        end
        axi_read(8'h28, copies);
        if (copies & 32'hFFFFF0F0)
          fail("COPY_STATUS reserved bits", copies, 0);
        for (k = 0; k < 4; k = k + 1) begin
          if (copies[k] && !previous_busy[k]) begin
            if (rises[k] >= FRAMES)
              fail("COPY_BUSY rose more often than frames were sent", k, rises[k]);
            else if (read_cycle - start_floor[rises[k]] <= COPY_START_CYCLES)
              fail("COPY_BUSY rise after the frame could start", read_cycle - start_floor[rises[k]], COPY_START_CYCLES + 1);
            rises[k] = rises[k] + 1;
          end
          if (armed[k] && !copies[k] && !copies[8 + k])
            fail("copy neither busy nor done after a busy read", k, copies);
          armed[k] = copies[k] && !copies[8 + k];
        end
        previous_busy = copies[3:0];

        // copy 3 still busy after the frame end, with BUSY low, and its
        // held columns counted as stalls
        if (last_frame_read >= 0 && copy3_done_cycle < 0) begin
          if (copies[11]) begin
            copy3_done_cycle = read_cycle;
          end else begin
            if (!copies[3])
              fail("COPY_BUSY bit 3 after the last frame end", copies, 32'h8);
            if (status[0] && status_cycle > last_frame_read)
              fail("BUSY while copy 3 finishes", status, 0);
            copy3_late_reads = copy3_late_reads + 1;
          end
        end

        if (copies[11:8] == 4'hF) begin
          if (copies[3:0] != 4'h0)
            fail("COPY_BUSY once COPY_DONE reads 0xF", copies, 32'hF00);
          copies_done = copies_done + 1;
          axi_write(8'h28, 32'h00000F00);
          axi_read(8'h28, copies);
          if (copies[11:8] != 4'h0)
            fail("COPY_DONE after the clear", copies, 0);
        end
      end
      if (copies_done != FRAMES)
        fail("frames with every COPY_DONE bit seen", copies_done, FRAMES);
      if (copy3_late_reads < 10)
        fail("reads with copy 3 busy after the frame end", copy3_late_reads, 10);
      axi_read(8'h38, stall3);
      $display("copy 3: %0d reads busy after the frame end, STALL_CYCLES3 grew by %0d meanwhile",
               copy3_late_reads, stall3 - stall3_at_end);
      if (stall3 - stall3_at_end < HELD_COLUMNS / 4)
        fail("STALL_CYCLES3 growth after the frame end", stall3 - stall3_at_end, HELD_COLUMNS / 4);
    end
  endtask

  reg [31:0] value;
  reg [31:0] chain;
  integer    guard;
  integer    step;
  integer    stall_model [0:3];

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    axi_read(8'h24, value);
    if (value !== 32'h4F464531)
      fail("ID", value, 32'h4F464531);
    axi_write(8'h08, HEIGHT);
    dut.u_strip3.delayed_frame = FRAMES - 1;
    dut.u_strip3.last_column_delay = HELD_COLUMNS;
    start_floor[0] = $time / 2;
    axi_write(8'h00, 32'h3);

    // frames run while the sink stalls once for longer than a block row
    fork
      watch_copies;
      begin
        wait (received >= 100);
        stall_until = $time / 2 + 3000;
        guard = 0;
        while (received < POST_BEATS * FRAMES && guard < 400000) begin
          @(negedge clk);
          guard = guard + 1;
        end
      end
    join
    if (received != POST_BEATS * FRAMES)
      fail("posterior beats", received, POST_BEATS * FRAMES);
    repeat (20) @(negedge clk);

    // every stall cycle of every copy counted, and no count moves while idle
    axi_read(8'h28, value);
    if (value !== 32'h0)
      fail("COPY_STATUS after the frames", value, 0);
    for (step = 0; step < 4; step = step + 1) begin
      axi_read(8'h2C + 4 * step, value);
      stall_model[step] = step == 0 ? dut.u_strip0.stall_cycles : step == 1 ? dut.u_strip1.stall_cycles
                        : step == 2 ? dut.u_strip2.stall_cycles : dut.u_strip3.stall_cycles;
      if (value !== stall_model[step] || value == 0)
        fail("STALL_CYCLES against the copy's stall cycles", value, stall_model[step]);
    end
    repeat (200) @(negedge clk);
    for (step = 0; step < 4; step = step + 1) begin
      axi_read(8'h2C + 4 * step, value);
      if (value !== stall_model[step])
        fail("STALL_CYCLES while idle", value, stall_model[step]);
    end
    if (dut.u_strip0.done_pulses != FRAMES || dut.u_strip3.done_pulses != FRAMES)
      fail("done pulses of the behavioural copies", dut.u_strip3.done_pulses, FRAMES);

    axi_read(8'h04, value);
    if (value !== 32'h2)
      fail("STATUS after the frames", value, 2);
    axi_read(8'h1C, value);
    if (value !== FRAMES)
      fail("FRAME_COUNT", value, FRAMES);
    axi_read(8'h20, value);
    if (value < POST_BEATS || value > 200000)
      fail("FRAME_CYCLES", value, POST_BEATS);
    if (!irq)
      fail("irq", 0, 1);
    axi_write(8'h04, 32'h2);
    axi_read(8'h04, value);
    if (value !== 32'h0 || irq)
      fail("FRAME_DONE clear", value, 0);

    // scan heads and tails: two core cycles from pin to pin
    for (step = 0; step < 8; step = step + 1) begin
      @(negedge clk);
      scan_in = $urandom;
      chain = scan_in;
      @(negedge clk);
      @(negedge clk);
      if (scan_out !== {chain[31:4], 4'd0})
        fail("scan hop", scan_out, chain);
    end

    // copies 1 to 3 take their shift clocks in shift only
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk2 = 1'b1;
    #0.5;
    if (dut.u_strip2.clk !== 1'b1 || dut.u_strip1.clk !== 1'b0 || dut.u_strip0.clk !== clk)
      fail("shift clocks", dut.u_strip2.clk, 1);
    scan_en = 1'b0;
    #0.1;
    if (dut.u_strip2.clk !== clk)
      fail("capture clock", dut.u_strip2.clk, clk);
    test_mode = 1'b0;
    scan_clk2 = 1'b0;

    if (errors != 0)
      $fatal(1, "tb_top: %0d errors", errors);
    $display("tb_top: PASS (%0d frames, %0d posterior beats)", FRAMES, received);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tb_top: timeout");
  end

endmodule
