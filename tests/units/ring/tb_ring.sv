`timescale 1ns / 1ps

module tb_ring #(
  parameter QUEUE_DEPTH = 8,
  parameter LINK_DEPTH = 8
);

  localparam COPIES = 4;
  localparam MAX_ROWS = 12;
  localparam MAX_FRAMES = 2;
  localparam MAX_PRIOR = MAX_FRAMES * MAX_ROWS * 120;
  localparam MAX_EXPECT = MAX_FRAMES * MAX_ROWS * 64;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  string      case_dir;
  integer     seed;
  integer     stall_percent;
  integer     gap_percent;
  integer     skew;
  integer     pace;
  integer     slow;
  integer     decouple;
  integer     warp_hold;
  integer     kal_hold;
  reg [31:0]  cfg [0:1];
  integer     height;
  integer     rows;
  integer     frames;
  integer     cycle;
  integer     errors;
  integer     frame;
  integer     frame_gap;
  reg         frame_open;

  // links: one relay register per direction and per credit line
  wire [53:0] xl_tx_data [0:COPIES-1];
  wire        xl_tx_valid [0:COPIES-1];
  wire        xl_rx_credit [0:COPIES-1];
  wire [53:0] xr_tx_data [0:COPIES-1];
  wire        xr_tx_valid [0:COPIES-1];
  wire        xr_rx_credit [0:COPIES-1];
  reg  [53:0] to_right_data [0:COPIES-1];
  reg         to_right_valid [0:COPIES-1];
  reg         to_right_credit [0:COPIES-1];
  reg  [53:0] to_left_data [0:COPIES-1];
  reg         to_left_valid [0:COPIES-1];
  reg         to_left_credit [0:COPIES-1];

  integer     sent [0:COPIES-1];
  reg         consumer_done [0:COPIES-1];

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case= given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 20;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if (!$value$plusargs("skew=%d", skew)) begin
      skew = 400;
    end
    if (!$value$plusargs("pace=%d", pace)) begin
      pace = 8;
    end
    if (!$value$plusargs("slow=%d", slow)) begin
      slow = -1;
    end
    if (!$value$plusargs("decouple=%d", decouple)) begin
      decouple = 0;
    end
    if (!$value$plusargs("warp_hold=%d", warp_hold)) begin
      warp_hold = 0;
    end
    if (!$value$plusargs("kal_hold=%d", kal_hold)) begin
      kal_hold = 0;
    end
    $readmemh({case_dir, "/cfg.hex"}, cfg);
    height = cfg[0];
    frames = cfg[1];
    rows = height / 2;
    if (rows > MAX_ROWS || frames > MAX_FRAMES || rows < 4) begin
      $fatal(1, "case %s out of range: height %0d frames %0d", case_dir, height, frames);
    end
  end

  // frames: the next one starts when every copy has taken its last word
  integer timeout;
  integer all_done;
  integer c;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      frame <= 0;
      frame_open <= 1'b1;
      frame_gap <= 0;
    end else begin
      cycle <= cycle + 1;
      all_done = 1;
      for (c = 0; c < COPIES; c = c + 1) begin
        if (!consumer_done[c]) begin
          all_done = 0;
        end
      end
      if (frame_open && all_done) begin
        frame_open <= 1'b0;
        frame_gap <= 50;
      end else if (!frame_open && frame_gap > 0) begin
        frame_gap <= frame_gap - 1;
      end else if (!frame_open) begin
        frame <= frame + 1;
        frame_open <= 1'b1;
      end
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    timeout = 4000 + frames * (height + 4) * 64 * (pace + 32);
    while (frame < frames && cycle < timeout) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (frame < frames) begin
      $display("FAIL %s: timeout at cycle %0d in frame %0d", case_dir, cycle, frame);
      for (c = 0; c < COPIES; c = c + 1) begin
        $display("  copy %0d: period %0d, beats sent %0d, consumer done %0d",
                 c, tb_ring.period[c], sent[c], consumer_done[c]);
      end
      $fatal(1, "timeout");
    end
    errors = copy[0].copy_errors + copy[1].copy_errors + copy[2].copy_errors + copy[3].copy_errors;
    if (errors != 0) begin
      $display("FAIL %s: %0d mismatches", case_dir, errors);
      $fatal(1, "mismatch");
    end
    $display("PASS %s: %0d frames of %0d rows in %0d cycles", case_dir, frames, height, cycle);
    $finish;
  end

  wire signed [10:0] period [0:COPIES-1];

  genvar k;
  generate
    for (k = 0; k < COPIES; k = k + 1) begin : copy
      reg  [127:0] prior_mem [0:MAX_PRIOR-1];
      reg  [127:0] expect_mem [0:MAX_EXPECT-1];
      reg  [31:0]  count_mem [0:MAX_FRAMES*MAX_ROWS-1];
      reg  [31:0]  random;
      reg  [127:0] prior_data;
      reg          prior_valid;
      wire         prior_ready;
      wire [127:0] warp_data;
      wire         warp_valid;
      wire         warp_ready;
      wire [127:0] kal_data;
      wire         kal_valid;
      wire         kal_ready;
      wire         ring_busy;
      wire         frame_restart;

      integer      start_delay;
      integer      beat_row;
      integer      beat_frame;
      integer      needed;
      integer      other;
      reg          allowed;

      integer      pass;
      integer      word;
      integer      wait_cycles;
      integer      ring_waits;
      integer      copy_errors = 0;
      integer      consumer_frame;
      reg          need_warp;
      reg          need_kal;
      reg          take;
      integer      warp_index;
      integer      kal_index;

      initial begin
        $readmemh($sformatf("%s/prior%0d.hex", case_dir, k), prior_mem);
        $readmemh($sformatf("%s/expect%0d.hex", case_dir, k), expect_mem);
        $readmemh($sformatf("%s/count%0d.hex", case_dir, k), count_mem);
      end

      function automatic [31:0] next_random(input [31:0] x);
        reg [31:0] y;
        begin
          y = x ^ (x << 13);
          y = y ^ (y >> 17);
          y = y ^ (y << 5);
          next_random = y;
        end
      endfunction

      // prior driver: row r of a frame is offered once every copy has taken
      // both walks of row r - 2, as the top's two row buffers allow
      always @* begin
        beat_frame = sent[k] / (rows * 120);
        beat_row = (sent[k] % (rows * 120)) / 120;
        needed = beat_frame * rows * 120 + ((beat_row > 1) ? (beat_row - 1) * 120 : 0);
        allowed = (beat_frame == frame) && frame_open && (cycle >= start_delay)
                && (sent[k] < frames * rows * 120);
        for (other = 0; other < COPIES; other = other + 1) begin
          if (sent[other] < needed) begin
            allowed = 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          random <= 32'h9E3779B9 ^ (seed * 7919 + k * 104729 + 1);
          sent[k] <= 0;
          prior_valid <= 1'b0;
          start_delay <= 0;
        end else begin
          random <= next_random(random);
          if (cycle == 0) begin
            start_delay <= random % (skew + 1);
          end
          if (prior_valid && prior_ready) begin
            sent[k] <= sent[k] + 1;
            prior_valid <= 1'b0;
          end else if (!prior_valid && allowed
                       && ((random >> 8) % 100) >= ((k == slow) ? 90 : gap_percent)) begin
            prior_valid <= 1'b1;
            prior_data <= prior_mem[sent[k]];
          end
        end
      end

      // consumer: one word of each needed stream per eight columns, as the
      // pipeline issues them, pass yin taking warp row (yin - 2) / 2 and
      // Kalman row (yin - 4) / 2
      always @* begin
        need_warp = (pass >= 2) && (pass - 2 < height);
        need_kal = (pass >= 4) && (pass - 4 < height);
        take = (decouple == 0) && !consumer_done[k] && (consumer_frame == frame) && (wait_cycles == 0)
             && (!need_warp || warp_valid) && (!need_kal || kal_valid);
        warp_index = consumer_frame * rows * 64 + ((pass - 2) / 2) * 64 + word;
        kal_index = consumer_frame * rows * 64 + ((pass - 4) / 2) * 64 + word;
      end

      // decoupled consumers: each stream on its own, with long holds, as a
      // pipeline with deep buffers on one stream could take them
      integer      warp_row_taken;
      integer      warp_word_taken;
      integer      warp_wait;
      reg          warp_finished;
      integer      kal_row_taken;
      integer      kal_word_taken;
      integer      kal_wait;
      reg          kal_finished;
      reg          warp_take;
      reg          kal_take;
      integer      warp_index_free;
      integer      kal_index_free;

      always @* begin
        warp_take = (decouple != 0) && !consumer_done[k] && (consumer_frame == frame)
                  && (cycle >= start_delay) && !warp_finished && (warp_wait == 0) && warp_valid;
        kal_take = (decouple != 0) && !consumer_done[k] && (consumer_frame == frame)
                 && (cycle >= start_delay) && !kal_finished && (kal_wait == 0) && kal_valid;
        warp_index_free = consumer_frame * rows * 64 + (warp_row_taken / 2) * 64 + warp_word_taken;
        kal_index_free = consumer_frame * rows * 64 + (kal_row_taken / 2) * 64 + kal_word_taken;
      end

      assign warp_ready = (decouple != 0) ? warp_take : (take && need_warp);
      assign kal_ready = (decouple != 0) ? kal_take : (take && need_kal);

      always @(posedge clk) begin
        if (!rst_n) begin
          pass <= 2;
          word <= 0;
          wait_cycles <= 0;
          ring_waits <= 0;
          consumer_frame <= 0;
          consumer_done[k] <= 1'b0;
          warp_row_taken <= 0;
          warp_word_taken <= 0;
          warp_wait <= 0;
          warp_finished <= 1'b0;
          kal_row_taken <= 0;
          kal_word_taken <= 0;
          kal_wait <= 0;
          kal_finished <= 1'b0;
        end else if (consumer_done[k]) begin
          if (frame != consumer_frame && frame < frames) begin
            consumer_done[k] <= 1'b0;
            consumer_frame <= frame;
            warp_row_taken <= 0;
            warp_word_taken <= 0;
            warp_finished <= 1'b0;
            kal_row_taken <= 0;
            kal_word_taken <= 0;
            kal_finished <= 1'b0;
          end
        end else if (decouple != 0) begin
          if (warp_wait != 0) begin
            warp_wait <= warp_wait - 1;
          end
          if (kal_wait != 0) begin
            kal_wait <= kal_wait - 1;
          end
          if (warp_take) begin
            if (warp_data !== expect_mem[warp_index_free]) begin
              copy_errors = copy_errors + 1;
              if (copy_errors <= 5) begin
                $display("copy %0d frame %0d warp row %0d word %0d: got %032h expected %032h",
                         k, consumer_frame, warp_row_taken / 2, warp_word_taken, warp_data,
                         expect_mem[warp_index_free]);
              end
            end
            warp_wait <= pace - 1 + ((((random >> 4) % 1000) < warp_hold) ? 100 + (random >> 20) % 400 : 0);
            warp_word_taken <= (warp_word_taken + 1) % 64;
            if (warp_word_taken == 63) begin
              warp_row_taken <= warp_row_taken + 1;
              if (warp_row_taken == height - 1) begin
                warp_finished <= 1'b1;
              end
            end
          end
          if (kal_take) begin
            if (kal_data !== expect_mem[kal_index_free]) begin
              copy_errors = copy_errors + 1;
              if (copy_errors <= 5) begin
                $display("copy %0d frame %0d kal row %0d word %0d: got %032h expected %032h",
                         k, consumer_frame, kal_row_taken / 2, kal_word_taken, kal_data,
                         expect_mem[kal_index_free]);
              end
            end
            kal_wait <= pace - 1 + ((((random >> 12) % 1000) < kal_hold) ? 100 + (random >> 22) % 400 : 0);
            kal_word_taken <= (kal_word_taken + 1) % 64;
            if (kal_word_taken == 63) begin
              kal_row_taken <= kal_row_taken + 1;
              if (kal_row_taken == height - 1) begin
                kal_finished <= 1'b1;
              end
            end
          end
          if (warp_finished && kal_finished) begin
            consumer_done[k] <= 1'b1;
          end
        end else if (wait_cycles != 0) begin
          wait_cycles <= wait_cycles - 1;
        end else if (consumer_frame == frame && cycle >= start_delay) begin
          if (take) begin
            if (need_warp && warp_data !== expect_mem[warp_index]) begin
              copy_errors = copy_errors + 1;
              if (copy_errors <= 5) begin
                $display("copy %0d frame %0d warp row %0d word %0d: got %032h expected %032h",
                         k, consumer_frame, (pass - 2) / 2, word, warp_data, expect_mem[warp_index]);
              end
            end
            if (need_kal && kal_data !== expect_mem[kal_index]) begin
              copy_errors = copy_errors + 1;
              if (copy_errors <= 5) begin
                $display("copy %0d frame %0d kal row %0d word %0d: got %032h expected %032h",
                         k, consumer_frame, (pass - 4) / 2, word, kal_data, expect_mem[kal_index]);
              end
            end
            wait_cycles <= pace - 1 + ((((random >> 4) % 100) < stall_percent) ? (random >> 20) % 24 : 0);
            if (word == 63) begin
              word <= 0;
              if (pass == height + 3) begin
                pass <= 2;
                consumer_done[k] <= 1'b1;
              end else begin
                pass <= pass + 1;
              end
            end else begin
              word <= word + 1;
            end
          end else begin
            ring_waits <= ring_waits + 1;
          end
        end
      end

      // consumer periods of the first frame and ring waits inside them
      integer period_start [0:MAX_ROWS];
      integer interior_waits = 0;

      always @(posedge clk) begin
        if (rst_n && consumer_frame == 0 && !consumer_done[k] && take && word == 0
            && pass % 2 == 0) begin
          period_start[(pass - 2) / 2] <= cycle;
        end
        if (rst_n && consumer_frame == 0 && !consumer_done[k] && !take && wait_cycles == 0
            && pass >= 6 && pass < height + 2) begin
          interior_waits <= interior_waits + 1;
        end
      end

      // gate check: when period n starts, every entry for row n has been
      // written, as many as the model sends to this copy
      integer ring_frame = 0;
      integer written [0:MAX_ROWS-1];
      integer row;
      reg signed [10:0] gate_period;

      always @(posedge clk) begin
        if (!rst_n) begin
          ring_frame <= 0;
          gate_period <= -11'sd4;
          for (row = 0; row < MAX_ROWS; row = row + 1) begin
            written[row] = 0;
          end
        end else begin
          if (u_copy.u_ring.u_bank0.written_valid)
            written[u_copy.u_ring.u_bank0.written_row] = written[u_copy.u_ring.u_bank0.written_row] + 1;
          if (u_copy.u_ring.u_bank1.written_valid)
            written[u_copy.u_ring.u_bank1.written_row] = written[u_copy.u_ring.u_bank1.written_row] + 1;
          gate_period <= period[k];
          if (period[k] != gate_period && period[k] >= 0 && period[k] < rows
              && written[period[k]] != count_mem[ring_frame * rows + period[k]]) begin
            copy_errors = copy_errors + 1;
            $display("copy %0d frame %0d: period %0d started with %0d of %0d entries written",
                     k, ring_frame, period[k], written[period[k]], count_mem[ring_frame * rows + period[k]]);
          end
          if (frame_restart) begin
            ring_frame <= ring_frame + 1;
            for (row = 0; row < MAX_ROWS; row = row + 1) begin
              written[row] = 0;
            end
          end
        end
      end

      // events that show what a case exercised
      integer follows = 0;
      integer merge_reads = 0;
      integer hazard_waits = 0;
      integer queue_full = 0;
      integer credit_stops = 0;
      integer received = 0;

      always @(posedge clk) begin
        if (u_copy.u_ring.u_bank0.s1_valid && u_copy.u_ring.u_bank0.s1_follow && !u_copy.u_ring.u_bank0.s1_clear)
          follows <= follows + 1;
        if (u_copy.u_ring.u_bank1.s1_valid && u_copy.u_ring.u_bank1.s1_follow && !u_copy.u_ring.u_bank1.s1_clear)
          follows <= follows + 1;
        if (u_copy.u_ring.u_bank0.merge_read || u_copy.u_ring.u_bank1.merge_read)
          merge_reads <= merge_reads + 1;
        if ((u_copy.u_ring.u_bank0.own_valid && !u_copy.u_ring.u_bank0.own_follow && u_copy.u_ring.u_bank0.own_hazard)
            || (u_copy.u_ring.u_bank1.own_valid && !u_copy.u_ring.u_bank1.own_follow && u_copy.u_ring.u_bank1.own_hazard))
          hazard_waits <= hazard_waits + 1;
        if (u_copy.u_scatter.e2_valid && u_copy.u_scatter.e2_own && u_copy.u_scatter.queue_full)
          queue_full <= queue_full + 1;
        if ((u_copy.u_xl.send_count != 0 && u_copy.u_xl.credits == 0)
            || (u_copy.u_xr.send_count != 0 && u_copy.u_xr.credits == 0))
          credit_stops <= credit_stops + 1;
        if ((u_copy.u_xl.rx_entry) || (u_copy.u_xr.rx_entry))
          received <= received + 1;
      end

      final begin
        if (decouple == 0) $display("FIGURE %s copy %0d cycles_per_period %0d ring_waits %0d",
                 case_dir, k, (period_start[rows - 1] - period_start[1]) / (rows - 2), interior_waits);
        $display("COVER %s copy %0d follows %0d merge_reads %0d hazard_waits %0d queue_full %0d credit_stops %0d received %0d",
                 case_dir, k, follows, merge_reads, hazard_waits, queue_full, credit_stops, received);
      end

      ring_copy #(
        .QUEUE_DEPTH(QUEUE_DEPTH),
        .LINK_DEPTH(LINK_DEPTH)
      ) u_copy (
        .clk(clk),
        .rst_n(rst_n),
        .strip_index(k[1:0]),
        .cfg_frame_height(height[10:0]),
        .prior_data(prior_data),
        .prior_valid(prior_valid),
        .prior_ready(prior_ready),
        .xl_tx_data(xl_tx_data[k]),
        .xl_tx_valid(xl_tx_valid[k]),
        .xl_tx_credit(k == 0 ? 1'b0 : to_right_credit[k - 1 < 0 ? 0 : k - 1]),
        .xl_rx_data(k == 0 ? 54'd0 : to_right_data[k - 1 < 0 ? 0 : k - 1]),
        .xl_rx_valid(k == 0 ? 1'b0 : to_right_valid[k - 1 < 0 ? 0 : k - 1]),
        .xl_rx_credit(xl_rx_credit[k]),
        .xr_tx_data(xr_tx_data[k]),
        .xr_tx_valid(xr_tx_valid[k]),
        .xr_tx_credit(k == COPIES - 1 ? 1'b0 : to_left_credit[k + 1 > COPIES - 1 ? 0 : k + 1]),
        .xr_rx_data(k == COPIES - 1 ? 54'd0 : to_left_data[k + 1 > COPIES - 1 ? 0 : k + 1]),
        .xr_rx_valid(k == COPIES - 1 ? 1'b0 : to_left_valid[k + 1 > COPIES - 1 ? 0 : k + 1]),
        .xr_rx_credit(xr_rx_credit[k]),
        .warp_data(warp_data),
        .warp_valid(warp_valid),
        .warp_ready(warp_ready),
        .kal_data(kal_data),
        .kal_valid(kal_valid),
        .kal_ready(kal_ready),
        .ring_busy(ring_busy),
        .period(period[k]),
        .frame_restart(frame_restart)
      );

      // relays: to_right carries copy k's right link and the credits of its
      // right receive buffer to copy k + 1, to_left the same to copy k - 1
      always @(posedge clk) begin
        if (!rst_n) begin
          to_right_valid[k] <= 1'b0;
          to_right_credit[k] <= 1'b0;
          to_left_valid[k] <= 1'b0;
          to_left_credit[k] <= 1'b0;
        end else begin
          to_right_valid[k] <= xr_tx_valid[k];
          to_right_credit[k] <= xr_rx_credit[k];
          to_left_valid[k] <= xl_tx_valid[k];
          to_left_credit[k] <= xl_rx_credit[k];
        end
        to_right_data[k] <= xr_tx_data[k];
        to_left_data[k] <= xl_tx_data[k];
      end
    end
  endgenerate

endmodule
