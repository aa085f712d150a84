`timescale 1ns / 1ps

module tb_chain;

  localparam PIXELS = 1 << 16;
  parameter FRONT_LATENCY = 19;
  parameter KAL_DEPTH = 8;
  parameter POST_DEPTH = 10;

  reg clk;
  reg rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // vectors
  reg [83:0]  configs [0:63];
  reg [115:0] tensor [0:PIXELS-1];
  reg [95:0]  expect_pixel [0:PIXELS-1];
  reg [127:0] words [0:PIXELS/8-1];
  reg [131:0] expect_post [0:PIXELS/8-1];
  integer     frames;
  integer     pixels;
  reg         steady;
  integer     word_count;
  integer     post_count;

  initial begin
    steady = $test$plusargs("steady");
    if (!$value$plusargs("frames=%d", frames))
      frames = 0;
    if (!$value$plusargs("pixels=%d", pixels))
      pixels = 0;
    if (!$value$plusargs("words=%d", word_count))
      word_count = 0;
    if (!$value$plusargs("posts=%d", post_count))
      post_count = 0;
    $readmemh("chain_config.hex", configs);
    $readmemh("chain_tensor.hex", tensor);
    $readmemh("chain_pixel.hex", expect_pixel);
    $readmemh("chain_words.hex", words);
    $readmemh("chain_post.hex", expect_post);
  end

  // random sources
  reg [31:0] lfsr;

  always @(posedge clk) begin
    if (!rst_n)
      lfsr <= 32'h1234_5678;
    else
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  // registers, switched only between frames
  reg [18:0] cfg_det_threshold;
  reg [18:0] cfg_meas_noise;
  reg [18:0] cfg_process_noise;
  reg [7:0]  cfg_hole_var;

  // issue gate with its claims
  wire        kal_avail;
  wire        out_avail;
  integer     issued;
  integer     frame;
  integer     frame_end;
  integer     frames_done;
  reg         running;
  reg         issue;
  reg         kal_claim;
  reg         out_claim;
  integer     column;
  integer     stalls;

  always @(*) begin
    column = issued % 512;
    issue = running && issued < frame_end && (steady || lfsr[4:0] != 5'd0);
    if (column % 8 == 0 && !kal_avail)
      issue = 1'b0;
    if (column >= 23 && column <= 495 && column % 8 == 7 && !out_avail)
      issue = 1'b0;
    kal_claim = issue && column % 8 == 0;
    out_claim = issue && column >= 23 && column <= 495 && column % 8 == 7;
  end

  // a frame starts once the one before is done
  always @(posedge clk) begin
    if (!rst_n) begin
      issued <= 0;
      frame <= 0;
      frame_end <= 0;
      running <= 1'b0;
      stalls <= 0;
    end else if (!running) begin
      if (frame < frames && frames_done == frame) begin
        cfg_det_threshold <= configs[frame][66:48];
        cfg_meas_noise <= configs[frame][46:28];
        cfg_process_noise <= configs[frame][26:8];
        cfg_hole_var <= configs[frame][7:0];
        frame_end <= frame_end + 512 * configs[frame][83:68];
        running <= 1'b1;
      end
    end else begin
      if (issue)
        issued <= issued + 1;
      else if (steady || lfsr[4:0] != 5'd0)
        stalls <= stalls + 1;
      if (issued == frame_end || (issue && issued + 1 == frame_end)) begin
        running <= 1'b0;
        frame <= frame + 1;
      end
    end
  end

  // fixed latency up to the tensor stream
  reg     front_valid [0:FRONT_LATENCY-1];
  integer front_index [0:FRONT_LATENCY-1];
  integer stage;

  always @(posedge clk) begin
    front_valid[0] <= rst_n && issue;
    front_index[0] <= issued;
    for (stage = 1; stage < FRONT_LATENCY; stage = stage + 1) begin
      front_valid[stage] <= rst_n && front_valid[stage - 1];
      front_index[stage] <= front_index[stage - 1];
    end
  end

  wire [115:0] tensor_line = tensor[front_index[FRONT_LATENCY-1]];
  wire         tensor_valid = front_valid[FRONT_LATENCY-1];

  // prediction words with gaps
  reg          kal_valid;
  reg  [127:0] kal_data;
  wire         kal_ready;
  integer      word_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      kal_valid <= 1'b0;
      word_index <= 0;
    end else begin
      if (kal_valid && kal_ready)
        word_index <= word_index + 1;
      kal_valid <= (steady || lfsr[9:7] != 3'd0) && word_index + ((kal_valid && kal_ready) ? 1 : 0) < word_count;
      kal_data <= words[word_index + ((kal_valid && kal_ready) ? 1 : 0)];
    end
  end

  // long and short backpressure on the posterior port
  reg     post_ready;
  integer hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      post_ready <= 1'b1;
      hold <= 0;
    end else if (hold > 0) begin
      hold <= hold - 1;
    end else begin
      post_ready <= steady || lfsr[12:10] != 3'd0;
      if (!steady && lfsr[20:14] == 7'd0)
        hold <= 300;
      else
        hold <= lfsr[16:15];
    end
  end

  // units under test
  wire        solve_valid;
  wire [18:0] solve_du;
  wire [18:0] solve_dv;
  wire [18:0] solve_r;
  wire        solve_reliable;
  wire [8:0]  solve_x;
  wire        solve_first;
  wire        solve_last;
  wire        kalman_valid;
  wire [11:0] kalman_u;
  wire [11:0] kalman_v;
  wire [7:0]  kalman_code;
  wire [8:0]  kalman_x;
  wire        kalman_first;
  wire        kalman_last;
  wire [127:0] post_data;
  wire        post_valid;
  wire        post_sof;
  wire        post_eol;
  wire        frame_done;

  ofe_solve u_solve (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(tensor_valid),
    .in_sxx(tensor_line[99:80]),
    .in_sxy(tensor_line[79:60]),
    .in_syy(tensor_line[59:40]),
    .in_sxt(tensor_line[39:20]),
    .in_syt(tensor_line[19:0]),
    .in_x(tensor_line[108:100]),
    .in_first(tensor_line[113]),
    .in_last(tensor_line[112]),
    .cfg_det_threshold(cfg_det_threshold),
    .cfg_meas_noise(cfg_meas_noise),
    .out_valid(solve_valid),
    .out_du(solve_du),
    .out_dv(solve_dv),
    .out_r(solve_r),
    .out_reliable(solve_reliable),
    .out_x(solve_x),
    .out_first(solve_first),
    .out_last(solve_last)
  );

  ofe_kalman #(.DEPTH(KAL_DEPTH)) u_kalman (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(solve_valid),
    .in_du(solve_du),
    .in_dv(solve_dv),
    .in_r(solve_r),
    .in_reliable(solve_reliable),
    .in_x(solve_x),
    .in_first(solve_first),
    .in_last(solve_last),
    .kal_data(kal_data),
    .kal_valid(kal_valid),
    .kal_ready(kal_ready),
    .kal_claim(kal_claim),
    .kal_avail(kal_avail),
    .cfg_process_noise(cfg_process_noise),
    .cfg_hole_var(cfg_hole_var),
    .out_valid(kalman_valid),
    .out_u(kalman_u),
    .out_v(kalman_v),
    .out_code(kalman_code),
    .out_x(kalman_x),
    .out_first(kalman_first),
    .out_last(kalman_last)
  );

  ofe_reduce #(.DEPTH(POST_DEPTH)) u_reduce (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(kalman_valid),
    .in_u(kalman_u),
    .in_v(kalman_v),
    .in_code(kalman_code),
    .in_x(kalman_x),
    .in_first(kalman_first),
    .in_last(kalman_last),
    .out_claim(out_claim),
    .out_avail(out_avail),
    .post_data(post_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_sof(post_sof),
    .post_eol(post_eol),
    .frame_done(frame_done)
  );

  // checks
  integer solve_checked;
  integer pixel_checked;
  integer post_checked;
  integer failures;
  integer frame_words;
  integer index;

  task fail;
    input [8*64-1:0] what;
    input integer    index;
    begin
      if (failures < 20)
        $display("mismatch %0s at %0d (time %0t)", what, index, $time);
      failures = failures + 1;
    end
  endtask

  reg checking;

  initial begin
    failures = 0;
    checking = 1'b0;
  end

  // a reset in mid-traffic ends an unchecked first run, and the checked run starts from it
  always @(posedge clk) begin
    if (!rst_n) begin
      solve_checked = 0;
      pixel_checked = 0;
      post_checked = 0;
      frames_done <= 0;
    end else if (checking) begin
      if (solve_valid) begin
        if (solve_reliable !== expect_pixel[solve_checked][92])
          fail("reliable", solve_checked);
        else if (solve_reliable && {solve_du, solve_dv, solve_r} !== {expect_pixel[solve_checked][90:72], expect_pixel[solve_checked][70:52], expect_pixel[solve_checked][50:32]})
          fail("solve", solve_checked);
        if (solve_x !== solve_checked % 512)
          fail("solve column", solve_checked);
        solve_checked = solve_checked + 1;
      end

      if (kalman_valid) begin
        if ({kalman_u, kalman_v, kalman_code} !== expect_pixel[pixel_checked][31:0])
          fail("posterior", pixel_checked);
        pixel_checked = pixel_checked + 1;
      end

      if (post_valid && post_ready) begin
        if ({post_sof, post_eol, post_data} !== {expect_post[post_checked][129:128], expect_post[post_checked][127:0]})
        begin
          fail("post word", post_checked);
          if (failures < 20)
            $display("  got %b %b %032x expected %09x_%032x", post_sof, post_eol, post_data, expect_post[post_checked][131:128], expect_post[post_checked][127:0]);
        end
        post_checked = post_checked + 1;
      end

      if (frame_done) begin
        frame_words = 0;
        for (index = 0; index <= frames_done; index = index + 1)
          frame_words = frame_words + 60 * configs[index][83:68];
        if (post_checked != frame_words)
          fail("frame done", frames_done);
        frames_done <= frames_done + 1;
      end

      if (solve_valid && u_kalman.count == 0)
        fail("prediction fifo empty", solve_checked);
      if (u_reduce.commit && u_reduce.count == POST_DEPTH)
        fail("posterior fifo overflow", pixel_checked);
    end
  end

  // run to the end and report
  integer cycles;

  initial begin
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if ({kal_ready, kal_avail, out_avail, post_valid, frame_done} !== 5'b10000)
      fail("control outputs in reset", 0);
    rst_n = 1'b1;
    checking = 1'b1;
    @(negedge clk);
    if ({kal_ready, kal_avail, out_avail, post_valid, frame_done} !== 5'b10100)
      fail("control outputs after reset", 0);
    cycles = 0;
    while (cycles < 40 * pixels + 10000 && !(frames_done == frames && post_checked == post_count && pixel_checked == pixels)) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    $display("chain: %0d frames, %0d pixels, %0d posterior words, %0d frame ends, %0d cycles, %0d issue stalls on avail",
             frames, pixel_checked, post_checked, frames_done, cycles, stalls);
    $display("%0d passed, %0d failed", solve_checked + pixel_checked + post_checked + frames_done - failures, failures);
    if (pixels == 0 || frames_done != frames || post_checked != post_count || pixel_checked != pixels || solve_checked != pixels || failures != 0)
      $fatal(1, "solve, Kalman and reduction chain failed");
    $finish;
  end

endmodule
