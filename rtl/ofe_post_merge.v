module ofe_post_merge (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [10:0]  frame_height,

  input  [511:0] post_data,
  input  [3:0]   post_valid,
  output [3:0]   post_ready,

  output [127:0] m_post_tdata,
  output         m_post_tvalid,
  input          m_post_tready,
  output         m_post_tlast,
  output         m_post_tuser,

  output         frame_end
);

  // output stream position
  reg [1:0] stream_row;
  reg [1:0] stream_copy;
  reg [5:0] stream_index;
  reg [7:0] stream_address;
  reg [9:0] frame_row;

  // merge pipeline tags
  reg       read_valid;
  reg [1:0] read_copy;
  reg [7:0] read_address;
  reg       merge_valid;
  reg [1:0] merge_copy;
  reg [7:0] merge_address;

  // arbitration of the copies' held words
  wire [3:0] request;
  wire       grant_valid;
  wire [1:0] grant_index;

  ofe_rr_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .grant_valid(grant_valid),
    .grant_index(grant_index)
  );

  wire [511:0] hold_data;
  wire [3:0]   hold_odd;
  wire [31:0]  hold_address;
  wire [7:0]   written_row;
  wire [23:0]  written_index;

  wire [127:0] grant_data = hold_data[128 * grant_index +: 128];
  wire         grant_odd = hold_odd[grant_index];
  wire [7:0]   grant_address = hold_address[8 * grant_index +: 8];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid && grant_odd;
      merge_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_copy <= grant_index;
    read_address <= grant_address;
    merge_copy <= read_copy;
    merge_address <= read_address;
  end

  // buffer 0: upper half-blocks written on even rows, read back on odd rows
  wire [127:0] rdata0;
  reg  [127:0] upper_data;

  ofe_sram_256x128 u_mem0 (
    .clk(clk),
    .ce(grant_valid),
    .we(!grant_odd),
    .addr(grant_address),
    .wdata(grant_data),
    .rdata(rdata0)
  );

  always @(posedge clk) begin
    upper_data <= rdata0;
  end

  // block mean
  function [31:0] block_mean;
    input [31:0] upper;
    input [31:0] lower;
    reg   [12:0] u;
    reg   [12:0] v;
    reg   [8:0]  code;
    begin
      u = {upper[11], upper[11:0]} + {lower[11], lower[11:0]};
      v = {upper[23], upper[23:12]} + {lower[23], lower[23:12]};
      code = {1'b0, upper[31:24]} + {1'b0, lower[31:24]};
      block_mean = {code[8:1], v[12:1], u[12:1]};
    end
  endfunction

  wire [127:0] lower_data = hold_data[128 * merge_copy +: 128];
  wire [127:0] merged;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : block
      assign merged[32 * m +: 32] = block_mean(upper_data[32 * m +: 32], lower_data[32 * m +: 32]);
    end
  endgenerate

  // buffer 1: finished blocks, streamed out in raster order
  reg       send_valid;
  reg       send_user;
  reg       send_last;
  reg       send_end;
  reg       fetch_valid;
  reg       fetch_user;
  reg       fetch_last;
  reg       fetch_end;
  reg [1:0] queue_count;
  reg       out_valid;

  wire [1:0] stream_lead = written_row[2 * stream_copy +: 2] - stream_row;
  wire       stream_ready = stream_lead != 2'd0 || written_index[6 * stream_copy +: 6] > stream_index;
  wire [2:0] occupancy = {2'b00, send_valid} + {2'b00, fetch_valid} + {1'b0, queue_count} + {2'b00, out_valid};
  wire       stream_read = !merge_valid && stream_ready && occupancy < 3'd3;

  wire [9:0] last_row = frame_height[10:1] - 10'd1;
  wire       row_end = stream_address == 8'd239;
  wire       stream_user = frame_row == 10'd0 && stream_address == 8'd0;
  wire       stream_end = row_end && frame_row == last_row;

  wire [127:0] rdata1;
  reg  [127:0] fetch_data;

  ofe_sram_256x128 u_mem1 (
    .clk(clk),
    .ce(merge_valid || stream_read),
    .we(merge_valid),
    .addr(merge_valid ? merge_address : stream_address),
    .wdata(merged),
    .rdata(rdata1)
  );

  always @(posedge clk) begin
    fetch_data <= rdata1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stream_row <= 2'd0;
      stream_copy <= 2'd0;
      stream_index <= 6'd0;
      stream_address <= 8'd0;
      frame_row <= 10'd0;
    end else if (stream_read) begin
      stream_address <= row_end ? 8'd0 : stream_address + 8'd1;
      stream_index <= stream_index == 6'd59 ? 6'd0 : stream_index + 6'd1;
      if (stream_index == 6'd59)
        stream_copy <= stream_copy + 2'd1;
      if (row_end)
        stream_row <= stream_row + 2'd1;
      if (row_end)
        frame_row <= stream_end ? 10'd0 : frame_row + 10'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      send_valid <= stream_read;
      fetch_valid <= send_valid;
    end
  end

  always @(posedge clk) begin
    send_user <= stream_user;
    send_last <= row_end;
    send_end <= stream_end;
    fetch_user <= send_user;
    fetch_last <= send_last;
    fetch_end <= send_end;
  end

  // output queue and port register
  reg [127:0] queue_data0;
  reg [127:0] queue_data1;
  reg [2:0]   queue_flags0;
  reg [2:0]   queue_flags1;
  reg         queue_read;
  reg         queue_write;
  reg [127:0] out_data;
  reg         out_user;
  reg         out_last;
  reg         out_end;

  // the port register loads on the ready pin itself, so a sent beat is replaced at the same edge
  wire out_load = !out_valid || m_post_tready;
  wire out_clock;

  ofe_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );
  wire queue_pop = out_load && queue_count != 2'd0;

  wire queue_clock0;
  wire queue_clock1;

  ofe_clock_gate u_queue_gate0 (
    .clk(clk),
    .enable(fetch_valid && !queue_write),
    .test_enable(scan_en),
    .gated_clk(queue_clock0)
  );

  ofe_clock_gate u_queue_gate1 (
    .clk(clk),
    .enable(fetch_valid && queue_write),
    .test_enable(scan_en),
    .gated_clk(queue_clock1)
  );

  always @(posedge queue_clock0) begin
    queue_data0 <= fetch_data;
    queue_flags0 <= {fetch_end, fetch_last, fetch_user};
  end

  always @(posedge queue_clock1) begin
    queue_data1 <= fetch_data;
    queue_flags1 <= {fetch_end, fetch_last, fetch_user};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      if (fetch_valid)
        queue_write <= !queue_write;
      if (queue_pop)
        queue_read <= !queue_read;
      queue_count <= queue_count + {1'b0, fetch_valid} - {1'b0, queue_pop};
      if (out_load)
        out_valid <= queue_count != 2'd0;
    end
  end

  always @(posedge out_clock) begin
    out_data <= queue_read ? queue_data1 : queue_data0;
    // flags of an empty queue read as zero, so tuser and tlast are known from reset on
    if (queue_count == 2'd0)
      {out_end, out_last, out_user} <= 3'b000;
    else
      {out_end, out_last, out_user} <= queue_read ? queue_flags1 : queue_flags0;
  end

  assign m_post_tdata = out_data;
  assign m_post_tvalid = out_valid;
  assign m_post_tlast = out_last;
  assign m_post_tuser = out_user;

  // frame end, one cycle after the last beat is sent
  reg sent_ready;
  reg sent_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent_ready <= 1'b0;
      sent_end <= 1'b0;
    end else begin
      sent_ready <= m_post_tready;
      sent_end <= out_valid && out_end;
    end
  end

  assign frame_end = sent_ready && sent_end;

  // per-copy input
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : copy
      localparam [7:0] BASE = 60 * k;

      reg         ready;
      reg         held;
      reg         busy;
      reg [127:0] data;
      reg [5:0]   index;
      reg         odd;
      reg [5:0]   next_index;
      reg         next_odd;
      reg [1:0]   next_row;
      reg [5:0]   done_index;
      reg [1:0]   done_row;

      wire accept = post_valid[k] && ready;
      wire granted = grant_valid && grant_index == k;
      wire merged_out = merge_valid && merge_copy == k;
      wire release_word = (granted && !odd) || merged_out;
      wire held_next = accept || (held && !release_word);

      // position of the word after this one
      wire       row_wrap = next_index == 6'd59;
      wire [5:0] after_index = row_wrap ? 6'd0 : next_index + 6'd1;
      wire       after_odd = row_wrap ? !next_odd : next_odd;
      wire [1:0] after_row = (row_wrap && next_odd) ? next_row + 2'd1 : next_row;
      wire [5:0] pointer_index = accept ? after_index : next_index;
      wire       pointer_odd = accept ? after_odd : next_odd;
      wire [1:0] pointer_row = accept ? after_row : next_row;

      // an odd word may only overwrite a buffer-1 word that has been read out
      wire [1:0] lead = pointer_row - stream_row;
      wire       stream_past = stream_copy > k || (stream_copy == k && stream_index > pointer_index);
      wire       word_free = !pointer_odd || lead == 2'd0 || (lead == 2'd1 && stream_past);

      assign request[k] = held && !busy;
      assign hold_data[128 * k +: 128] = data;
      assign hold_odd[k] = odd;
      assign hold_address[8 * k +: 8] = BASE + {2'b00, index};
      assign written_row[2 * k +: 2] = done_row;
      assign written_index[6 * k +: 6] = done_index;
      assign post_ready[k] = ready;

      always @(posedge clk) begin
        if (!rst_n) begin
          ready <= 1'b0;
          held <= 1'b0;
          busy <= 1'b0;
          next_index <= 6'd0;
          next_odd <= 1'b0;
          next_row <= 2'd0;
          done_index <= 6'd0;
          done_row <= 2'd0;
        end else begin
          ready <= !held_next && word_free;
          held <= held_next;
          if (accept) begin
            next_index <= after_index;
            next_odd <= after_odd;
            next_row <= after_row;
          end
          if (granted && odd)
            busy <= 1'b1;
          if (merged_out) begin
            busy <= 1'b0;
            done_index <= done_index == 6'd59 ? 6'd0 : done_index + 6'd1;
          end
          if (merged_out && done_index == 6'd59)
            done_row <= done_row + 2'd1;
        end
      end

      wire hold_clock;

      ofe_clock_gate u_hold_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(hold_clock)
      );

      always @(posedge hold_clock) begin
        data <= post_data[128 * k +: 128];
        index <= next_index;
        odd <= next_odd;
      end
    end
  endgenerate

endmodule
