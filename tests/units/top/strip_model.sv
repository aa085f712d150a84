// behavioural copy for the top-level bench: each posterior word is the XOR of the copy's own
// current-row pixel word and its own prior word, so the top's data paths can be checked end to end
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

  wire [31:0] index = {30'd0, strip_index};
  integer height;
  integer pix_row;
  integer pix_beat;
  integer prior_row;
  integer prior_word;
  integer prior_walk;
  integer out_row;
  integer out_word;
  integer left_sent;
  integer right_sent;
  integer left_received;
  integer right_received;
  integer left_credits;
  integer right_credits;

  reg [127:0] window [0:40 * 64 - 1];
  reg [127:0] prior [0:20 * 60 - 1];
  reg         pix_ready_reg;
  reg         prior_ready_reg;
  reg         post_valid_reg;
  reg [127:0] post_data_reg;
  reg         post_sof_reg;
  reg         post_eol_reg;
  reg [53:0]  left_data;
  reg         left_valid;
  reg         left_credit;
  reg [53:0]  right_data;
  reg         right_valid;
  reg         right_credit;

  // stat outputs as the partition times them; the bench may hold the last
  // column of one frame back, as a copy waiting for its last predictions
  reg         busy_reg;
  reg         done_reg;
  reg         stall_reg;
  reg         done_pending;
  reg         last_loaded;
  reg         words_out;
  reg         columns_done;
  integer     column_wait;
  integer     frame_index;
  integer     delayed_frame = -1;
  integer     last_column_delay = 0;
  integer     stall_cycles = 0;
  integer     done_pulses = 0;

  assign scan_out = scan_in;
  assign pix_ready = pix_ready_reg;
  assign prior_ready = prior_ready_reg;
  assign post_valid = post_valid_reg;
  assign post_data = post_data_reg;
  assign post_sof = post_sof_reg;
  assign post_eol = post_eol_reg;
  assign xl_tx_data = left_data;
  assign xl_tx_valid = left_valid;
  assign xl_rx_credit = left_credit;
  assign xr_tx_data = right_data;
  assign xr_tx_valid = right_valid;
  assign xr_rx_credit = right_credit;
  assign stat_busy = busy_reg;
  assign stat_frame_done = done_reg;
  assign stat_stall = stall_reg;

  function automatic [53:0] entry(input integer source, input integer number);
    entry = {2'd1, 10'd0, 10'd0, source[15:0], number[15:0]};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      pix_row = 0;
      pix_beat = 0;
      prior_row = 0;
      prior_word = 0;
      prior_walk = 0;
      out_row = 0;
      out_word = 0;
      height = 0;
      pix_ready_reg <= 1'b0;
      prior_ready_reg <= 1'b0;
      post_valid_reg <= 1'b0;
      left_valid <= 1'b0;
      right_valid <= 1'b0;
      left_credit <= 1'b0;
      right_credit <= 1'b0;
      left_sent = 0;
      right_sent = 0;
      left_received = 0;
      right_received = 0;
      left_credits = 4;
      right_credits = 4;
      busy_reg <= 1'b0;
      done_reg <= 1'b0;
      stall_reg <= 1'b0;
      done_pending <= 1'b0;
      last_loaded = 1'b0;
      words_out = 1'b0;
      columns_done = 1'b0;
      column_wait = 0;
      frame_index = 0;
    end else begin
      if (stall_reg)
        stall_cycles = stall_cycles + 1;
      if (done_reg)
        done_pulses = done_pulses + 1;
      done_reg <= done_pending;
      done_pending <= 1'b0;
      if (done_pending)
        busy_reg <= 1'b0;
      stall_reg <= height != 0 && pix_row >= 6 && !columns_done && !(pix_valid && pix_ready_reg);

      // window beats
      if (pix_valid && pix_ready_reg) begin
        if (pix_sof !== (pix_row == 0 && pix_beat == 0) || pix_eol !== (pix_beat == 63))
          $fatal(1, "copy %0d: pix_sof %b pix_eol %b at row %0d beat %0d", index, pix_sof, pix_eol, pix_row, pix_beat);
        if (pix_sof) begin
          height = cfg_frame_height;
          busy_reg <= 1'b1;
        end
        if (height < 8 || height > 16)
          $fatal(1, "copy %0d: frame height %0d", index, height);
        window[pix_row * 64 + pix_beat] = pix_data;
        pix_beat = pix_beat + 1;
        if (pix_beat == 64) begin
          pix_beat = 0;
          pix_row = pix_row + 1;
          if (pix_row == height + 6)
            column_wait = frame_index == delayed_frame ? last_column_delay : 0;
        end
      end

      // the frame's last column, held back past the last word when asked
      if (height != 0 && pix_row == height + 6 && !columns_done && (words_out || column_wait == 0)) begin
        if (column_wait == 0)
          columns_done = 1'b1;
        else
          column_wait = column_wait - 1;
      end

      // prior walks
      if (prior_valid && prior_ready_reg) begin
        if (prior_sof !== (prior_row == 0 && prior_walk == 0 && prior_word == 0) || prior_eol !== (prior_word == 59))
          $fatal(1, "copy %0d: prior_sof %b prior_eol %b at row %0d word %0d", index, prior_sof, prior_eol, prior_row, prior_word);
        if (prior_walk == 0)
          prior[prior_row * 60 + prior_word] = prior_data;
        else if (prior[prior_row * 60 + prior_word] !== prior_data)
          $fatal(1, "copy %0d: second walk differs at row %0d word %0d", index, prior_row, prior_word);
        prior_word = prior_word + 1;
        if (prior_word == 60) begin
          prior_word = 0;
          prior_walk = prior_walk + 1;
          if (prior_walk == 2) begin
            prior_walk = 0;
            prior_row = prior_row + 1;
          end
        end
      end

      // posterior words once the row's inputs are in
      if (post_valid_reg && post_ready && last_loaded) begin
        last_loaded = 1'b0;
        words_out = 1'b1;
      end
      if (!post_valid_reg || post_ready) begin
        post_valid_reg <= 1'b0;
        if (height != 0 && out_row < height && pix_row >= out_row + 7 && prior_row >= out_row / 2 + 1) begin
          post_valid_reg <= 1'b1;
          post_data_reg <= window[(out_row + 6) * 64 + out_word + 2] ^ prior[out_row / 2 * 60 + out_word];
          post_sof_reg <= out_row == 0 && out_word == 0;
          post_eol_reg <= out_word == 59;
          last_loaded = out_row == height - 1 && out_word == 59;
          out_word = out_word + 1;
          if (out_word == 60) begin
            out_word = 0;
            out_row = out_row + 1;
          end
        end
      end

      // next frame once the last word is handed over and the last column is done
      if (height != 0 && words_out && columns_done) begin
        if (out_row != height || prior_row != height / 2)
          $fatal(1, "copy %0d: frame done with %0d rows out and %0d prior rows in", index, out_row, prior_row);
        done_pending <= 1'b1;
        words_out = 1'b0;
        columns_done = 1'b0;
        frame_index = frame_index + 1;
        if (index == 0)
          for (integer beat = 0; beat < 2; beat = beat + 1)
            for (integer row = 0; row < height + 6; row = row + 1)
              if (window[row * 64 + beat] !== {{8{window[row * 64 + 2][71:64]}}, {8{window[row * 64 + 2][7:0]}}})
                $fatal(1, "copy 0: left edge beat %0d of row %0d", beat, row);
        if (index == 3)
          for (integer beat = 62; beat < 64; beat = beat + 1)
            for (integer row = 0; row < height + 6; row = row + 1)
              if (window[row * 64 + beat] !== {{8{window[row * 64 + 61][127:120]}}, {8{window[row * 64 + 61][63:56]}}})
                $fatal(1, "copy 3: right edge beat %0d of row %0d", beat, row);
        pix_row = 0;
        prior_row = 0;
        out_row = 0;
        height = 0;
      end

      // exchange traffic in order, limited by credits
      left_credit <= 1'b0;
      right_credit <= 1'b0;
      if (xl_rx_valid) begin
        if (index == 0 || xl_rx_data !== entry(index - 1, left_received))
          $fatal(1, "copy %0d: left entry %h, expected number %0d", index, xl_rx_data, left_received);
        left_received = left_received + 1;
        left_credit <= 1'b1;
      end
      if (xr_rx_valid) begin
        if (index == 3 || xr_rx_data !== entry(index + 1, right_received))
          $fatal(1, "copy %0d: right entry %h, expected number %0d", index, xr_rx_data, right_received);
        right_received = right_received + 1;
        right_credit <= 1'b1;
      end
      if (xl_tx_credit)
        left_credits = left_credits + 1;
      if (xr_tx_credit)
        right_credits = right_credits + 1;
      left_valid <= 1'b0;
      right_valid <= 1'b0;
      if (index != 0 && left_credits > 0 && ($urandom % 100) < 30) begin
        left_valid <= 1'b1;
        left_data <= entry(index, left_sent);
        left_sent = left_sent + 1;
        left_credits = left_credits - 1;
      end
      if (index != 3 && right_credits > 0 && ($urandom % 100) < 30) begin
        right_valid <= 1'b1;
        right_data <= entry(index, right_sent);
        right_sent = right_sent + 1;
        right_credits = right_credits - 1;
      end

      pix_ready_reg <= ($urandom % 100) < 60 && !(height != 0 && pix_row == height + 6);
      prior_ready_reg <= ($urandom % 100) < 50;
    end
  end

endmodule
