module tb_regs;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [7:0]  awaddr = 8'd0;
  reg         awvalid = 1'b0;
  reg  [31:0] wdata = 32'd0;
  reg  [3:0]  wstrb = 4'd0;
  reg         wvalid = 1'b0;
  reg         bready = 1'b0;
  reg  [7:0]  araddr = 8'd0;
  reg         arvalid = 1'b0;
  reg         rready = 1'b0;
  reg         busy = 1'b0;
  reg  [31:0] frame_count = 32'd0;
  reg  [31:0] frame_cycles = 32'd0;
  reg         frame_done_event = 1'b0;
  reg  [3:0]  copy_busy = 4'd0;
  reg  [3:0]  copy_done_event = 4'd0;
  reg  [127:0] stall_counts = 128'd0;

  wire        awready;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;
  wire        irq;
  wire        enable;
  wire [10:0] frame_height;
  wire [18:0] det_threshold;
  wire [18:0] meas_noise;
  wire [18:0] process_noise;
  wire [7:0]  hole_var;

  integer errors = 0;
  integer write_accepts = 0;
  integer read_accepts = 0;
  integer last_write_edge = -1;
  integer last_read_edge = -1;
  integer edge_count = 0;
  integer copy_event_edge = -1;

  always #1 clk = !clk;

  ofe_regs dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .enable(enable),
    .frame_height(frame_height),
    .det_threshold(det_threshold),
    .meas_noise(meas_noise),
    .process_noise(process_noise),
    .hole_var(hole_var),
    .busy(busy),
    .frame_count(frame_count),
    .frame_cycles(frame_cycles),
    .frame_done_event(frame_done_event),
    .copy_busy(copy_busy),
    .copy_done_event(copy_done_event),
    .stall_counts(stall_counts)
  );

  task automatic fail(input [8*64-1:0] what, input [31:0] got, input [31:0] want);
    begin
      errors = errors + 1;
      $display("FAIL %0s: got %h, expected %h at %0t", what, got, want, $time);
    end
  endtask

  // protocol rules seen at every edge
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (awready !== wready)
      fail("awready and wready differ", {31'd0, awready}, {31'd0, wready});
    if (awready && !(awvalid && wvalid))
      fail("write ready without both valids", 0, 1);
    if (awready && bvalid)
      fail("write accepted with a response waiting", 1, 0);
    if (arready && rvalid)
      fail("read accepted with a response waiting", 1, 0);
    if (bvalid && bresp != 2'b00)
      fail("bresp", {30'd0, bresp}, 0);
    if (rvalid && rresp != 2'b00)
      fail("rresp", {30'd0, rresp}, 0);
    if (!rst_n && (awready || arready || bvalid || rvalid) && edge_count > 2)
      fail("handshake active in reset", 1, 0);
    if (awready && awvalid && wvalid) begin
      write_accepts = write_accepts + 1;
      last_write_edge = edge_count;
    end
    if (arready && arvalid) begin
      read_accepts = read_accepts + 1;
      last_read_edge = edge_count;
    end
    if (copy_done_event != 4'd0)
      copy_event_edge = edge_count;
  end

  task automatic axi_write(input [7:0] address, input [31:0] data, input [3:0] strobe);
    begin
      @(negedge clk);
      awaddr = address;
      wdata = data;
      wstrb = strobe;
      awvalid = 1'b1;
      wvalid = 1'b1;
      @(posedge clk);
      while (!awready)
        @(posedge clk);
      @(negedge clk);
      awvalid = 1'b0;
      wvalid = 1'b0;
      awaddr = 8'hxx;
      wdata = 32'hxxxxxxxx;
      bready = 1'b1;
      while (!bvalid)
        @(negedge clk);
      @(negedge clk);
      bready = 1'b0;
    end
  endtask

  task automatic axi_read(input [7:0] address, output [31:0] data);
    begin
      @(negedge clk);
      araddr = address;
      arvalid = 1'b1;
      @(posedge clk);
      while (!arready)
        @(posedge clk);
      @(negedge clk);
      arvalid = 1'b0;
      araddr = 8'hxx;
      rready = 1'b1;
      while (!rvalid)
        @(negedge clk);
      data = rdata;
      @(negedge clk);
      rready = 1'b0;
    end
  endtask

  task automatic expect_read(input [7:0] address, input [31:0] want);
    reg [31:0] value;
    begin
      axi_read(address, value);
      if (value !== want)
        fail("read", value, want);
    end
  endtask

  task automatic check_reset_values;
    begin
      expect_read(8'h00, 32'h0);
      expect_read(8'h04, 32'h0);
      expect_read(8'h08, 32'd1080);
      expect_read(8'h0C, 32'h24800);
      expect_read(8'h10, 32'h1F000);
      expect_read(8'h14, 32'h1C800);
      expect_read(8'h18, 32'hA0);
      expect_read(8'h1C, 32'h0);
      expect_read(8'h20, 32'h0);
      expect_read(8'h24, 32'h4F464531);
      expect_read(8'h28, 32'h0);
      expect_read(8'h2C, 32'h0);
      expect_read(8'h30, 32'h0);
      expect_read(8'h34, 32'h0);
      expect_read(8'h38, 32'h0);
    end
  endtask

  // one register clock cycle, as the stretched event arrives
  task automatic pulse_copy(input [3:0] copies);
    begin
      @(negedge clk);
      copy_done_event = copies;
      @(negedge clk);
      copy_done_event = 4'd0;
    end
  endtask

  // cycles from presenting a write to awready, for placing events around the accepting edge
  integer write_latency;

  task automatic measure_write_latency;
    begin
      @(negedge clk);
      awaddr = 8'h18;
      wdata = 32'h5A;
      wstrb = 4'hF;
      awvalid = 1'b1;
      wvalid = 1'b1;
      write_latency = 0;
      while (!awready) begin
        @(negedge clk);
        write_latency = write_latency + 1;
      end
      @(negedge clk);
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b1;
      while (!bvalid)
        @(negedge clk);
      @(negedge clk);
      bready = 1'b0;
    end
  endtask

  // a clear of every COPY_DONE bit with a done event of one copy at the
  // accepting edge plus offset
  task automatic clear_against_event(input integer offset, input [3:0] copies, input [3:0] left);
    integer step;
    begin
      @(negedge clk);
      awaddr = 8'h28;
      wdata = 32'h00000F00;
      wstrb = 4'b0010;
      awvalid = 1'b1;
      wvalid = 1'b1;
      for (step = 0; step < write_latency + 2; step = step + 1) begin
        copy_done_event = (step == write_latency + offset) ? copies : 4'd0;
        @(negedge clk);
        if (step >= write_latency) begin
          awvalid = 1'b0;
          wvalid = 1'b0;
        end
      end
      copy_done_event = 4'd0;
      bready = 1'b1;
      while (!bvalid)
        @(negedge clk);
      @(negedge clk);
      bready = 1'b0;
      if (copy_event_edge - last_write_edge !== offset)
        fail("event placed against the clearing edge", copy_event_edge - last_write_edge, offset);
      expect_read(8'h28, {20'd0, left, 8'd0});
    end
  endtask

  task automatic pulse_done;
    begin
      @(negedge clk);
      frame_done_event = 1'b1;
      @(negedge clk);
      frame_done_event = 1'b0;
    end
  endtask

  reg [31:0] value;
  integer    cycle;
  integer    accepts_before;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // reset values and unmapped space
    check_reset_values;
    expect_read(8'h3C, 32'h0);
    expect_read(8'hFC, 32'h0);
    expect_read(8'h01, 32'h0);
    axi_write(8'h3C, 32'hFFFFFFFF, 4'hF);
    expect_read(8'h3C, 32'h0);

    // field widths
    axi_write(8'h00, 32'hFFFFFFFF, 4'hF);
    expect_read(8'h00, 32'h3);
    if (!enable)
      fail("enable output", 0, 1);
    axi_write(8'h08, 32'hFFFFFFFF, 4'hF);
    expect_read(8'h08, 32'h7FE);
    axi_write(8'h0C, 32'hFFFFFFFF, 4'hF);
    expect_read(8'h0C, 32'h7FFFF);
    axi_write(8'h10, 32'h12345678, 4'hF);
    expect_read(8'h10, 32'h45678);
    axi_write(8'h14, 32'h0001ABCD, 4'hF);
    expect_read(8'h14, 32'h1ABCD);
    axi_write(8'h18, 32'hFFFFFF5A, 4'hF);
    expect_read(8'h18, 32'h5A);
    if (meas_noise !== 19'h45678 || process_noise !== 19'h1ABCD || hole_var !== 8'h5A || det_threshold !== 19'h7FFFF)
      fail("field outputs", {13'd0, meas_noise}, 32'h45678);
    if (frame_height !== 11'h7FE)
      fail("frame height output", {21'd0, frame_height}, 32'h7FE);

    // byte strobes
    axi_write(8'h0C, 32'h00000000, 4'b0010);
    expect_read(8'h0C, 32'h700FF);
    axi_write(8'h0C, 32'h00055555, 4'b0101);
    expect_read(8'h0C, 32'h50055);
    axi_write(8'h00, 32'h0, 4'b0000);
    expect_read(8'h00, 32'h3);

    // read-only registers ignore writes
    busy = 1'b1;
    frame_count = 32'hCAFE0001;
    frame_cycles = 32'h00012345;
    axi_write(8'h1C, 32'h0, 4'hF);
    axi_write(8'h20, 32'h0, 4'hF);
    axi_write(8'h24, 32'h0, 4'hF);
    expect_read(8'h1C, 32'hCAFE0001);
    expect_read(8'h20, 32'h00012345);
    expect_read(8'h24, 32'h4F464531);
    expect_read(8'h04, 32'h1);
    axi_write(8'h04, 32'h1, 4'hF);
    expect_read(8'h04, 32'h1);
    busy = 1'b0;

    // frame done, interrupt and clearing
    axi_write(8'h00, 32'h1, 4'hF);
    pulse_done;
    expect_read(8'h04, 32'h2);
    if (irq)
      fail("irq without IRQ_ENABLE", 1, 0);
    axi_write(8'h00, 32'h3, 4'hF);
    @(negedge clk);
    if (!irq)
      fail("irq with IRQ_ENABLE", 0, 1);
    axi_write(8'h04, 32'h0, 4'hF);
    expect_read(8'h04, 32'h2);
    axi_write(8'h04, 32'h2, 4'hE);
    expect_read(8'h04, 32'h2);
    axi_write(8'h04, 32'h2, 4'h1);
    expect_read(8'h04, 32'h0);
    @(negedge clk);
    if (irq)
      fail("irq after clear", 1, 0);

    // a frame finishing at the clearing edge leaves FRAME_DONE set
    pulse_done;
    @(negedge clk);
    awaddr = 8'h04;
    wdata = 32'h2;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (!awready)
      @(negedge clk);
    frame_done_event = 1'b1;
    @(negedge clk);
    frame_done_event = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid)
      @(negedge clk);
    @(negedge clk);
    bready = 1'b0;
    expect_read(8'h04, 32'h2);
    if (!irq)
      fail("irq kept by the frame at the clearing edge", 0, 1);
    axi_write(8'h04, 32'h2, 4'hF);
    expect_read(8'h04, 32'h0);

    // read and write to one register at one edge: old value first
    axi_write(8'h18, 32'h11, 4'hF);
    @(negedge clk);
    awaddr = 8'h18;
    wdata = 32'h22;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 8'h18;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b0;
    while (!(awready && arready))
      @(negedge clk);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    if (last_read_edge != last_write_edge)
      fail("read and write not at one edge", last_read_edge, last_write_edge);
    if (!rvalid || rdata !== 32'h11)
      fail("read-first data", rdata, 32'h11);
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    bready = 1'b0;
    expect_read(8'h18, 32'h22);

    // a waiting write response blocks the next write
    @(negedge clk);
    awaddr = 8'h14;
    wdata = 32'h1;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (!awready)
      @(negedge clk);
    @(negedge clk);
    awaddr = 8'h14;
    wdata = 32'h2;
    accepts_before = write_accepts;
    for (cycle = 0; cycle < 20; cycle = cycle + 1)
      @(negedge clk);
    if (write_accepts != accepts_before)
      fail("write accepted while bvalid waits", write_accepts, accepts_before);
    bready = 1'b1;
    @(negedge clk);
    bready = 1'b0;
    while (!awready)
      @(negedge clk);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid)
      @(negedge clk);
    @(negedge clk);
    bready = 1'b0;
    expect_read(8'h14, 32'h2);

    // a waiting read response blocks the next read
    @(negedge clk);
    araddr = 8'h24;
    arvalid = 1'b1;
    while (!arready)
      @(negedge clk);
    @(negedge clk);
    accepts_before = read_accepts;
    for (cycle = 0; cycle < 20; cycle = cycle + 1)
      @(negedge clk);
    if (read_accepts != accepts_before + 0)
      fail("read accepted while rvalid waits", read_accepts, accepts_before);
    if (rdata !== 32'h4F464531)
      fail("held read data", rdata, 32'h4F464531);
    arvalid = 1'b0;
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    @(negedge clk);

    // copy status fields; COPY_BUSY and the counts are read-only
    copy_busy = 4'b1010;
    stall_counts = {32'hFFFFFFFF, 32'h80000001, 32'h00012345, 32'h00000007};
    expect_read(8'h28, 32'h0000000A);
    expect_read(8'h2C, 32'h00000007);
    expect_read(8'h30, 32'h00012345);
    expect_read(8'h34, 32'h80000001);
    expect_read(8'h38, 32'hFFFFFFFF);
    axi_write(8'h28, 32'hFFFFF0FF, 4'hF);
    expect_read(8'h28, 32'h0000000A);
    axi_write(8'h2C, 32'h0, 4'hF);
    axi_write(8'h30, 32'h0, 4'hF);
    axi_write(8'h34, 32'h0, 4'hF);
    axi_write(8'h38, 32'h0, 4'hF);
    expect_read(8'h2C, 32'h00000007);
    expect_read(8'h30, 32'h00012345);
    expect_read(8'h34, 32'h80000001);
    expect_read(8'h38, 32'hFFFFFFFF);
    copy_busy = 4'b0101;
    expect_read(8'h28, 32'h00000005);
    copy_busy = 4'b0000;

    // done events set their bits; W1C needs wstrb[1]
    pulse_copy(4'b0001);
    expect_read(8'h28, 32'h00000100);
    pulse_copy(4'b1110);
    expect_read(8'h28, 32'h00000F00);
    axi_write(8'h28, 32'h00000F00, 4'b0001);
    expect_read(8'h28, 32'h00000F00);
    axi_write(8'h28, 32'hFFFFFFFF, 4'b1101);
    expect_read(8'h28, 32'h00000F00);
    axi_write(8'h28, 32'h00000200, 4'b0010);
    expect_read(8'h28, 32'h00000D00);

    // FRAME_DONE and COPY_DONE clear apart, and only FRAME_DONE drives irq
    pulse_done;
    axi_write(8'h04, 32'h00000002, 4'hF);
    expect_read(8'h04, 32'h0);
    expect_read(8'h28, 32'h00000D00);
    axi_write(8'h00, 32'h3, 4'hF);
    @(negedge clk);
    if (irq)
      fail("irq from COPY_DONE", 1, 0);
    pulse_done;
    axi_write(8'h28, 32'h00000D00, 4'b0010);
    expect_read(8'h28, 32'h0);
    expect_read(8'h04, 32'h2);
    axi_write(8'h04, 32'h2, 4'h1);

    // a copy done event one edge before, at, and one edge after the clearing edge
    measure_write_latency;
    if (write_latency < 1)
      fail("write latency too short for an event before the edge", write_latency, 1);
    clear_against_event(-1, 4'b0010, 4'b0000);
    clear_against_event(0, 4'b0100, 4'b0100);
    clear_against_event(1, 4'b1000, 4'b1000);
    axi_write(8'h28, 32'h00000F00, 4'b0010);
    expect_read(8'h28, 32'h0);

    // a read and a clear of COPY_STATUS at one edge: old value first
    pulse_copy(4'b1111);
    @(negedge clk);
    awaddr = 8'h28;
    wdata = 32'h00000300;
    wstrb = 4'b0010;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 8'h28;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b0;
    while (!(awready && arready))
      @(negedge clk);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    if (last_read_edge != last_write_edge)
      fail("read and clear not at one edge", last_read_edge, last_write_edge);
    if (!rvalid || rdata !== 32'h00000F00)
      fail("read at the clearing edge", rdata, 32'h00000F00);
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    bready = 1'b0;
    expect_read(8'h28, 32'h00000C00);

    // register reset with copy events before, during and after it, and an
    // access in the first cycle after it; busy and counts follow their inputs
    pulse_copy(4'b0001);
    expect_read(8'h28, 32'h00000D00);
    copy_busy = 4'b0110;
    stall_counts = {32'd40, 32'd30, 32'd20, 32'd10};
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    copy_done_event = 4'b0010;
    @(negedge clk);
    copy_done_event = 4'b0000;
    rst_n = 1'b1;
    araddr = 8'h28;
    arvalid = 1'b1;
    while (!arready)
      @(negedge clk);
    @(negedge clk);
    arvalid = 1'b0;
    if (!rvalid || rdata !== 32'h00000006)
      fail("COPY_STATUS in the first cycle after reset", rdata, 32'h00000006);
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    expect_read(8'h2C, 32'd10);
    expect_read(8'h30, 32'd20);
    expect_read(8'h34, 32'd30);
    expect_read(8'h38, 32'd40);
    pulse_copy(4'b0100);
    expect_read(8'h28, 32'h00000406);
    copy_busy = 4'b0000;
    stall_counts = 128'd0;
    axi_write(8'h28, 32'h00000F00, 4'b0010);
    expect_read(8'h28, 32'h0);
    expect_read(8'h2C, 32'h0);
    expect_read(8'h30, 32'h0);
    expect_read(8'h34, 32'h0);
    expect_read(8'h38, 32'h0);

    // register reset alone in mid-traffic, then an access in the first cycle after it
    axi_write(8'h00, 32'h3, 4'hF);
    pulse_done;
    @(negedge clk);
    awaddr = 8'h0C;
    wdata = 32'h1;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 8'h10;
    arvalid = 1'b1;
    rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    repeat (6) @(negedge clk);
    if (irq || enable)
      fail("irq or enable in reset", {30'd0, irq, enable}, 0);
    rst_n = 1'b1;
    awaddr = 8'h08;
    wdata = 32'd100;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = 8'h08;
    arvalid = 1'b1;
    while (!(arready && awready))
      @(negedge clk);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    if (!rvalid || rdata !== 32'd1080 || !bvalid)
      fail("access in the first cycle after reset", rdata, 1080);
    rready = 1'b1;
    bready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    bready = 1'b0;
    expect_read(8'h08, 32'd100);
    axi_write(8'h08, 32'd1080, 4'hF);
    busy = 1'b0;
    frame_count = 0;
    frame_cycles = 0;
    check_reset_values;

    if (errors != 0)
      $fatal(1, "tb_regs: %0d errors", errors);
    $display("tb_regs: PASS (%0d writes, %0d reads)", write_accepts, read_accepts);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tb_regs: timeout");
  end

endmodule
