module tb_post_merge;

  localparam integer HEIGHT = 12;
  localparam integer FRAMES = 2;
  localparam integer ROWS = HEIGHT * FRAMES;
  localparam integer BEATS = HEIGHT / 2 * 240 * FRAMES;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [511:0] post_data = 512'd0;
  reg  [3:0]   post_valid = 4'd0;
  reg          m_post_tready = 1'b0;

  wire [3:0]   post_ready;
  wire [127:0] m_post_tdata;
  wire         m_post_tvalid;
  wire         m_post_tlast;
  wire         m_post_tuser;
  wire         frame_end;

  always #1 clk = !clk;

  ofe_post_merge dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .frame_height(HEIGHT[10:0]),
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

  integer errors = 0;

  // half-block words of every copy, row and index
  reg [127:0] half [0:3][0:ROWS - 1][0:59];
  integer k;
  integer y;
  integer i;
  integer m;

  initial begin
    for (k = 0; k < 4; k = k + 1)
      for (y = 0; y < ROWS; y = y + 1)
        for (i = 0; i < 60; i = i + 1)
          half[k][y][i] = {$urandom, $urandom, $urandom, $urandom};
  end

  function automatic integer signed12(input [11:0] value);
    signed12 = value[11] ? value - 4096 : value;
  endfunction

  function automatic integer floor_half(input integer sum);
    floor_half = (sum - (sum & 1)) / 2;
  endfunction

  function automatic [31:0] reference_mean(input [31:0] upper, input [31:0] lower);
    integer u;
    integer v;
    integer code;
    begin
      u = floor_half(signed12(upper[11:0]) + signed12(lower[11:0]));
      v = floor_half(signed12(upper[23:12]) + signed12(lower[23:12]));
      code = (upper[31:24] + lower[31:24]) / 2;
      reference_mean = {code[7:0], v[11:0], u[11:0]};
    end
  endfunction

  function automatic [127:0] expected_beat(input integer index);
    integer frame;
    integer block_row;
    integer word;
    integer copy;
    integer row;
    integer j;
    begin
      frame = index / (HEIGHT / 2 * 240);
      block_row = index / 240 % (HEIGHT / 2);
      word = index % 240;
      copy = word / 60;
      row = frame * HEIGHT + 2 * block_row;
      for (j = 0; j < 4; j = j + 1)
        expected_beat[32 * j +: 32] = reference_mean(half[copy][row][word % 60][32 * j +: 32], half[copy][row + 1][word % 60][32 * j +: 32]);
    end
  endfunction

  // copies: a word stays on the port until taken
  integer sent_row [0:3];
  integer sent_index [0:3];
  integer send_rate [0:3];
  integer send_after [0:3];
  reg     taken [0:3];
  integer ready_wait [0:3];

  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      sent_row[k] = 0;
      sent_index[k] = 0;
      taken[k] = 1'b1;
      ready_wait[k] = 0;
    end
    send_rate[0] = 90;
    send_rate[1] = 50;
    send_rate[2] = 25;
    send_rate[3] = 70;
    send_after[0] = 0;
    send_after[1] = 200;
    send_after[2] = 0;
    send_after[3] = 1500;
  end

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      taken[k] = !post_valid[k] || post_ready[k];
      if (rst_n && post_valid[k] && post_ready[k]) begin
        sent_index[k] = sent_index[k] + 1;
        if (sent_index[k] == 60) begin
          sent_index[k] = 0;
          sent_row[k] = sent_row[k] + 1;
        end
      end
      if (rst_n && post_valid[k] && !post_ready[k])
        ready_wait[k] = ready_wait[k] + 1;
    end
  end

  always @(negedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (taken[k]) begin
        post_valid[k] = rst_n && $time / 2 > send_after[k] && sent_row[k] < ROWS && ($urandom % 100) < send_rate[k];
        if (sent_row[k] < ROWS)
          post_data[128 * k +: 128] = half[k][sent_row[k]][sent_index[k]];
      end
    end
  end

  // sink with long stalls
  integer out_count = 0;
  integer ready_rate = 80;
  integer stall_until = 0;
  integer last_sent_time = -10;
  integer frame_ends = 0;

  always @(negedge clk)
    m_post_tready = $time / 2 >= stall_until && ($urandom % 100) < ready_rate;

  always @(posedge clk) begin
    if (frame_end) begin
      frame_ends = frame_ends + 1;
      if ($time != last_sent_time + 2 || out_count % (HEIGHT / 2 * 240) != 0) begin
        errors = errors + 1;
        $display("FAIL frame end at %0t, last beat of a frame sent at %0t", $time, last_sent_time);
      end
    end
    if (rst_n && m_post_tvalid && m_post_tready) begin
      if (out_count >= BEATS) begin
        errors = errors + 1;
        $display("FAIL extra output beat");
      end else begin
        if (m_post_tdata !== expected_beat(out_count)) begin
          errors = errors + 1;
          $display("FAIL beat %0d: %h, expected %h", out_count, m_post_tdata, expected_beat(out_count));
        end
        if (m_post_tuser !== (out_count % (HEIGHT / 2 * 240) == 0) || m_post_tlast !== (out_count % 240 == 239)) begin
          errors = errors + 1;
          $display("FAIL beat %0d: tuser %b tlast %b", out_count, m_post_tuser, m_post_tlast);
        end
      end
      out_count = out_count + 1;
      if (out_count % (HEIGHT / 2 * 240) == 0)
        last_sent_time = $time;
    end
  end

  // a posterior buffer word is never written twice without being read in between
  reg unread0 [0:255];
  reg unread1 [0:255];
  integer a;

  initial begin
    for (a = 0; a < 256; a = a + 1) begin
      unread0[a] = 1'b0;
      unread1[a] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.u_mem0.ce) begin
      if (dut.u_mem0.we) begin
        if (unread0[dut.u_mem0.addr]) begin
          errors = errors + 1;
          $display("FAIL buffer 0 word %0d overwritten before it was merged", dut.u_mem0.addr);
        end
        unread0[dut.u_mem0.addr] = 1'b1;
      end else begin
        if (!unread0[dut.u_mem0.addr]) begin
          errors = errors + 1;
          $display("FAIL buffer 0 word %0d read before it was written", dut.u_mem0.addr);
        end
        unread0[dut.u_mem0.addr] = 1'b0;
      end
    end
    if (rst_n && dut.u_mem1.ce) begin
      if (dut.u_mem1.we) begin
        if (unread1[dut.u_mem1.addr]) begin
          errors = errors + 1;
          $display("FAIL buffer 1 word %0d overwritten before it was sent", dut.u_mem1.addr);
        end
        unread1[dut.u_mem1.addr] = 1'b1;
      end else begin
        if (!unread1[dut.u_mem1.addr]) begin
          errors = errors + 1;
          $display("FAIL buffer 1 word %0d sent before it was written", dut.u_mem1.addr);
        end
        unread1[dut.u_mem1.addr] = 1'b0;
      end
    end
  end

  // cycles in which a copy waits only for an unsent buffer-1 word
  integer overwrite_holds = 0;

  always @(posedge clk) begin
    if (rst_n && post_valid[0] && !post_ready[0] && !dut.copy[0].held)
      overwrite_holds = overwrite_holds + 1;
  end

  integer guard;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // the sink stops for longer than a row time while the copies run
    wait (out_count >= 300);
    stall_until = $time / 2 + 2500;
    wait (out_count >= 1700);
    stall_until = $time / 2 + 1200;
    ready_rate = 30;

    guard = 0;
    while (out_count < BEATS && guard < 300000) begin
      @(negedge clk);
      guard = guard + 1;
    end
    repeat (20) @(negedge clk);
    if (out_count != BEATS) begin
      errors = errors + 1;
      $display("FAIL %0d beats of %0d", out_count, BEATS);
    end
    if (frame_ends != FRAMES) begin
      errors = errors + 1;
      $display("FAIL %0d frame ends", frame_ends);
    end
    if (overwrite_holds == 0) begin
      errors = errors + 1;
      $display("FAIL copy 0 was never held for an unsent word");
    end
    if (errors != 0)
      $fatal(1, "tb_post_merge: %0d errors", errors);
    $display("tb_post_merge: PASS (%0d beats, copy 0 held %0d cycles for unsent words, waits %0d %0d %0d %0d)", out_count, overwrite_holds, ready_wait[0], ready_wait[1], ready_wait[2], ready_wait[3]);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tb_post_merge: timeout");
  end

endmodule
