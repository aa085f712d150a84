module tb_frame_ctrl;

  localparam integer HEIGHT = 8;
  localparam integer PIX_BEATS = (HEIGHT + 6) * 240;
  localparam integer PRIOR_BEATS = HEIGHT / 2 * 240;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [127:0] pix_tdata = 128'd0;
  reg          pix_tvalid = 1'b0;
  reg          pix_tuser = 1'b0;
  reg  [127:0] prior_tdata = 128'd0;
  reg          prior_tvalid = 1'b0;
  reg          prior_tuser = 1'b0;
  reg          pix_write_ready = 1'b1;
  reg          prior_write_ready = 1'b1;
  reg          frame_end = 1'b0;
  reg          enable = 1'b0;
  reg  [10:0]  frame_height = HEIGHT;
  reg  [18:0]  det_threshold = 19'h11111;
  reg  [18:0]  meas_noise = 19'h22222;
  reg  [18:0]  process_noise = 19'h33333;
  reg  [7:0]   hole_var = 8'h44;

  wire         pix_tready;
  wire         prior_tready;
  wire         pix_write_valid;
  wire [127:0] pix_write_data;
  wire [7:0]   pix_write_word;
  wire         pix_write_first;
  wire         pix_write_last;
  wire         prior_write_valid;
  wire [127:0] prior_write_data;
  wire [7:0]   prior_write_word;
  wire         prior_write_first;
  wire         prior_write_last;
  wire [10:0]  cfg_frame_height;
  wire [18:0]  cfg_det_threshold;
  wire [18:0]  cfg_meas_noise;
  wire [18:0]  cfg_process_noise;
  wire [7:0]   cfg_hole_var;
  wire         busy;
  wire [31:0]  frame_count;
  wire [31:0]  frame_cycles;
  wire         frame_done;

  always #1 clk = !clk;

  ofe_frame_ctrl dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .s_pix_tdata(pix_tdata),
    .s_pix_tvalid(pix_tvalid),
    .s_pix_tready(pix_tready),
    .s_pix_tuser(pix_tuser),
    .s_prior_tdata(prior_tdata),
    .s_prior_tvalid(prior_tvalid),
    .s_prior_tready(prior_tready),
    .s_prior_tuser(prior_tuser),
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

  integer errors = 0;

  task automatic fail(input [8*64-1:0] what, input integer got, input integer want);
    begin
      errors = errors + 1;
      $display("FAIL %0s: got %0d, expected %0d at %0t", what, got, want, $time);
    end
  endtask

  // beat contents name the stream, the frame tag and the index
  function automatic [127:0] beat(input integer stream, input integer tag, input integer index);
    beat = {32'hBEA70000 + stream, 32'd0, tag[31:0], index[31:0]};
  endfunction

  // source queues, one beat per entry
  reg [128:0] pix_queue [0:32767];
  reg [128:0] prior_queue [0:32767];
  integer pix_put = 0;
  integer pix_get = 0;
  integer prior_put = 0;
  integer prior_get = 0;
  integer pix_rate = 100;
  integer prior_rate = 100;
  integer write_rate = 100;

  task automatic add_frame(input integer tag, input integer pix_junk, input integer prior_junk);
    integer i;
    begin
      tags[tag_put] = tag;
      tag_put = tag_put + 1;
      for (i = 0; i < pix_junk; i = i + 1) begin
        pix_queue[pix_put] = {1'b0, beat(1, tag + 100, i)};
        pix_put = pix_put + 1;
      end
      for (i = 0; i < PIX_BEATS; i = i + 1) begin
        pix_queue[pix_put] = {i == 0, beat(1, tag, i)};
        pix_put = pix_put + 1;
      end
      for (i = 0; i < prior_junk; i = i + 1) begin
        prior_queue[prior_put] = {1'b0, beat(2, tag + 100, i)};
        prior_put = prior_put + 1;
      end
      for (i = 0; i < PRIOR_BEATS; i = i + 1) begin
        prior_queue[prior_put] = {i == 0, beat(2, tag, i)};
        prior_put = prior_put + 1;
      end
    end
  endtask

  // sources: a beat stays on the pins until taken
  reg pix_taken = 1'b1;
  reg prior_taken = 1'b1;

  always @(posedge clk) begin
    pix_taken = !pix_tvalid || pix_tready;
    prior_taken = !prior_tvalid || prior_tready;
    if (pix_tvalid && pix_tready)
      pix_get = pix_get + 1;
    if (prior_tvalid && prior_tready)
      prior_get = prior_get + 1;
  end

  always @(negedge clk) begin
    if (pix_taken) begin
      pix_tvalid = pix_get < pix_put && ($urandom % 100) < pix_rate;
      {pix_tuser, pix_tdata} = pix_queue[pix_get];
    end
    if (prior_taken) begin
      prior_tvalid = prior_get < prior_put && ($urandom % 100) < prior_rate;
      {prior_tuser, prior_tdata} = prior_queue[prior_get];
    end
    pix_write_ready = ($urandom % 100) < write_rate;
    prior_write_ready = ($urandom % 100) < write_rate;
  end

  // expected writes
  integer tags [0:15];
  integer tag_put = 0;
  integer tag_get = 0;
  integer expect_tag = -1;
  integer pix_index = 0;
  integer prior_index = 0;
  integer pix_writes = 0;
  integer prior_writes = 0;
  integer start_time = 0;
  integer starts = 0;
  reg     pix_write;
  reg     prior_write;

  always @(posedge clk) begin
    pix_write = rst_n && pix_write_valid && pix_write_ready;
    prior_write = rst_n && prior_write_valid && prior_write_ready;
    if ((pix_write && pix_index == 0) != (prior_write && prior_index == 0))
      fail("streams did not start together", pix_index, prior_index);
    if (pix_write && pix_index == 0) begin
      starts = starts + 1;
      start_time = $time;
      expect_tag = tag_get < tag_put ? tags[tag_get] : -1;
      tag_get = tag_get + 1;
    end
    if (pix_write) begin
      if (pix_write_data !== beat(1, expect_tag, pix_index))
        fail("pixel beat", pix_write_data[31:0], pix_index);
      if (pix_write_word != pix_index % 240 || pix_write_first != (pix_index < 240) || pix_write_last != (pix_index % 240 == 239))
        fail("pixel position", pix_write_word, pix_index % 240);
      pix_index = pix_index + 1;
      pix_writes = pix_writes + 1;
      if (pix_index == PIX_BEATS)
        pix_index = 0;
    end
    if (prior_write) begin
      if (prior_write_data !== beat(2, expect_tag, prior_index))
        fail("prior beat", prior_write_data[31:0], prior_index);
      if (prior_write_word != prior_index % 240 || prior_write_first != (prior_index < 240) || prior_write_last != (prior_index % 240 == 239))
        fail("prior position", prior_write_word, prior_index % 240);
      prior_index = prior_index + 1;
      prior_writes = prior_writes + 1;
      if (prior_index == PRIOR_BEATS)
        prior_index = 0;
    end
  end

  // tready stays low through the reset and the ring initialization
  integer since_reset = 0;
  reg     initializing = 1'b1;

  always @(posedge clk) begin
    if (initializing && (pix_tready || prior_tready))
      fail("tready during initialization", since_reset, 256);
    if (!rst_n)
      since_reset = 0;
    else
      since_reset = since_reset + 1;
    initializing = !rst_n || since_reset < 256;
  end

  task automatic finish_frame(input integer tag, input integer extra);
    integer guard;
    integer end_time;
    integer count_before;
    begin
      guard = 0;
      while ((pix_index != 0 || prior_index != 0 || expect_tag != tag) && guard < 200000) begin
        @(negedge clk);
        guard = guard + 1;
      end
      if (guard >= 200000)
        fail("frame streams did not complete", tag, 0);
      repeat (extra) @(negedge clk);
      if (!busy)
        fail("busy before the frame end", 0, 1);
      count_before = frame_count;
      frame_end = 1'b1;
      end_time = $time;
      @(negedge clk);
      frame_end = 1'b0;
      if (busy)
        fail("busy after the frame end", 1, 0);
      if (frame_count != count_before + 1)
        fail("frame count", frame_count, count_before + 1);
      // frame_end follows the sending cycle by one
      if (frame_cycles != end_time / 2 - (start_time + 1) / 2 + 1)
        fail("frame cycles", frame_cycles, end_time / 2 - (start_time + 1) / 2 + 1);
      if (!frame_done)
        fail("frame done pulse", 0, 1);
      @(negedge clk);
      if (!frame_done)
        fail("frame done second cycle", 0, 1);
      @(negedge clk);
      if (frame_done)
        fail("frame done third cycle", 1, 0);
    end
  endtask

  integer pix_writes_before;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // frame 1: junk ahead of both tuser beats, ENABLE clear at first
    add_frame(1, 30, 7);
    repeat (600) @(negedge clk);
    if (pix_writes != 0 || prior_writes != 0)
      fail("writes without ENABLE", pix_writes, 0);
    if (pix_tready || prior_tready)
      fail("tready with a waiting tuser", 1, 0);
    if (pix_get != 31 && pix_get != 32)
      fail("pixel beats taken before the start", pix_get, 31);
    frame_height = 11'd9;
    enable = 1'b1;
    @(negedge clk);
    frame_height = 11'd100;
    det_threshold = 19'h55555;
    @(negedge clk);
    if (starts != 1)
      fail("start with ENABLE", starts, 1);
    if (cfg_frame_height != HEIGHT || cfg_det_threshold != 19'h11111 || cfg_meas_noise != 19'h22222 || cfg_process_noise != 19'h33333 || cfg_hole_var != 8'h44)
      fail("shadows", cfg_frame_height, HEIGHT);
    frame_height = HEIGHT;

    // frame 2 queued behind frame 1 waits for the frame end, with random stalls
    pix_rate = 70;
    prior_rate = 40;
    write_rate = 80;
    add_frame(2, 0, 0);
    finish_frame(1, 300);
    finish_frame(2, 10);
    if (cfg_det_threshold != 19'h55555)
      fail("shadow of the second frame", cfg_det_threshold, 19'h55555);

    // frame 3's pixel tuser waits alone, then a core reset
    pix_rate = 100;
    prior_rate = 100;
    write_rate = 100;
    add_frame(3, 5, 0);
    prior_put = prior_put - PRIOR_BEATS;
    tag_put = tag_put - 1;
    wait (pix_get >= pix_put - PIX_BEATS + 1);
    repeat (20) @(negedge clk);
    if (starts != 2)
      fail("pixel frame started alone", starts, 2);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || frame_count != 0 || frame_cycles != 0)
      fail("status after core reset", frame_count, 0);

    // the rest of frame 3's pixels is dropped, and frame 4 pairs both streams
    add_frame(4, 0, 3);
    pix_writes_before = pix_writes;
    finish_frame(4, 5);
    if (pix_writes - pix_writes_before != PIX_BEATS)
      fail("frame 4 pixel writes", pix_writes - pix_writes_before, PIX_BEATS);

    // ENABLE cleared: the next frame waits
    enable = 1'b0;
    add_frame(5, 0, 0);
    pix_writes_before = pix_writes;
    repeat (400) @(negedge clk);
    if (pix_writes != pix_writes_before)
      fail("frame started with ENABLE clear", pix_writes - pix_writes_before, 0);
    enable = 1'b1;
    finish_frame(5, 0);

    if (starts != 4)
      fail("frame starts", starts, 4);
    if (errors != 0)
      $fatal(1, "tb_frame_ctrl: %0d errors", errors);
    $display("tb_frame_ctrl: PASS (%0d pixel and %0d prior writes, %0d frames)", pix_writes, prior_writes, starts);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tb_frame_ctrl: timeout");
  end

endmodule
